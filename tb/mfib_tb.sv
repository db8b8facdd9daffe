`timescale 1ns / 1ps

module mfib_tb;

  localparam int MAX_LINES = 8192;
  localparam int MASK_LINES = 256;
  localparam int LINE_BITS = 404;
  localparam int LATENCY = 14;
  localparam int MAX_MISMATCHES = 20;
  localparam real SCAN_HALF_PERIOD_NS = 5.0;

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

  logic [LINE_BITS-1:0] vectors [MAX_LINES];
  logic [192:0]         masks [MASK_LINES];
  int                   sent_cycle [65536];

  string test_name;
  string vector_file;
  int    seed;
  real   period_ns;
  real   half_period_ns;
  int    cycle;
  int    mismatches;
  int    responses;
  int    window_cycles;
  int    window_responses;
  int    latency_max;
  int    latency_count;
  real   window_start_ns;
  real   window_end_ns;

  logic [7:0]   ctrl;
  logic [191:0] line_request;
  logic [7:0]   mask_index;
  logic         expect_valid;
  logic [191:0] expect_data;
  logic         care_valid;
  logic [191:0] care_data;
  logic [39:0]  scan_pattern;

  function automatic string describe(input logic valid, input logic [191:0] data);
    string text;
    text = $sformatf("valid %0b kind %0d tag %h", valid, data[191:188], data[187:172]);
    case (data[191:188])
      4'd1: text = {text, $sformatf(" hit %0b rpf %0b parity %0b id %h pointer %h low %h",
                                     data[171], data[170], data[169], data[168:156], data[155:132],
                                     data[131:0])};
      4'd2: text = {text, $sformatf(" address field %h data %h", data[171:160], data[159:0])};
      4'd3: text = {text, $sformatf(" code %0d rest %h", data[171:168], data[167:0])};
      default: text = {text, $sformatf(" data %h", data[171:0])};
    endcase
    return text;
  endfunction

  task automatic finish_run();
    if (window_cycles > 0) begin
      $display("FIGURE lookup_rate_pct %0.1f", 100.0 * window_responses / window_cycles);
      $display("FIGURE lookup_window_start_ns %0.3f", window_start_ns);
      $display("FIGURE lookup_window_end_ns %0.3f", window_end_ns);
    end
    if (latency_count > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d cycles, %0d responses, %0d mismatches", test_name, cycle, responses, mismatches);
    if (mismatches == 0 && cycle > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // clocks and watchdog, forked once the period is known, since a gate-level run fills variables at random
  task automatic run_clock();
    forever begin
      #(half_period_ns);
      clk = ~clk;
    end
  endtask

  task automatic run_scan_clock();
    forever begin
      wait (test_mode === 1'b1);
      while (test_mode === 1'b1) begin
        #(SCAN_HALF_PERIOD_NS);
        scan_clk = ~scan_clk;
      end
      scan_clk = 1'b0;
    end
  endtask

  task automatic run_watchdog();
    #(2.0 * half_period_ns * (MAX_LINES + 100) + 200.0 * SCAN_HALF_PERIOD_NS);
    $error("watchdog: run did not end at cycle %0d", cycle);
    mismatches = mismatches + 1;
    finish_run();
  endtask

  // scan data, shifted in only while shift is enabled
  always @(negedge scan_clk) begin
    if (test_mode === 1'b1 && scan_en === 1'b1) begin
      scan_pattern = {scan_pattern[38:0], scan_pattern[39] ^ scan_pattern[38] ^ scan_pattern[20] ^ scan_pattern[18]};
      scan_in = scan_pattern;
    end
  end

  initial begin
    clk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_pattern = 40'h5a_c3a5_0f1e;
    req_valid = 1'b0;
    req_data = '0;
    cycle = 0;
    mismatches = 0;
    responses = 0;
    window_cycles = 0;
    window_responses = 0;
    latency_max = 0;
    latency_count = 0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    half_period_ns = 0.0;
    for (int tag = 0; tag < 65536; tag++)
      sent_cycle[tag] = -1;

    period_ns = 0.76923;
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.76923;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) != 0)
      vector_file = $sformatf("tests/cases/%s_seed%0d.hex", test_name, seed);
    else
      vector_file = $sformatf("tests/cases/%s.hex", test_name);
    $display("test %s, vectors %s, clock period %0.5f ns", test_name, vector_file, period_ns);

    for (int line = 0; line < MAX_LINES; line++)
      vectors[line] = '0;
    for (int line = 0; line < MASK_LINES; line++)
      masks[line] = '0;
    $readmemh(vector_file, vectors);
    $readmemh("tests/cases/masks.hex", masks);

    // a missing or unreadable file must not pass
    if (vectors[0][5] !== 1'b1 || masks[1] !== {193{1'b1}} || masks[0] !== '0) begin
      $error("cannot read %s or tests/cases/masks.hex", vector_file);
      mismatches = mismatches + 1;
      finish_run();
    end

    half_period_ns = period_ns / 2.0;
    fork
      run_clock();
      run_scan_clock();
      run_watchdog();
    join_none

    forever begin
      ctrl = vectors[cycle][7:0];
      mask_index = vectors[cycle][15:8];
      line_request = vectors[cycle][207:16];
      expect_valid = vectors[cycle][208];
      expect_data = vectors[cycle][403:212];
      if (ctrl[5] !== 1'b1) begin
        $error("vector line %0d is missing", cycle);
        mismatches = mismatches + 1;
        finish_run();
      end
      {care_valid, care_data} = masks[mask_index];

      // outputs of this cycle
      if (((rsp_valid ^ expect_valid) & care_valid) !== 1'b0 ||
          ((rsp_data ^ expect_data) & care_data) !== '0) begin
        mismatches = mismatches + 1;
        $error("cycle %0d: expected %s, got %s (care mask %0d)", cycle,
               describe(expect_valid, expect_data), describe(rsp_valid, rsp_data), mask_index);
        if (mismatches >= MAX_MISMATCHES)
          finish_run();
      end

      // latency of every judged response, found by its tag
      if (care_valid && expect_valid && rsp_valid === 1'b1) begin
        responses = responses + 1;
        if (sent_cycle[rsp_data[187:172]] >= 0) begin
          latency_count = latency_count + 1;
          if (cycle - sent_cycle[rsp_data[187:172]] > latency_max)
            latency_max = cycle - sent_cycle[rsp_data[187:172]];
          if (cycle - sent_cycle[rsp_data[187:172]] != LATENCY) begin
            mismatches = mismatches + 1;
            $error("cycle %0d: tag %h answered after %0d cycles, expected %0d", cycle,
                   rsp_data[187:172], cycle - sent_cycle[rsp_data[187:172]], LATENCY);
          end
        end
      end

      // lookup rate window
      if (ctrl[4]) begin
        if (window_cycles == 0)
          window_start_ns = $realtime;
        window_end_ns = $realtime;
        window_cycles = window_cycles + 1;
        if (rsp_valid === 1'b1)
          window_responses = window_responses + 1;
      end

      // inputs of this cycle
      rst_n = ctrl[0];
      req_valid = ctrl[1];
      req_data = line_request;
      test_mode = ctrl[2];
      scan_en = ctrl[3];
      if (!ctrl[2])
        scan_in = '0;
      if (ctrl[1])
        sent_cycle[line_request[187:172]] = cycle;

      if (ctrl[6])
        finish_run();
      @(negedge clk);
      cycle = cycle + 1;
    end
  end

endmodule
