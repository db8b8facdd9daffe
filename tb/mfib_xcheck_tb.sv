`timescale 1ns / 1ps

module mfib_xcheck_tb;

  localparam real HALF_PERIOD_NS = 0.3846;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_ACTED_EDGE = 4;
  localparam int RELEASE_EDGE = RESET_CYCLES + 1;
  localparam int READY_EDGE = RELEASE_EDGE + 83;
  localparam int MAX_ERRORS = 10;

  localparam logic [3:0] OP_LOOKUP = 4'd0;
  localparam logic [3:0] OP_ENTRY_WRITE = 4'd1;
  localparam logic [3:0] OP_ENTRY_READ = 4'd2;
  localparam logic [3:0] OP_PIVOT_WRITE = 4'd3;
  localparam logic [3:0] OP_PIVOT_READ = 4'd4;
  localparam logic [3:0] OP_OVERFLOW_WRITE = 4'd5;
  localparam logic [3:0] OP_OVERFLOW_READ = 4'd6;
  localparam logic [3:0] OP_RESULT_WRITE = 4'd7;
  localparam logic [3:0] OP_RESULT_READ = 4'd8;
  localparam logic [3:0] OP_OVERFLOW_RESULT_WRITE = 4'd9;
  localparam logic [3:0] OP_OVERFLOW_RESULT_READ = 4'd10;
  localparam logic [3:0] OP_RESERVED = 4'd12;

  // keys: one behind a partition pivot, one in the overflow table, one matching nothing
  localparam logic [71:0] KEY_PART = {8'h2a, 32'h0a00_0001, 32'he000_0001};
  localparam logic [71:0] KEY_OVERFLOW = {8'h33, 32'h0a00_0002, 32'he000_0002};
  localparam logic [71:0] KEY_MISS = {8'h2b, 32'h0a00_0003, 32'he000_0003};

  // partition 1, bucket 5, slot 3
  localparam logic [11:0] ENTRY_ADDRESS = {2'd1, 6'd5, 4'd3};
  localparam logic [11:0] PIVOT_ADDRESS = {2'd1, 4'd0, 6'd5};
  localparam logic [11:0] OVERFLOW_ADDRESS = 12'd2;

  logic         clk;
  logic         scan_clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic         req_valid;
  logic [191:0] req_data;
  logic         rsp_valid;
  logic [191:0] rsp_data;

  mfib dut (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .req_valid (req_valid),
    .req_data  (req_data),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data)
  );

  int edges;
  int checked;
  int errors;
  int sent;
  int silent_writes;
  int responses;
  int hits;
  int rpf_passes;
  int kinds [4];
  logic [15:0] tag;

  function automatic logic [159:0] entry_word(input logic [71:0] key, input logic [12:0] priority_value);
    return {2'b00, 1'b1, priority_value, {72{1'b1}}, key};
  endfunction

  function automatic logic [159:0] result_word(input logic [11:0] interface_id, input logic [23:0] pointer);
    return {84'b0, pointer, 39'b0, 1'b1, interface_id};
  endfunction

  task automatic fail(input string text);
    errors++;
    $error("edge %0d (release + %0d): %s", edges, edges - RELEASE_EDGE, text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    $display("FIGURE xcheck_cycles_checked %0d", checked);
    $display("responses %0d of %0d expected: lookup %0d, read %0d, error %0d, other %0d; hits %0d, rpf passes %0d",
             responses, sent - silent_writes, kinds[1], kinds[2], kinds[3], kinds[0], hits, rpf_passes);
    if (errors == 0 && responses != sent - silent_writes)
      fail("response count differs from the requests sent");
    if (errors == 0 && (hits == 0 || rpf_passes == 0))
      fail("no lookup hit with a known result, so the search path went untested");
    if (errors == 0 && checked > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  endtask

  // outputs, from the edge at which reset has acted
  always @(posedge clk) begin
    edges <= edges + 1;
  end

  always @(negedge clk) begin
    if (edges >= RESET_ACTED_EDGE) begin
      checked++;
      if ($isunknown(rsp_valid)) begin
        fail($sformatf("rsp_valid is %b", rsp_valid));
      end else if (rsp_valid) begin
        responses++;
        if ($isunknown(rsp_data[191:188])) begin
          fail($sformatf("response kind is %b", rsp_data[191:188]));
        end else begin
          kinds[rsp_data[191:188] <= 4'd3 ? int'(rsp_data[191:188]) : 0]++;
          if (rsp_data[191:188] == 4'd1) begin
            if ($isunknown(rsp_data[171:169]))
              fail($sformatf("lookup flags hit, rpf, parity are %b", rsp_data[171:169]));
            else begin
              hits += int'(rsp_data[171]);
              rpf_passes += int'(rsp_data[170]);
            end
          end
        end
      end
    end
  end

  // stimulus, driven between edges
  task automatic idle();
    @(negedge clk);
    req_valid = 1'b0;
    req_data = 'x;
  endtask

  task automatic idle_until(input int edge_number);
    while (edges < edge_number - 2)
      idle();
  endtask

  task automatic send(input logic [3:0] opcode, input logic [11:0] address, input logic [159:0] payload,
                      input bit silent = 1'b0);
    @(negedge clk);
    req_valid = 1'b1;
    req_data = {opcode, tag, address, payload};
    tag++;
    sent++;
    if (silent)
      silent_writes++;
  endtask

  task automatic lookup(input logic [71:0] key, input logic [11:0] interface_id);
    send(OP_LOOKUP, interface_id, {88'bx, key});
  endtask

  task automatic read(input logic [3:0] opcode, input logic [11:0] address);
    send(opcode, address, 'x);
  endtask

  initial begin
    #(HALF_PERIOD_NS * 4000.0);
    fail("watchdog");
    finish_run();
  end

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD_NS) clk = ~clk;
  end

  initial begin
    tag = 16'h0100;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'b0;

    // reset at its minimum length, inputs unknown
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    req_valid = 1'b0;

    // not-ready window, where a refused write is answered
    idle_until(RELEASE_EDGE + 8);
    lookup(KEY_PART, 12'h0ab);
    send(OP_ENTRY_WRITE, ENTRY_ADDRESS, entry_word(KEY_PART, 13'd100));
    lookup(KEY_MISS, 12'h0ab);
    read(OP_PIVOT_READ, PIVOT_ADDRESS);
    send(OP_RESULT_WRITE, ENTRY_ADDRESS, result_word(12'h0ab, 24'h12_3456));
    idle_until(READY_EDGE - 1);
    lookup(KEY_PART, 12'h0ab);

    // first executed request, then the tables
    lookup(KEY_PART, 12'h0ab);
    send(OP_RESULT_WRITE, ENTRY_ADDRESS, result_word(12'h0ab, 24'h12_3456), 1'b1);
    idle();
    send(OP_PIVOT_WRITE, PIVOT_ADDRESS, {79'b0, 1'b1, 8'hff, 32'b0, 8'h2a, 32'b0}, 1'b1);
    idle();
    send(OP_ENTRY_WRITE, ENTRY_ADDRESS, entry_word(KEY_PART, 13'd100), 1'b1);
    lookup(KEY_PART, 12'h0ab);
    lookup(KEY_PART, 12'h0ab);
    lookup(KEY_MISS, 12'h0ab);
    lookup(KEY_PART, 12'h0ac);
    send(OP_OVERFLOW_WRITE, OVERFLOW_ADDRESS, entry_word(KEY_OVERFLOW, 13'd50), 1'b1);
    idle();
    send(OP_OVERFLOW_RESULT_WRITE, OVERFLOW_ADDRESS, result_word(12'h0cd, 24'hab_cdef), 1'b1);
    idle();
    lookup(KEY_OVERFLOW, 12'h0cd);

    // reads, of written and of never written words
    read(OP_ENTRY_READ, ENTRY_ADDRESS);
    read(OP_PIVOT_READ, PIVOT_ADDRESS);
    read(OP_PIVOT_READ, {2'd0, 4'd0, 6'd7});
    read(OP_OVERFLOW_READ, OVERFLOW_ADDRESS);
    read(OP_OVERFLOW_READ, 12'd9);
    read(OP_RESULT_READ, ENTRY_ADDRESS);
    read(OP_RESULT_READ, {2'd3, 6'd63, 4'd15});
    read(OP_OVERFLOW_RESULT_READ, 12'd4);
    read(OP_RESERVED, 12'h0);

    // back to back
    lookup(KEY_PART, 12'h0ab);
    lookup(KEY_OVERFLOW, 12'h0cd);
    lookup(KEY_MISS, 12'h0ab);
    lookup(KEY_PART, 12'h0ab);

    repeat (24) idle();
    finish_run();
  end

endmodule
