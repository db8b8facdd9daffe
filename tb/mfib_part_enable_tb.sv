`timescale 1ns / 1ps

module mfib_part_enable_tb;

  localparam real HALF_PERIOD_NS = 0.3846;
  localparam int MACROS = 10;
  localparam int SWEEP_CYCLES = 64;
  localparam int RESET_CYCLES = 2;
  localparam int RANDOM_COMMANDS = 1500;
  localparam int HISTORY = 8;
  localparam int MAX_ERRORS = 10;

  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_ENTRY_WRITE = 3'd1;
  localparam logic [2:0] OP_ENTRY_READ = 3'd2;
  localparam logic [2:0] OP_PIVOT_WRITE = 3'd3;
  localparam logic [2:0] OP_PIVOT_READ = 3'd4;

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

  // macro pins and data register clocks
  logic [MACROS-1:0] chip_enable;
  logic [MACROS-1:0] write_enable;
  logic [MACROS-1:0] loaded;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_probe
    assign chip_enable[macro]  = dut.u_buckets.g_macro[macro].u_ram.u_macro.ce_in;
    assign write_enable[macro] = dut.u_buckets.g_macro[macro].u_ram.u_macro.we_in;

    always @(posedge dut.u_buckets.g_macro[macro].data_clk) begin
      loaded[macro] = 1'b1;
    end
  end

  // pivot table as the commands left it
  logic [63:0] pivot_valid;
  logic [39:0] pivot_mask [64];
  logic [39:0] pivot_value [64];

  // commands by the cycle that presented them
  logic              history_reset [HISTORY];
  bit                history_search [HISTORY];
  bit                history_read [HISTORY];
  bit                history_write [HISTORY];
  bit                history_pivot_write [HISTORY];
  logic [5:0]        history_pivot_index [HISTORY];
  logic [80:0]       history_pivot [HISTORY];
  logic [MACROS-1:0] history_macros [HISTORY];

  int cycle;
  int first_reset;
  int sweep_left;
  logic [MACROS-1:0] expected_chip_enable;
  logic [MACROS-1:0] expected_write_enable;
  bit                expected_load;
  bit                previous_load;
  logic [MACROS-1:0] addressed_idle;

  int checked;
  int errors;
  int resets;
  int sweep_cycles;
  int search_cycles;
  int load_cycles;
  int idle_load_cycles;
  int access_reads [MACROS];
  int writes [MACROS];
  int addressed_idle_cycles [MACROS];

  // macros that hold a slot, from the entry's place in the bucket word
  function automatic logic [MACROS-1:0] slot_macros(input logic [3:0] slot);
    for (int macro = 0; macro < MACROS; macro++) begin
      slot_macros[macro] = 160 * int'(slot) <= 256 * macro + 255 && 160 * int'(slot) + 159 >= 256 * macro;
    end
  endfunction

  function automatic bit pivot_found(input logic [71:0] key);
    logic [39:0] pivot_key;
    pivot_key = {key[71:64], key[31:16], key[63:48]};
    for (int row = 0; row < 64; row++) begin
      if (pivot_valid[row] === 1'b1 && ((pivot_key ^ pivot_value[row]) & pivot_mask[row]) == '0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int slot_of(input int cycle_number);
    return ((cycle_number % HISTORY) + HISTORY) % HISTORY;
  endfunction

  // the partition's reset register was high in every cycle from first to last
  function automatic bit running(input int first, input int last);
    for (int number = first; number <= last; number++) begin
      if (number < 0 || history_reset[slot_of(number)] !== 1'b0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic fail(input string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    bit complete;
    $display("FIGURE enable_cycles_checked %0d", checked);
    $display("resets %0d, sweep cycles %0d, search reads %0d", resets, sweep_cycles, search_cycles);
    $display("data register loads %0d, edges without a load %0d", load_cycles, idle_load_cycles);
    complete = resets >= 2 && sweep_cycles >= 2 * SWEEP_CYCLES && search_cycles > 0 && load_cycles > 0
               && idle_load_cycles > 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("macro %0d: entry reads %0d, writes %0d, addressed while idle %0d", macro, access_reads[macro],
               writes[macro], addressed_idle_cycles[macro]);
      complete = complete && access_reads[macro] > 0 && writes[macro] > 0 && addressed_idle_cycles[macro] > 0;
    end
    if (errors == 0 && !complete)
      fail("the stimulus left a rule unexercised");
    if (errors == 0) begin
      $display("ENABLES PASS");
    end else begin
      $display("ENABLES FAIL");
    end
    $finish;
  endtask

  // model, at the edge that ends each cycle
  always @(posedge clk) begin
    int now;
    int next;
    bit command_valid;
    now = slot_of(cycle);

    // pivot table after this edge
    if (history_reset[now] === 1'b1) begin
      pivot_valid = '0;
    end else if (running(cycle - 1, cycle) && history_pivot_write[slot_of(cycle - 1)]) begin
      pivot_valid[history_pivot_index[slot_of(cycle - 1)]] = history_pivot[slot_of(cycle - 1)][80];
      pivot_mask[history_pivot_index[slot_of(cycle - 1)]] = history_pivot[slot_of(cycle - 1)][79:40];
      pivot_value[history_pivot_index[slot_of(cycle - 1)]] = history_pivot[slot_of(cycle - 1)][39:0];
    end

    // the command that this edge takes
    command_valid = cmd_valid === 1'b1;
    history_search[now] = command_valid && cmd_op == OP_LOOKUP && pivot_found(cmd_data[71:0]);
    history_read[now] = command_valid && cmd_sel && cmd_op == OP_ENTRY_READ;
    history_write[now] = command_valid && cmd_sel && cmd_op == OP_ENTRY_WRITE;
    history_pivot_write[now] = command_valid && cmd_sel && cmd_op == OP_PIVOT_WRITE;
    history_pivot_index[now] = cmd_index[5:0];
    history_pivot[now] = cmd_data[80:0];
    history_macros[now] = slot_macros(cmd_index[3:0]);

    // sweep after every reset
    if (history_reset[now] === 1'b1) begin
      sweep_left = SWEEP_CYCLES;
    end else if (sweep_left > 0) begin
      sweep_left--;
    end

    // the next cycle
    cycle++;
    next = slot_of(cycle);
    history_reset[next] = rst_n === 1'b0 ? 1'b1 : rst_n === 1'b1 ? 1'b0 : 1'bx;
    if (history_reset[next] === 1'b1 && first_reset < 0)
      first_reset = cycle;
    if (history_reset[next] === 1'b1 && history_reset[now] !== 1'b1)
      resets++;

    previous_load = expected_load;
    expected_load = running(cycle - 3, cycle - 1)
                    && (history_search[slot_of(cycle - 3)] || history_read[slot_of(cycle - 3)]);
    for (int macro = 0; macro < MACROS; macro++) begin
      bit sweep;
      bit search;
      bit access;
      bit write_back;
      sweep = history_reset[next] === 1'b0 && sweep_left > 0;
      search = running(cycle - 2, cycle) && history_search[slot_of(cycle - 2)];
      access = running(cycle - 2, cycle) && (history_read[slot_of(cycle - 2)] || history_write[slot_of(cycle - 2)])
               && history_macros[slot_of(cycle - 2)][macro];
      write_back = running(cycle - 3, cycle) && history_write[slot_of(cycle - 3)]
                   && history_macros[slot_of(cycle - 3)][macro];
      expected_chip_enable[macro] = sweep || search || access || write_back;
      expected_write_enable[macro] = sweep || write_back;
      addressed_idle[macro] = history_reset[next] === 1'b0 && history_macros[slot_of(cycle - 2)][macro]
                              && !expected_chip_enable[macro];
    end
  end

  // Checks sit at the falling edge, where the stimulus also changes. The enables and the gate
  // enable come from registers alone, so they are already settled there.
  always @(negedge clk) begin
    if (first_reset >= 0 && cycle >= first_reset) begin
      checked++;
      if (chip_enable !== expected_chip_enable)
        fail($sformatf("chip enables %b, expected %b", chip_enable, expected_chip_enable));
      if (write_enable !== expected_write_enable)
        fail($sformatf("write enables %b, expected %b", write_enable, expected_write_enable));
      sweep_cycles += int'(history_reset[slot_of(cycle)] === 1'b0 && sweep_left > 0);
      search_cycles += int'(running(cycle - 2, cycle) && history_search[slot_of(cycle - 2)]);
      for (int macro = 0; macro < MACROS; macro++) begin
        access_reads[macro] += int'(expected_chip_enable[macro] && !expected_write_enable[macro]
                                    && running(cycle - 2, cycle) && !history_search[slot_of(cycle - 2)]);
        writes[macro] += int'(expected_write_enable[macro] && !(history_reset[slot_of(cycle)] === 1'b0
                                                                && sweep_left > 0));
        addressed_idle_cycles[macro] += int'(addressed_idle[macro]);
      end
    end

    // the data register load at the edge that began this cycle
    if (first_reset >= 0 && cycle >= first_reset + 2) begin
      if (loaded !== {MACROS{previous_load}})
        fail($sformatf("bucket data register loads %b, expected %b", loaded, {MACROS{previous_load}}));
      load_cycles += int'(previous_load);
      idle_load_cycles += int'(!previous_load);
    end
    loaded = '0;
  end

  // stimulus, driven between edges
  function automatic logic [159:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic idle();
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_sel = 1'($urandom);
    cmd_op = 3'($urandom);
    cmd_index = 10'($urandom);
    cmd_data = random_word();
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

  // the top leaves the cycle after every write empty
  task automatic write(input logic [2:0] op, input logic select, input logic [9:0] index,
                       input logic [159:0] data);
    command(op, select, index, data);
    idle();
  endtask

  // keys carry their VRF in [71:64], which the pivots below match on
  task automatic lookup(input logic [7:0] vrf);
    logic [159:0] data;
    data = random_word();
    data[71:64] = vrf;
    command(OP_LOOKUP, 1'($urandom), 10'($urandom), data);
  endtask

  task automatic write_pivots();
    for (int row = 0; row < 8; row++)
      write(OP_PIVOT_WRITE, 1'b1, 10'(8 * row + 3), {79'b0, 1'b1, 8'hff, 32'b0, 8'(16 * row), 32'b0});
  endtask

  // Commands after the first cycle of rst_n low arrive in reset and must be dropped. Nothing is sent
  // in the sweep, as the top sends nothing there.
  task automatic reset(input int cycles, input int wait_cycles);
    idle();
    rst_n = 1'b0;
    repeat (cycles) begin
      command(3'($urandom_range(4)), 1'($urandom), 10'($urandom), random_word());
    end
    rst_n = 1'b1;
    repeat (wait_cycles)
      idle();
  endtask

  // a reset that starts with the command or in one of the three cycles after it
  task automatic cut_by_reset(input logic [2:0] op, input int delay);
    logic [159:0] data;
    data = random_word();
    data[71:64] = 8'h30;
    command(op, 1'b1, 10'($urandom), data);
    if (delay == 0)
      rst_n = 1'b0;
    repeat (delay - 1)
      idle();
    reset(RESET_CYCLES, SWEEP_CYCLES);
    write_pivots();
  endtask

  task automatic random_command();
    int kind;
    kind = $urandom_range(99);
    if (kind < 40) begin
      lookup(8'($urandom_range(7) * 16 + ($urandom_range(3) == 0 ? 1 : 0)));
    end else if (kind < 55) begin
      write(OP_ENTRY_WRITE, $urandom_range(4) != 0, 10'($urandom), random_word());
    end else if (kind < 70) begin
      command(OP_ENTRY_READ, $urandom_range(4) != 0, 10'($urandom), random_word());
    end else if (kind < 74) begin
      write(OP_PIVOT_WRITE, 1'b1, 10'($urandom),
            {79'b0, 1'($urandom), 8'hff, 32'b0, 8'($urandom_range(7) * 16), 32'b0});
    end else if (kind < 80) begin
      command(OP_PIVOT_READ, 1'($urandom), 10'($urandom), random_word());
    end else if (kind < 85) begin
      command(3'($urandom_range(7, 5)), 1'($urandom), 10'($urandom), random_word());
    end else begin
      idle();
    end
  endtask

  initial begin
    #(HALF_PERIOD_NS * 2.0 * 20000.0);
    fail("watchdog");
    finish_run();
  end

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD_NS) clk = ~clk;
  end

  initial begin
    cycle = 0;
    first_reset = -1;
    sweep_left = 0;
    pivot_valid = 'x;
    for (int number = 0; number < HISTORY; number++) begin
      history_reset[number] = 1'bx;
      history_macros[number] = '0;
    end
    loaded = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cmd_valid = 1'b0;
    cmd_sel = 1'b0;
    cmd_op = '0;
    cmd_index = '0;
    cmd_data = '0;
    rst_n = 1'b0;

    // reset at its minimum length from power-up, then an access in the first cycle after the sweep
    reset(RESET_CYCLES, SWEEP_CYCLES);
    command(OP_ENTRY_READ, 1'b1, {6'd0, 4'd6}, random_word());
    lookup(8'h00);
    write_pivots();

    // every slot written and read, in this partition and in another
    for (int slot = 0; slot < 16; slot++) begin
      write(OP_ENTRY_WRITE, 1'b1, {6'($urandom), 4'(slot)}, random_word());
      command(OP_ENTRY_READ, 1'b1, {6'($urandom), 4'(slot)}, random_word());
      lookup(8'(16 * (slot % 8)));
      write(OP_ENTRY_WRITE, 1'b0, {6'($urandom), 4'(slot)}, random_word());
      command(OP_ENTRY_READ, 1'b0, {6'($urandom), 4'(slot)}, random_word());
      command(OP_PIVOT_READ, 1'b1, {6'($urandom), 4'(slot)}, random_word());
      lookup(8'(16 * (slot % 8) + 1));
      idle();
    end

    // back-to-back lookups, and entry writes two cycles apart
    repeat (20)
      lookup(8'($urandom_range(7) * 16));
    repeat (8)
      write(OP_ENTRY_WRITE, 1'b1, 10'($urandom), random_word());

    // random traffic
    repeat (RANDOM_COMMANDS / 2)
      random_command();

    // resets that cut commands at each stage, and one in the sweep
    for (int delay = 0; delay < 4; delay++) begin
      cut_by_reset(OP_ENTRY_WRITE, delay);
      cut_by_reset(OP_ENTRY_READ, delay);
      cut_by_reset(OP_LOOKUP, delay);
      repeat (20)
        random_command();
    end
    reset(RESET_CYCLES, 30);
    reset(RESET_CYCLES, SWEEP_CYCLES);
    write_pivots();

    repeat (RANDOM_COMMANDS / 2)
      random_command();

    repeat (8)
      idle();
    finish_run();
  end

endmodule
