module mfib_part_pivots (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        write_enable,
  input  logic [5:0]  write_index,
  input  logic [80:0] write_data,
  input  logic        search_enable,
  input  logic [39:0] search_key,
  input  logic        read_enable,
  input  logic [5:0]  read_index,
  output logic [63:0] match,
  output logic [80:0] read_data
);

  logic [63:0] pivot_valid;
  logic [39:0] pivot_mask  [64];
  logic [39:0] pivot_value [64];
  logic [63:0] row_match;
  logic        match_clk;
  logic        read_clk;
  logic [63:0] read_select;

  // valid bits, the only pivot state that reset clears
  always_ff @(posedge clk) begin
    for (int row = 0; row < 64; row++) begin
      if (reset) begin
        pivot_valid[row] <= 1'b0;
      end else if (write_enable && write_index == 6'(row)) begin
        pivot_valid[row] <= write_data[80];
      end
    end
  end

  // mask and value, one gated bank a row
  for (genvar row = 0; row < 64; row++) begin : g_row
    logic        row_clk;
    logic [39:0] row_mask;
    logic [39:0] row_value;

    mfib_icg u_gate (
      .clk         (clk),
      .enable      (write_enable && write_index == 6'(row)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_mask  <= write_data[79:40];
      row_value <= write_data[39:0];
    end

    assign pivot_mask[row]  = row_mask;
    assign pivot_value[row] = row_value;

    assign row_match[row] = pivot_valid[row] && ((search_key ^ row_value) & row_mask) == '0;
  end

  // match vector
  mfib_icg u_match_gate (
    .clk         (clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match <= row_match;
  end

  // read port, with its select decoded a cycle ahead
  mfib_icg u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_select <= 64'b1 << read_index;
  end

  always_comb begin
    read_data = '0;
    for (int row = 0; row < 64; row++) begin
      read_data = read_data | ({pivot_valid[row], pivot_mask[row], pivot_value[row]} & {81{read_select[row]}});
    end
  end

endmodule
