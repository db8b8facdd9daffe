module mfib (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,
  input  logic         req_valid,
  input  logic [191:0] req_data,
  output logic         rsp_valid,
  output logic [191:0] rsp_data
);

  // must equal the default of mfib_part, which is instantiated without overrides
  localparam int ENTRIES_PER_BUCKET = 16;

  // clock root
  logic clk_root;

  mfib_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_root  (clk_root)
  );

  // reset
  logic reset_n;
  logic [3:0] partition_rst_n;

  mfib_reset u_reset (
    .clk             (clk_root),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .reset_n         (reset_n),
    .partition_rst_n (partition_rst_n)
  );

  // request and decode, edges 0 and 1
  logic cmd_valid;
  logic [3:0] cmd_sel;
  logic [2:0] cmd_op;
  logic [9:0] cmd_index;
  logic [159:0] cmd_data;
  logic stage1_valid;
  logic [3:0] stage1_op;
  logic [15:0] stage1_tag;
  logic [11:0] stage1_address;
  logic [159:0] stage1_payload;

  mfib_request #(
    .ENTRIES_PER_BUCKET (ENTRIES_PER_BUCKET)
  ) u_request (
    .clk         (clk_root),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .cmd_valid   (cmd_valid),
    .cmd_sel     (cmd_sel),
    .cmd_op      (cmd_op),
    .cmd_index   (cmd_index),
    .cmd_data    (cmd_data),
    .out_valid   (stage1_valid),
    .out_op      (stage1_op),
    .out_tag     (stage1_tag),
    .out_address (stage1_address),
    .out_payload (stage1_payload)
  );

  // search partitions
  logic [3:0] part_hit;
  logic [3:0][12:0] part_prio;
  logic [3:0][9:0] part_id;
  logic [3:0] part_error;
  logic [3:0][159:0] part_read_data;

  /* verilator lint_off PINCONNECTEMPTY */
  // read data is zero unless valid, so the valid flags are not needed

  mfib_part u_part0 (
    .clk          (clk_root),
    .rst_n        (partition_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0]),
    .cmd_valid    (cmd_valid),
    .cmd_sel      (cmd_sel[0]),
    .cmd_op       (cmd_op),
    .cmd_index    (cmd_index),
    .cmd_data     (cmd_data),
    .rtn_hit      (part_hit[0]),
    .rtn_prio     (part_prio[0]),
    .rtn_id       (part_id[0]),
    .rtn_err      (part_error[0]),
    .rtn_rd_data  (part_read_data[0])
  );

  mfib_part u_part1 (
    .clk          (clk_root),
    .rst_n        (partition_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8]),
    .cmd_valid    (cmd_valid),
    .cmd_sel      (cmd_sel[1]),
    .cmd_op       (cmd_op),
    .cmd_index    (cmd_index),
    .cmd_data     (cmd_data),
    .rtn_hit      (part_hit[1]),
    .rtn_prio     (part_prio[1]),
    .rtn_id       (part_id[1]),
    .rtn_err      (part_error[1]),
    .rtn_rd_data  (part_read_data[1])
  );

  mfib_part u_part2 (
    .clk          (clk_root),
    .rst_n        (partition_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16]),
    .cmd_valid    (cmd_valid),
    .cmd_sel      (cmd_sel[2]),
    .cmd_op       (cmd_op),
    .cmd_index    (cmd_index),
    .cmd_data     (cmd_data),
    .rtn_hit      (part_hit[2]),
    .rtn_prio     (part_prio[2]),
    .rtn_id       (part_id[2]),
    .rtn_err      (part_error[2]),
    .rtn_rd_data  (part_read_data[2])
  );

  mfib_part u_part3 (
    .clk          (clk_root),
    .rst_n        (partition_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24]),
    .cmd_valid    (cmd_valid),
    .cmd_sel      (cmd_sel[3]),
    .cmd_op       (cmd_op),
    .cmd_index    (cmd_index),
    .cmd_data     (cmd_data),
    .rtn_hit      (part_hit[3]),
    .rtn_prio     (part_prio[3]),
    .rtn_id       (part_id[3]),
    .rtn_err      (part_error[3]),
    .rtn_rd_data  (part_read_data[3])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  logic [159:0] read_bus;

  assign read_bus = part_read_data[0] | part_read_data[1] | part_read_data[2] | part_read_data[3];

  // top chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] top_scan_in;

  assign top_scan_in = scan_in[39:32];
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out[39:32] = 8'b0;

  // overflow table, edges 1 to 7
  logic [159:0] overflow_entry;
  logic overflow_hit;
  logic [12:0] overflow_prio;
  logic [3:0] overflow_index;
  logic overflow_error;

  mfib_overflow u_overflow (
    .clk          (clk_root),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .in_valid     (stage1_valid),
    .in_op        (stage1_op),
    .in_index     (stage1_address[3:0]),
    .in_data      (stage1_payload),
    .read_entry   (overflow_entry),
    .out_hit      (overflow_hit),
    .out_prio     (overflow_prio),
    .out_index    (overflow_index),
    .out_error    (overflow_error)
  );

  // spine delay line, edges 2 to 7
  logic stage7_valid;
  logic [3:0] stage7_op;
  logic [15:0] stage7_tag;
  logic [11:0] stage7_address;
  logic [159:0] stage7_payload;

  mfib_spine u_spine (
    .clk            (clk_root),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .in_valid       (stage1_valid),
    .in_op          (stage1_op),
    .in_tag         (stage1_tag),
    .in_address     (stage1_address),
    .in_result      ({stage1_payload[159:158], stage1_payload[75:0]}),
    .overflow_entry (overflow_entry),
    .out_valid      (stage7_valid),
    .out_op         (stage7_op),
    .out_tag        (stage7_tag),
    .out_address    (stage7_address),
    .out_payload    (stage7_payload)
  );

  // merge, edges 8 to 10
  logic stage10_valid;
  logic [3:0] stage10_op;
  logic [15:0] stage10_tag;
  logic [11:0] stage10_address;
  logic [159:0] stage10_payload;
  logic stage10_hit;
  logic [12:0] stage10_id;
  logic stage10_error;

  mfib_merge u_merge (
    .clk            (clk_root),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .part_hit       (part_hit),
    .part_prio      (part_prio),
    .part_id        (part_id),
    .part_error     (part_error),
    .read_bus       (read_bus),
    .overflow_hit   (overflow_hit),
    .overflow_prio  (overflow_prio),
    .overflow_index (overflow_index),
    .overflow_error (overflow_error),
    .in_valid       (stage7_valid),
    .in_op          (stage7_op),
    .in_tag         (stage7_tag),
    .in_address     (stage7_address),
    .in_payload     (stage7_payload),
    .out_valid      (stage10_valid),
    .out_op         (stage10_op),
    .out_tag        (stage10_tag),
    .out_address    (stage10_address),
    .out_payload    (stage10_payload),
    .out_hit        (stage10_hit),
    .out_id         (stage10_id),
    .out_error      (stage10_error)
  );

  // result tables, edges 11 and 12
  logic stage12_valid;
  logic [3:0] stage12_op;
  logic [15:0] stage12_tag;
  logic [11:0] stage12_address;
  logic stage12_hit;
  logic [12:0] stage12_id;
  logic stage12_error;
  logic [159:0] stage12_data;

  mfib_result #(
    .ENTRIES_PER_BUCKET (ENTRIES_PER_BUCKET)
  ) u_result (
    .clk         (clk_root),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (stage10_valid),
    .in_op       (stage10_op),
    .in_tag      (stage10_tag),
    .in_address  (stage10_address),
    .in_payload  (stage10_payload),
    .in_hit      (stage10_hit),
    .in_id       (stage10_id),
    .in_error    (stage10_error),
    .out_valid   (stage12_valid),
    .out_op      (stage12_op),
    .out_tag     (stage12_tag),
    .out_address (stage12_address),
    .out_hit     (stage12_hit),
    .out_id      (stage12_id),
    .out_error   (stage12_error),
    .out_data    (stage12_data)
  );

  // response, edge 13
  mfib_response u_response (
    .clk        (clk_root),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .in_valid   (stage12_valid),
    .in_op      (stage12_op),
    .in_tag     (stage12_tag),
    .in_address (stage12_address),
    .in_hit     (stage12_hit),
    .in_id      (stage12_id),
    .in_error   (stage12_error),
    .in_data    (stage12_data),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data)
  );

endmodule
