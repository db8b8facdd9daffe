module mfib_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_root
);

  assign clk_root = test_mode ? scan_clk : clk;

endmodule
