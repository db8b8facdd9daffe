module mfib_merge (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [3:0]       part_hit,
  input  logic [3:0][12:0] part_prio,
  input  logic [3:0][9:0]  part_id,
  input  logic [3:0]       part_error,
  input  logic [159:0]     read_bus,
  input  logic             overflow_hit,
  input  logic [12:0]      overflow_prio,
  input  logic [3:0]       overflow_index,
  input  logic             overflow_error,
  input  logic             in_valid,
  input  logic [3:0]       in_op,
  input  logic [15:0]      in_tag,
  input  logic [11:0]      in_address,
  input  logic [159:0]     in_payload,
  output logic             out_valid,
  output logic [3:0]       out_op,
  output logic [15:0]      out_tag,
  output logic [11:0]      out_address,
  output logic [159:0]     out_payload,
  output logic             out_hit,
  output logic [12:0]      out_id,
  output logic             out_error
);

  localparam int FIRST = 8;
  localparam int LAST = 10;

  // a wins a tie
  function automatic logic beats(
    input logic        hit_a,
    input logic [12:0] prio_a,
    input logic        hit_b,
    input logic [12:0] prio_b
  );
    return hit_a & (~hit_b | (prio_a >= prio_b));
  endfunction

  function automatic logic is_lookup(input logic valid, input logic [3:0] op);
    return valid & (op == 4'd0);
  endfunction

  // overflow payloads and partition reads
  function automatic logic carries(input logic valid, input logic [3:0] op);
    return valid & ((op == 4'd2) | (op == 4'd4) | (op == 4'd6) | (op == 4'd7) | (op == 4'd9));
  endfunction

  // control delay line
  logic [LAST:FIRST] valid_q;
  logic [LAST:FIRST][3:0] op_q;
  logic [LAST:FIRST][15:0] tag_q;
  logic [LAST:FIRST][11:0] address_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LAST-1:FIRST], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    op_q <= {op_q[LAST-1:FIRST], in_op};
    tag_q <= {tag_q[LAST-1:FIRST], in_tag};
    address_q <= {address_q[LAST-1:FIRST], in_address};
  end

  assign out_valid = valid_q[LAST];
  assign out_op = op_q[LAST];
  assign out_tag = tag_q[LAST];
  assign out_address = address_q[LAST];

  // merge input, straight from the partition pins
  logic input_clk;
  logic [3:0] part_hit_q;
  logic [3:0][12:0] part_prio_q;
  logic [3:0][9:0] part_id_q;
  logic [3:0] part_error_q;
  logic overflow_hit_q;
  logic [12:0] overflow_prio_q;
  logic [3:0] overflow_index_q;
  logic overflow_error_q;

  mfib_icg u_input_gate (
    .clk         (clk),
    .enable      (is_lookup(in_valid, in_op)),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    part_hit_q <= part_hit;
    part_prio_q <= part_prio;
    part_id_q <= part_id;
    part_error_q <= part_error;
    overflow_hit_q <= overflow_hit;
    overflow_prio_q <= overflow_prio;
    overflow_index_q <= overflow_index;
    overflow_error_q <= overflow_error;
  end

  // pairs of partitions
  logic low_upper;
  logic high_upper;

  assign low_upper = ~beats(part_hit_q[0], part_prio_q[0], part_hit_q[1], part_prio_q[1]);
  assign high_upper = ~beats(part_hit_q[2], part_prio_q[2], part_hit_q[3], part_prio_q[3]);

  logic pair_clk;
  logic low_hit_q;
  logic [12:0] low_prio_q;
  logic [10:0] low_id_q;
  logic high_hit_q;
  logic [12:0] high_prio_q;
  logic [10:0] high_id_q;
  logic pair_overflow_hit_q;
  logic [12:0] pair_overflow_prio_q;
  logic [3:0] pair_overflow_index_q;
  logic pair_error_q;

  mfib_icg u_pair_gate (
    .clk         (clk),
    .enable      (is_lookup(valid_q[FIRST], op_q[FIRST])),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    low_hit_q <= part_hit_q[0] | part_hit_q[1];
    low_prio_q <= low_upper ? part_prio_q[1] : part_prio_q[0];
    low_id_q <= {low_upper, low_upper ? part_id_q[1] : part_id_q[0]};
    high_hit_q <= part_hit_q[2] | part_hit_q[3];
    high_prio_q <= high_upper ? part_prio_q[3] : part_prio_q[2];
    high_id_q <= {high_upper, high_upper ? part_id_q[3] : part_id_q[2]};
    pair_overflow_hit_q <= overflow_hit_q;
    pair_overflow_prio_q <= overflow_prio_q;
    pair_overflow_index_q <= overflow_index_q;
    pair_error_q <= (|part_error_q) | overflow_error_q;
  end

  // three-way select; partitions win ties against the overflow table
  logic low_beats_high;
  logic low_beats_overflow;
  logic high_beats_overflow;
  logic take_low;
  logic take_high;
  logic hit_q;
  logic [12:0] id_q;
  logic error_q;

  assign low_beats_high = beats(low_hit_q, low_prio_q, high_hit_q, high_prio_q);
  assign low_beats_overflow = beats(low_hit_q, low_prio_q, pair_overflow_hit_q, pair_overflow_prio_q);
  assign high_beats_overflow = beats(high_hit_q, high_prio_q, pair_overflow_hit_q, pair_overflow_prio_q);
  assign take_low = low_beats_high & low_beats_overflow;
  assign take_high = ~low_beats_high & high_beats_overflow;

  always_ff @(posedge clk) begin
    hit_q <= low_hit_q | high_hit_q | pair_overflow_hit_q;
    if (take_low) begin
      id_q <= {2'b00, low_id_q};
    end else if (take_high) begin
      id_q <= {2'b01, high_id_q};
    end else begin
      id_q <= {1'b1, 8'b0, pair_overflow_index_q};
    end
    error_q <= pair_error_q;
  end

  assign out_hit = hit_q;
  assign out_id = id_q;
  assign out_error = error_q;

  // payload, joined by the read bus
  logic [LAST-1:FIRST-1] carry;
  logic [159:0] payload [FIRST:LAST];

  assign carry[FIRST-1] = carries(in_valid, in_op);

  for (genvar s = FIRST; s < LAST; s++) begin : g_carry
    assign carry[s] = carries(valid_q[s], op_q[s]);
  end

  for (genvar s = FIRST; s <= LAST; s++) begin : g_payload
    logic stage_clk;
    logic [159:0] payload_q;

    mfib_icg u_gate (
      .clk         (clk),
      .enable      (carry[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    // the spine payload is stale under a partition read, so it is masked
    if (s == FIRST) begin : g_first
      logic spine_carries;

      assign spine_carries = (in_op == 4'd6) | (in_op == 4'd7) | (in_op == 4'd9);

      always_ff @(posedge stage_clk) begin
        payload_q <= read_bus | (spine_carries ? in_payload : '0);
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        payload_q <= payload[s-1];
      end
    end

    assign payload[s] = payload_q;
  end

  assign out_payload = payload[LAST];

endmodule
