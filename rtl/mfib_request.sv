module mfib_request #(
  parameter int ENTRIES_PER_BUCKET = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         req_valid,
  input  logic [191:0] req_data,
  output logic         cmd_valid,
  output logic [3:0]   cmd_sel,
  output logic [2:0]   cmd_op,
  output logic [9:0]   cmd_index,
  output logic [159:0] cmd_data,
  output logic         out_valid,
  output logic [3:0]   out_op,
  output logic [15:0]  out_tag,
  output logic [11:0]  out_address,
  output logic [159:0] out_payload
);

  // requests are answered not ready for this many cycles after reset, which covers the bucket sweep
  localparam int NOT_READY_CYCLES = 80;

  localparam logic [3:0] OP_ERROR = 4'd15;

  // request register
  logic request_valid_q;
  logic [191:0] request_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_q <= req_data;
  end

  // ready counter
  logic ready_clk;
  logic [6:0] ready_count_q;
  logic ready_q;

  mfib_icg u_ready_gate (
    .clk         (clk),
    .enable      (~ready_q | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (!reset_n) begin
      ready_count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      ready_count_q <= ready_count_q + 7'd1;
      ready_q <= (ready_count_q == 7'(NOT_READY_CYCLES));
    end
  end

  // opcode decode
  logic [3:0] opcode;
  logic [11:0] address;
  logic reserved;
  logic is_write;
  logic slot_checked;
  logic bad_address;

  assign opcode = request_q[191:188];
  assign address = request_q[171:160];
  assign reserved = (opcode > 4'd10);
  assign is_write = opcode[0] & (opcode < 4'd10);
  assign slot_checked = (opcode == 4'd1) | (opcode == 4'd2) | (opcode == 4'd7) | (opcode == 4'd8);
  assign bad_address = slot_checked & ({1'b0, address[3:0]} >= 5'(ENTRIES_PER_BUCKET));

  // refusal in order of precedence
  logic write_slot_q;
  logic [2:0] code;
  logic accepted;

  always_comb begin
    if (!ready_q) begin
      code = 3'd3;
    end else if (write_slot_q) begin
      code = 3'd2;
    end else if (reserved) begin
      code = 3'd1;
    end else if (bad_address) begin
      code = 3'd4;
    end else begin
      code = 3'd0;
    end
  end

  assign accepted = (code == 3'd0);

  // the slot after an executed write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot_q <= 1'b0;
    end else begin
      write_slot_q <= request_valid_q & accepted & is_write;
    end
  end

  // partition command bus
  assign cmd_valid = request_valid_q & accepted & (opcode < 4'd5);
  assign cmd_op = opcode[2:0];
  assign cmd_index = address[9:0];
  assign cmd_data = request_q[159:0];

  for (genvar p = 0; p < 4; p++) begin : g_select
    assign cmd_sel[p] = (address[11:10] == 2'(p));
  end

  // spine and overflow input
  logic valid_q;
  logic [3:0] op_q;
  logic [15:0] tag_q;
  logic [11:0] address_q;
  logic [159:0] payload_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= request_valid_q;
    end
  end

  // a refused request carries its error code in the address field
  always_ff @(posedge clk) begin
    op_q <= accepted ? opcode : OP_ERROR;
    tag_q <= request_q[187:172];
    address_q <= accepted ? address : {9'b0, code};
    payload_q <= request_q[159:0];
  end

  assign out_valid = valid_q;
  assign out_op = op_q;
  assign out_tag = tag_q;
  assign out_address = address_q;
  assign out_payload = payload_q;

endmodule
