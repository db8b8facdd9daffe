`timescale 1ns / 1ps

module mfib_part_xcheck_tb;

  localparam real HALF_PERIOD_NS = 0.3846;
  localparam int RESET_CYCLES = 2;
  localparam int RESET_ACTED_EDGE = 2;
  localparam int RELEASE_EDGE = RESET_CYCLES + 1;
  localparam int SWEEP_END_EDGE = RELEASE_EDGE + 66;
  localparam int MAX_ERRORS = 10;

  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_ENTRY_WRITE = 3'd1;
  localparam logic [2:0] OP_ENTRY_READ = 3'd2;
  localparam logic [2:0] OP_PIVOT_WRITE = 3'd3;
  localparam logic [2:0] OP_PIVOT_READ = 3'd4;

  localparam logic [71:0] KEY_HIT = {8'h2a, 32'h0a00_0001, 32'he000_0001};
  localparam logic [71:0] KEY_MISS = {8'h2b, 32'h0a00_0003, 32'he000_0003};

  // bucket 5, slots 3 and 4
  localparam logic [9:0] ENTRY_INDEX = {6'd5, 4'd3};
  localparam logic [9:0] BAD_ENTRY_INDEX = {6'd5, 4'd4};
  localparam logic [9:0] PIVOT_INDEX = 10'd5;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         cmd_valid;
  logic         cmd_sel;
  logic [2:0]   cmd_op;
  logic [9:0]   cmd_index;
  logic [159:0] cmd_data;
  logic         rtn_hit;
  logic [12:0]  rtn_prio;
  logic [9:0]   rtn_id;
  logic         rtn_err;
  logic [159:0] rtn_rd_data;

  mfib_part dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cmd_valid    (cmd_valid),
    .cmd_sel      (cmd_sel),
    .cmd_op       (cmd_op),
    .cmd_index    (cmd_index),
    .cmd_data     (cmd_data),
    .rtn_hit      (rtn_hit),
    .rtn_prio     (rtn_prio),
    .rtn_id       (rtn_id),
    .rtn_err      (rtn_err),
    .rtn_rd_data  (rtn_rd_data)
  );

  int edges;
  int checked;
  int errors;
  int expected_hits;
  int expected_reads;
  int expected_errors;
  int hits;
  int reads;
  int parity_errors;

  function automatic logic [159:0] entry_word(input logic [71:0] key, input logic [12:0] priority_value,
                                              input logic [1:0] parity_inversion);
    return {parity_inversion, 1'b1, priority_value, {72{1'b1}}, key};
  endfunction

  task automatic fail(input string text);
    errors++;
    $error("edge %0d (release + %0d): %s", edges, edges - RELEASE_EDGE, text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    $display("FIGURE xcheck_cycles_checked %0d", checked);
    $display("hits %0d of %0d, reads %0d of %0d, parity errors %0d of %0d",
             hits, expected_hits, reads, expected_reads, parity_errors, expected_errors);
    if (errors == 0 && (hits != expected_hits || reads != expected_reads || parity_errors != expected_errors))
      fail("returns differ from the commands sent");
    if (errors == 0 && checked > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  endtask

  // outputs, from the edge at which the registered reset has acted
  always @(posedge clk) begin
    edges <= edges + 1;
  end

  always @(negedge clk) begin
    if (edges >= RESET_ACTED_EDGE) begin
      checked++;
      if ($isunknown({rtn_hit, rtn_err})) begin
        fail($sformatf("rtn_hit %b, rtn_err %b", rtn_hit, rtn_err));
      end else begin
        hits += int'(rtn_hit);
        reads += int'(|rtn_rd_data);
        parity_errors += int'(rtn_err);
      end
    end
  end

  // stimulus, driven between edges
  task automatic idle();
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_sel = 'x;
    cmd_op = 'x;
    cmd_index = 'x;
    cmd_data = 'x;
  endtask

  task automatic command(input logic [2:0] op, input logic select, input logic [9:0] index,
                         input logic [159:0] data);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_sel = select;
    cmd_op = op;
    cmd_index = index;
    cmd_data = data;
  endtask

  // an entry write is always followed by an empty cycle
  task automatic entry_write(input logic select, input logic [9:0] index, input logic [159:0] data);
    command(OP_ENTRY_WRITE, select, index, data);
    idle();
  endtask

  task automatic lookup(input logic [71:0] key, input int hit, input int parity_error);
    command(OP_LOOKUP, 1'bx, 'x, {88'bx, key});
    expected_hits += hit;
    expected_errors += parity_error;
  endtask

  // only a word that holds a one shows on the read bus
  task automatic read(input logic [2:0] op, input logic select, input logic [9:0] index, input bit written);
    command(op, select, index, 'x);
    if (select && written && (op == OP_ENTRY_READ || op == OP_PIVOT_READ))
      expected_reads++;
  endtask

  initial begin
    #(HALF_PERIOD_NS * 2000.0);
    fail("watchdog");
    finish_run();
  end

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD_NS) clk = ~clk;
  end

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;

    // reset at its minimum length, commands unknown
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    cmd_valid = 1'b0;

    // nothing until the bucket sweep has ended
    while (edges < SWEEP_END_EDGE)
      idle();

    command(OP_PIVOT_WRITE, 1'b1, PIVOT_INDEX, {79'b0, 1'b1, 8'hff, 32'b0, 8'h2a, 32'b0});
    lookup(KEY_HIT, 0, 0);
    entry_write(1'b1, ENTRY_INDEX, entry_word(KEY_HIT, 13'd100, 2'b00));
    lookup(KEY_HIT, 1, 0);
    lookup(KEY_MISS, 0, 0);
    lookup(KEY_HIT, 1, 0);

    // commands for another partition, and codes that do nothing
    entry_write(1'b0, ENTRY_INDEX, entry_word(KEY_MISS, 13'd200, 2'b00));
    read(OP_ENTRY_READ, 1'b0, ENTRY_INDEX, 1'b1);
    command(3'd5, 1'b1, ENTRY_INDEX, 'x);
    command(3'd7, 1'b1, ENTRY_INDEX, 'x);

    // reads, of written and of never written words
    read(OP_ENTRY_READ, 1'b1, ENTRY_INDEX, 1'b1);
    read(OP_ENTRY_READ, 1'b1, {6'd9, 4'd0}, 1'b0);
    read(OP_PIVOT_READ, 1'b1, PIVOT_INDEX, 1'b1);
    read(OP_PIVOT_READ, 1'b1, 10'd9, 1'b0);

    // an entry with bad parity beside the hit
    entry_write(1'b1, BAD_ENTRY_INDEX, entry_word(KEY_HIT, 13'd300, 2'b01));
    lookup(KEY_HIT, 1, 1);
    lookup(KEY_MISS, 0, 0);
    lookup(KEY_HIT, 1, 1);

    repeat (12) idle();
    finish_run();
  end

endmodule
