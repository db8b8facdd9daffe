module mfib_spine (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [3:0]   in_op,
  input  logic [15:0]  in_tag,
  input  logic [11:0]  in_address,
  input  logic [77:0]  in_result,
  input  logic [159:0] overflow_entry,
  output logic         out_valid,
  output logic [3:0]   out_op,
  output logic [15:0]  out_tag,
  output logic [11:0]  out_address,
  output logic [159:0] out_payload
);

  localparam int FIRST = 2;
  localparam int LAST = 7;

  localparam logic [3:0] OP_OVERFLOW_READ = 4'd6;

  // overflow entry reads and result writes carry a payload
  function automatic logic carries(input logic valid, input logic [3:0] op);
    return valid & ((op == 4'd6) | (op == 4'd7) | (op == 4'd9));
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

  // stored result word with parity
  logic [75:0] result_data;
  logic [77:0] result_word;

  assign result_data = in_result[75:0];
  assign result_word = {
    ^result_data[75:38] ^ in_result[77],
    result_data[75:38],
    ^result_data[37:0] ^ in_result[76],
    result_data[37:0]
  };

  // payload delay line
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

    if (s == FIRST) begin : g_first
      always_ff @(posedge stage_clk) begin
        payload_q <= (in_op == OP_OVERFLOW_READ) ? overflow_entry : {82'b0, result_word};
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
