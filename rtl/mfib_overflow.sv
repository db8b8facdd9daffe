module mfib_overflow (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [3:0]   in_op,
  input  logic [3:0]   in_index,
  input  logic [159:0] in_payload,
  output logic [159:0] read_entry,
  output logic         out_hit,
  output logic [12:0]  out_prio,
  output logic [3:0]   out_index,
  output logic         out_error
);

  localparam logic [3:0] OP_LOOKUP = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd5;

  // a wins a tie
  function automatic logic beats(
    input logic        hit_a,
    input logic [12:0] prio_a,
    input logic        hit_b,
    input logic [12:0] prio_b
  );
    return hit_a & (~hit_b | (prio_a >= prio_b));
  endfunction

  logic lookup;
  logic write;

  assign lookup = in_valid & (in_op == OP_LOOKUP);
  assign write = in_valid & (in_op == OP_WRITE) & reset_n;

  // parity of the written entry
  logic parity0;
  logic parity1;

  assign parity0 = ^in_payload[78:0] ^ in_payload[158];
  assign parity1 = ^in_payload[157:79] ^ in_payload[159];

  // valid bits
  logic valid_clk;
  logic [15:0] valid_q;

  mfib_icg u_valid_gate (
    .clk         (clk),
    .enable      (write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else begin
      valid_q[in_index] <= in_payload[157];
    end
  end

  // entries
  logic [159:0] entry [16];

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic entry_clk;
    logic [158:0] body_q;

    mfib_icg u_gate (
      .clk         (clk),
      .enable      (write & (in_index == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      body_q <= {parity1, parity0, in_payload[156:0]};
    end

    assign entry[i] = {body_q[158:157], valid_q[i], body_q[156:0]};
  end

  assign read_entry = entry[in_index];

  // match
  logic [71:0] key;
  logic [15:0] match;
  logic [15:0] bad;
  logic [12:0] entry_prio [16];

  assign key = in_payload[71:0];

  for (genvar i = 0; i < 16; i++) begin : g_match
    logic parity_good;

    assign parity_good = ~(^entry[i][78:0] ^ entry[i][158]) & ~(^entry[i][157:79] ^ entry[i][159]);
    assign match[i] = entry[i][157] & parity_good & ~|((key ^ entry[i][71:0]) & entry[i][143:72]);
    assign bad[i] = entry[i][157] & ~parity_good;
    assign entry_prio[i] = entry[i][156:144];
  end

  // select 16 to 8
  logic [7:0] pair_hit;
  logic [7:0][12:0] pair_prio;
  logic [7:0] pair_upper;

  for (genvar k = 0; k < 8; k++) begin : g_pair
    assign pair_upper[k] = ~beats(match[2*k], entry_prio[2*k], match[2*k+1], entry_prio[2*k+1]);
    assign pair_hit[k] = match[2*k] | match[2*k+1];
    assign pair_prio[k] = pair_upper[k] ? entry_prio[2*k+1] : entry_prio[2*k];
  end

  logic lookup_clk;
  logic [7:0] pair_hit_q;
  logic [7:0][12:0] pair_prio_q;
  logic [7:0] pair_upper_q;
  logic pair_error_q;

  mfib_icg u_lookup_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    pair_hit_q <= pair_hit;
    pair_prio_q <= pair_prio;
    pair_upper_q <= pair_upper;
    pair_error_q <= |bad;
  end

  // select 8 to 2
  logic [3:0] quad_hit;
  logic [3:0][12:0] quad_prio;
  logic [3:0][1:0] quad_index;

  for (genvar k = 0; k < 4; k++) begin : g_quad
    logic upper;

    assign upper = ~beats(pair_hit_q[2*k], pair_prio_q[2*k], pair_hit_q[2*k+1], pair_prio_q[2*k+1]);
    assign quad_hit[k] = pair_hit_q[2*k] | pair_hit_q[2*k+1];
    assign quad_prio[k] = upper ? pair_prio_q[2*k+1] : pair_prio_q[2*k];
    assign quad_index[k] = {upper, upper ? pair_upper_q[2*k+1] : pair_upper_q[2*k]};
  end

  logic [1:0] half_hit;
  logic [1:0][12:0] half_prio;
  logic [1:0][2:0] half_index;

  for (genvar k = 0; k < 2; k++) begin : g_half
    logic upper;

    assign upper = ~beats(quad_hit[2*k], quad_prio[2*k], quad_hit[2*k+1], quad_prio[2*k+1]);
    assign half_hit[k] = quad_hit[2*k] | quad_hit[2*k+1];
    assign half_prio[k] = upper ? quad_prio[2*k+1] : quad_prio[2*k];
    assign half_index[k] = {upper, upper ? quad_index[2*k+1] : quad_index[2*k]};
  end

  logic [1:0] half_hit_q;
  logic [1:0][12:0] half_prio_q;
  logic [1:0][2:0] half_index_q;
  logic half_error_q;

  always_ff @(posedge clk) begin
    half_hit_q <= half_hit;
    half_prio_q <= half_prio;
    half_index_q <= half_index;
    half_error_q <= pair_error_q;
  end

  // select 2 to 1
  logic winner_upper;
  logic [18:0] winner;

  assign winner_upper = ~beats(half_hit_q[0], half_prio_q[0], half_hit_q[1], half_prio_q[1]);
  assign winner = {
    half_hit_q[0] | half_hit_q[1],
    winner_upper ? half_prio_q[1] : half_prio_q[0],
    winner_upper,
    winner_upper ? half_index_q[1] : half_index_q[0],
    half_error_q
  };

  // winner delay to the merge, edges 4 to 7
  logic [3:0][18:0] winner_q;

  always_ff @(posedge clk) begin
    winner_q <= {winner_q[2:0], winner};
  end

  assign {out_hit, out_prio, out_index, out_error} = winner_q[3];

endmodule
