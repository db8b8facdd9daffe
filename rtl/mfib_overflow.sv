module mfib_overflow (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [3:0]   in_op,
  input  logic [3:0]   in_index,
  input  logic [159:0] in_data,
  output logic [159:0] read_entry,
  output logic         out_hit,
  output logic [12:0]  out_prio,
  output logic [3:0]   out_index,
  output logic         out_error
);

  // a wins a tie
  function automatic logic beats(
    input logic        hit_a,
    input logic [12:0] prio_a,
    input logic        hit_b,
    input logic [12:0] prio_b
  );
    return hit_a & (~hit_b | (prio_a >= prio_b));
  endfunction

  // commands from the overflow input register; no entry is written at an edge in reset
  logic lookup;
  logic write;
  logic parity0;
  logic parity1;

  assign lookup = in_valid & (in_op == 4'd0);
  assign write = in_valid & (in_op == 4'd5) & reset_n;
  assign parity0 = ^in_data[78:0] ^ in_data[158];
  assign parity1 = ^in_data[157:79] ^ in_data[159];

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
      valid_q[in_index] <= in_data[157];
    end
  end

  // entries
  logic [159:0] entry [16];
  logic [12:0] entry_prio [16];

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
      body_q <= {parity1, parity0, in_data[156:0]};
    end

    assign entry[i] = {body_q[158:157], valid_q[i], body_q[156:0]};
    assign entry_prio[i] = body_q[156:144];
  end

  assign read_entry = entry[in_index];

  // match
  logic [15:0] match;
  logic [15:0] bad;

  for (genvar i = 0; i < 16; i++) begin : g_match
    logic parity_good;

    assign parity_good = ~(^entry[i][78:0] ^ entry[i][158]) & ~(^entry[i][157:79] ^ entry[i][159]);
    assign match[i] = entry[i][157] & parity_good & ~|((in_data[71:0] ^ entry[i][71:0]) & entry[i][143:72]);
    assign bad[i] = entry[i][157] & ~parity_good;
  end

  logic [3:2] lookup_stage_q;
  logic [15:0] match_q;
  logic [7:2] error_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_stage_q <= '0;
    end else begin
      lookup_stage_q <= {lookup_stage_q[2], lookup};
    end
  end

  always_ff @(posedge clk) begin
    match_q <= match;
    error_q <= {error_q[6:2], |bad};
  end

  // Priorities are read from the entries a cycle after the match. No write lands in between,
  // because a write lands at the end of its own match stage.
  logic [7:0] level1_hit;
  logic [7:0][12:0] level1_prio;
  logic [7:0] level1_upper;

  for (genvar k = 0; k < 8; k++) begin : g_level1
    assign level1_upper[k] = ~beats(match_q[2*k], entry_prio[2*k], match_q[2*k+1], entry_prio[2*k+1]);
    assign level1_hit[k] = match_q[2*k] | match_q[2*k+1];
    assign level1_prio[k] = level1_upper[k] ? entry_prio[2*k+1] : entry_prio[2*k];
  end

  logic level1_clk;
  logic [7:0] level1_hit_q;
  logic [7:0][12:0] level1_prio_q;
  logic [7:0] level1_index_q;

  mfib_icg u_level1_gate (
    .clk         (clk),
    .enable      (lookup_stage_q[2]),
    .test_enable (scan_en),
    .gated_clk   (level1_clk)
  );

  always_ff @(posedge level1_clk) begin
    level1_hit_q <= level1_hit;
    level1_prio_q <= level1_prio;
    level1_index_q <= level1_upper;
  end

  // select 8 to 4
  logic [3:0] level2_hit;
  logic [3:0][12:0] level2_prio;
  logic [3:0][1:0] level2_index;

  for (genvar k = 0; k < 4; k++) begin : g_level2
    logic upper;

    assign upper = ~beats(level1_hit_q[2*k], level1_prio_q[2*k], level1_hit_q[2*k+1], level1_prio_q[2*k+1]);
    assign level2_hit[k] = level1_hit_q[2*k] | level1_hit_q[2*k+1];
    assign level2_prio[k] = upper ? level1_prio_q[2*k+1] : level1_prio_q[2*k];
    assign level2_index[k] = {upper, upper ? level1_index_q[2*k+1] : level1_index_q[2*k]};
  end

  logic level2_clk;
  logic [3:0] level2_hit_q;
  logic [3:0][12:0] level2_prio_q;
  logic [3:0][1:0] level2_index_q;

  mfib_icg u_level2_gate (
    .clk         (clk),
    .enable      (lookup_stage_q[3]),
    .test_enable (scan_en),
    .gated_clk   (level2_clk)
  );

  always_ff @(posedge level2_clk) begin
    level2_hit_q <= level2_hit;
    level2_prio_q <= level2_prio;
    level2_index_q <= level2_index;
  end

  // select 4 to 2
  logic [1:0] level3_hit;
  logic [1:0][12:0] level3_prio;
  logic [1:0][2:0] level3_index;

  for (genvar k = 0; k < 2; k++) begin : g_level3
    logic upper;

    assign upper = ~beats(level2_hit_q[2*k], level2_prio_q[2*k], level2_hit_q[2*k+1], level2_prio_q[2*k+1]);
    assign level3_hit[k] = level2_hit_q[2*k] | level2_hit_q[2*k+1];
    assign level3_prio[k] = upper ? level2_prio_q[2*k+1] : level2_prio_q[2*k];
    assign level3_index[k] = {upper, upper ? level2_index_q[2*k+1] : level2_index_q[2*k]};
  end

  logic [1:0] level3_hit_q;
  logic [1:0][12:0] level3_prio_q;
  logic [1:0][2:0] level3_index_q;

  always_ff @(posedge clk) begin
    level3_hit_q <= level3_hit;
    level3_prio_q <= level3_prio;
    level3_index_q <= level3_index;
  end

  // select 2 to 1, then one register beside the merge
  logic winner_upper;
  logic [1:0][17:0] winner_q;

  assign winner_upper = ~beats(level3_hit_q[0], level3_prio_q[0], level3_hit_q[1], level3_prio_q[1]);

  always_ff @(posedge clk) begin
    winner_q[0] <= {
      level3_hit_q[0] | level3_hit_q[1],
      winner_upper ? level3_prio_q[1] : level3_prio_q[0],
      winner_upper,
      winner_upper ? level3_index_q[1] : level3_index_q[0]
    };
    winner_q[1] <= winner_q[0];
  end

  assign {out_hit, out_prio, out_index} = winner_q[1];
  assign out_error = error_q[7];

endmodule
