module mfib_response (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [3:0]   in_op,
  input  logic [15:0]  in_tag,
  input  logic [11:0]  in_address,
  input  logic         in_hit,
  input  logic [12:0]  in_id,
  input  logic         in_error,
  input  logic [159:0] in_data,
  output logic         rsp_valid,
  output logic [191:0] rsp_data
);

  // result word check
  logic [77:0] stored;
  logic [75:0] result;
  logic parity_good;
  logic [3:0] listed;
  logic rpf_pass;
  logic parity_error;

  assign stored = in_data[77:0];
  assign result = {stored[76:39], stored[37:0]};
  assign parity_good = ~(^stored[37:0] ^ stored[38]) & ~(^stored[76:39] ^ stored[77]);

  for (genvar k = 0; k < 4; k++) begin : g_interface
    assign listed[k] = result[13*k+12] & (result[13*k +: 12] == in_address);
  end

  assign rpf_pass = in_hit & parity_good & (|listed);
  assign parity_error = in_error | (in_hit & ~parity_good);

  // response kind
  logic error;
  logic lookup;
  logic read;
  logic respond;

  // a refused request carries its error code in the address field
  assign error = (in_op == 4'd15);
  assign lookup = (in_op == 4'd0);
  assign read = (in_op == 4'd2) | (in_op == 4'd4) | (in_op == 4'd6) | (in_op == 4'd8) | (in_op == 4'd10);
  assign respond = reset_n & in_valid & (error | lookup | read);

  // format; the kind is at most 3, so its upper two bits are tied off at the port
  logic [189:0] response;

  always_comb begin
    response = '0;
    response[189:188] = {error | read, error | lookup};
    response[187:172] = in_tag;
    if (lookup) begin
      response[171] = in_hit;
      response[170] = rpf_pass;
      response[169] = parity_error;
      response[168:156] = in_hit ? in_id : 13'd0;
      response[155:132] = in_hit ? result[75:52] : 24'd0;
    end
    if (read) begin
      response[159:0] = in_data;
    end
    if (error) begin
      response[171:168] = {1'b0, in_address[2:0]};
    end
  end

  // response register
  logic valid_q;
  logic data_clk;
  logic [189:0] data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= respond;
    end
  end

  // the gate opens once more after a response so that the data returns to zero
  mfib_icg u_data_gate (
    .clk         (clk),
    .enable      (respond | valid_q | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= respond ? response : '0;
  end

  assign rsp_valid = valid_q;
  assign rsp_data = {2'b00, data_q};

endmodule
