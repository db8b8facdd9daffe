`timescale 1ns / 1ps

module mfib_part_scan_tb;

  localparam real HALF_PERIOD_NS = 5.0;

  logic         scan_clk;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         rtn_hit;
  logic [12:0]  rtn_prio;
  logic [9:0]   rtn_id;
  logic         rtn_err;
  logic [159:0] rtn_rd_data;

  // in shift the top drives scan_clk onto the partition clock and holds its reset inactive
  mfib_part dut (
    .clk          (scan_clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cmd_valid    (1'b0),
    .cmd_sel      (1'b0),
    .cmd_op       (3'd0),
    .cmd_index    (10'd0),
    .cmd_data     (160'd0),
    .rtn_hit      (rtn_hit),
    .rtn_prio     (rtn_prio),
    .rtn_id       (rtn_id),
    .rtn_err      (rtn_err),
    .rtn_rd_data  (rtn_rd_data)
  );

  mfib_scan_checker #(.CHAINS(8)) scan_check (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    scan_clk = 1'b0;
    forever #(HALF_PERIOD_NS) scan_clk = ~scan_clk;
  end

endmodule
