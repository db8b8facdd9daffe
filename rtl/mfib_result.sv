module mfib_result #(
  parameter int ENTRIES_PER_BUCKET = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [3:0]   in_op,
  input  logic [15:0]  in_tag,
  input  logic [11:0]  in_address,
  input  logic [159:0] in_payload,
  input  logic         in_hit,
  input  logic [12:0]  in_id,
  input  logic         in_error,
  output logic         out_valid,
  output logic [3:0]   out_op,
  output logic [15:0]  out_tag,
  output logic [11:0]  out_address,
  output logic         out_hit,
  output logic [12:0]  out_id,
  output logic         out_error,
  output logic [159:0] out_data
);

  // one pair of macros for each eight slots of a bucket
  localparam int PAIRS = (ENTRIES_PER_BUCKET + 7) / 8;

  localparam logic [3:0] OP_LOOKUP = 4'd0;
  localparam logic [3:0] OP_RESULT_WRITE = 4'd7;
  localparam logic [3:0] OP_RESULT_READ = 4'd8;
  localparam logic [3:0] OP_OVERFLOW_WRITE = 4'd9;
  localparam logic [3:0] OP_OVERFLOW_READ = 4'd10;

  // access decode
  logic lookup;
  logic table_access;
  logic table_write;
  logic overflow_access;
  logic overflow_write;
  logic [11:0] entry_id;
  logic [10:0] word_address;

  assign lookup = in_valid & (in_op == OP_LOOKUP) & in_hit;
  assign table_access = (lookup & ~in_id[12]) | (in_valid & ((in_op == OP_RESULT_WRITE) | (in_op == OP_RESULT_READ)));
  assign overflow_access = (lookup & in_id[12]) | (in_valid & (in_op == OP_OVERFLOW_READ));
  assign entry_id = (in_op == OP_LOOKUP) ? in_id[11:0] : in_address;
  assign word_address = {entry_id[11:4], entry_id[2:0]};

  // no macro or overflow result is written at an edge in reset
  assign table_write = in_valid & (in_op == OP_RESULT_WRITE) & reset_n;
  assign overflow_write = in_valid & (in_op == OP_OVERFLOW_WRITE) & reset_n;

  // result macros, half 0 and half 1 of each pair
  logic [PAIRS-1:0][77:0] table_word;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic enable;

    assign enable = table_access & (entry_id[3] == 1'(p)) & reset_n;

    mfib_result_ram u_half0 (
      .clk        (clk),
      .enable     (enable),
      .write      (table_write),
      .address    (word_address),
      .write_data (in_payload[38:0]),
      .read_data  (table_word[p][38:0])
    );

    mfib_result_ram u_half1 (
      .clk        (clk),
      .enable     (enable),
      .write      (table_write),
      .address    (word_address),
      .write_data (in_payload[77:39]),
      .read_data  (table_word[p][77:39])
    );
  end

  // overflow results
  logic [77:0] overflow_result [16];

  for (genvar i = 0; i < 16; i++) begin : g_overflow
    logic result_clk;
    logic [77:0] result_q;

    mfib_icg u_gate (
      .clk         (clk),
      .enable      (overflow_write & (in_address[3:0] == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_q <= in_payload[77:0];
    end

    assign overflow_result[i] = result_q;
  end

  // result access stage
  logic valid_q;
  logic [3:0] op_q;
  logic [15:0] tag_q;
  logic [11:0] address_q;
  logic hit_q;
  logic [12:0] id_q;
  logic error_q;
  logic from_table_q;
  logic from_overflow_q;
  logic [3:0] overflow_index_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_q <= in_op;
    tag_q <= in_tag;
    address_q <= in_address;
    hit_q <= in_hit;
    id_q <= in_id;
    error_q <= in_error;
    from_table_q <= table_access;
    from_overflow_q <= overflow_access;
    overflow_index_q <= entry_id[3:0];
  end

  // read data of partition and overflow entry reads
  logic read_clk;
  logic [159:0] read_q;

  mfib_icg u_read_gate (
    .clk         (clk),
    .enable      (in_valid & ((in_op == 4'd2) | (in_op == 4'd4) | (in_op == 4'd6))),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= in_payload;
  end

  // result data register
  logic [77:0] selected_word;
  logic [77:0] result_word;
  logic data_enable;
  logic data_clk;
  logic [159:0] data_q;

  if (PAIRS > 1) begin : g_select
    logic pair_q;

    always_ff @(posedge clk) begin
      pair_q <= entry_id[3];
    end

    assign selected_word = table_word[pair_q];
  end else begin : g_single
    assign selected_word = table_word[0];
  end

  assign result_word = from_overflow_q ? overflow_result[overflow_index_q] : selected_word;

  assign data_enable = valid_q & (
    (op_q == OP_LOOKUP) | (op_q == 4'd2) | (op_q == 4'd4) | (op_q == 4'd6) |
    (op_q == OP_RESULT_READ) | (op_q == OP_OVERFLOW_READ)
  );

  mfib_icg u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= (from_table_q | from_overflow_q) ? {82'b0, result_word} : read_q;
  end

  // control to the response
  logic valid_out_q;
  logic [3:0] op_out_q;
  logic [15:0] tag_out_q;
  logic [11:0] address_out_q;
  logic hit_out_q;
  logic [12:0] id_out_q;
  logic error_out_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_out_q <= 1'b0;
    end else begin
      valid_out_q <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    op_out_q <= op_q;
    tag_out_q <= tag_q;
    address_out_q <= address_q;
    hit_out_q <= hit_q;
    id_out_q <= id_q;
    error_out_q <= error_q;
  end

  assign out_valid = valid_out_q;
  assign out_op = op_out_q;
  assign out_tag = tag_out_q;
  assign out_address = address_out_q;
  assign out_hit = hit_out_q;
  assign out_id = id_out_q;
  assign out_error = error_out_q;
  assign out_data = data_q;

endmodule
