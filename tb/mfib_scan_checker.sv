`timescale 1ns / 1ps

module mfib_scan_checker #(
  parameter int CHAINS = 8,
  parameter int MAX_LENGTH = 1600,
  parameter int MARGIN = 64,
  parameter int MAX_ERRORS = 20
) (
  input  logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [CHAINS-1:0] history [$];
  logic [CHAINS-1:0] outputs [$];
  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] baseline;
  int length [CHAINS];
  bit odd [CHAINS];
  longint compared [CHAINS];
  int errors;
  int longest;

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $error("%s", text);
  endtask

  // one shift: scan_out is sampled before the new scan_in is applied, so the bit seen at shift j
  // left scan_in at shift j - L
  task automatic shift(input logic [CHAINS-1:0] value);
    @(negedge scan_clk);
    seen = scan_out;
    scan_in = value;
    history.push_back(value);
    outputs.push_back(seen);
  endtask

  // once a chain is full, every output is its input delayed by the length
  task automatic check(input int index);
    for (int c = 0; c < CHAINS; c++) begin
      logic expected;
      if (index < length[c])
        continue;
      expected = history[index - length[c]][c] ^ odd[c];
      compared[c]++;
      if ($isunknown(outputs[index][c]))
        fail($sformatf("shift %0d, chain %0d gives X", index + 1, c));
      else if (outputs[index][c] != expected)
        fail($sformatf("shift %0d, chain %0d gives %b, expected %b", index + 1, c, outputs[index][c], expected));
    end
  endtask

  task automatic finish_run();
    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d length %0d %s, %0d bits compared", c, length[c], odd[c] ? "inverting" : "true",
               compared[c]);
    $display("FIGURE scan_shifts %0d", history.size());
    $display("FIGURE scan_longest_chain %0d", longest);
    $display("FIGURE scan_errors %0d", errors);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  endtask

  initial begin
    scan_in = '0;
    errors = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      odd[c] = 0;
      compared[c] = 0;
    end

    // flush with zeros
    repeat (MAX_LENGTH + MARGIN)
      shift('0);
    shift('0);
    baseline = seen;
    for (int c = 0; c < CHAINS; c++)
      if ($isunknown(baseline[c]))
        fail($sformatf("shift %0d, chain %0d is still unknown", history.size(), c));
    if (errors > 0)
      finish_run();

    // one marker bit, and its arrival on each chain
    begin
      int marker;
      marker = history.size();
      shift('1);
      repeat (MAX_LENGTH + MARGIN) begin
        shift('0);
        for (int c = 0; c < CHAINS; c++)
          if (length[c] == 0 && !$isunknown(seen[c]) && seen[c] != baseline[c])
            length[c] = history.size() - 1 - marker;
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      odd[c] = length[c] % 2;
      if (length[c] == 0)
        fail($sformatf("chain %0d did not return the marker within %0d shifts", c, MAX_LENGTH + MARGIN));
      else if (length[c] > MAX_LENGTH)
        fail($sformatf("chain %0d has %0d flops, over %0d", c, length[c], MAX_LENGTH));
      else if (baseline[c] != odd[c])
        fail($sformatf("chain %0d of %0d flops returns zeros as %b", c, length[c], baseline[c]));
      if (length[c] > longest)
        longest = length[c];
    end
    if (errors > 0)
      finish_run();
    for (int index = 0; index < history.size(); index++)
      check(index);

    // random pattern through every chain twice over, compared at the length found
    repeat (2 * longest + MARGIN) begin
      shift(CHAINS'({$urandom, $urandom}));
      check(history.size() - 1);
    end
    finish_run();
  end

endmodule
