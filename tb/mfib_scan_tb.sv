`timescale 1ns / 1ps

module mfib_scan_tb;

  localparam real HALF_PERIOD_NS = 5.0;

  logic         scan_clk;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic         rsp_valid;
  logic [191:0] rsp_data;

  // clk is held, so only scan_clk reaches the registers through the clock mux
  mfib dut (
    .clk       (1'b0),
    .scan_clk  (scan_clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .req_valid (1'b0),
    .req_data  (192'd0),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data)
  );

  mfib_scan_checker #(.CHAINS(40)) scan_check (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    scan_clk = 1'b0;
    forever #(HALF_PERIOD_NS) scan_clk = ~scan_clk;
  end

endmodule
