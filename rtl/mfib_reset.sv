module mfib_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       reset_n,
  output logic [3:0] partition_rst_n
);

  logic synced_n;
  logic reset_q;
  logic [3:0] partition_reset_q;

  mfib_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (synced_n)
  );

  always_ff @(posedge clk) begin
    reset_q <= synced_n;
  end

  assign reset_n = reset_q | test_mode;

  // one register a partition, placed at its reset pin
  always_ff @(posedge clk) begin
    partition_reset_q <= {4{reset_n}};
  end

  assign partition_rst_n = partition_reset_q;

endmodule
