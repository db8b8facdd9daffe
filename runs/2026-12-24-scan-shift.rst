Scan shift simulation of the routed netlists
============================================

The scan shift simulation (``scripts/scan_shift.py``) was run on the final routed netlists
of both levels, the ``6_final.v`` of the partition and of the top. The top run reads the
partition's netlist for all four copies, so it shifts through all 40 chains. The benches
hold ``test_mode`` and ``scan_en`` high, clock ``scan_clk`` at 10 ns and hold ``clk`` low.

Each chain is first flushed with 1,664 zeros (the specification's limit of 1,600 flops and a
margin of 64). A single one is then shifted in, and its arrival at ``scan_out`` gives the
chain's length. The flushed output must be 1 exactly where that length is odd. A random
pattern then runs for twice the longest chain and 64 more shifts. From the shift at which a
chain is full, every output bit is compared with the input bit shifted in that length
earlier, inverted on a chain of odd length. An unknown output from then on, a marker that
does not come back, a mismatch, and a measured length that differs from the floorplan
check's report each fail the run.

Results
-------

The netlists were those written by the layout runs of 24 December at 00:32 (partition) and
00:34 (top). Both passed with seeds 1 and 2.

=========== ====== ============================== ========= ================= ============
Level       Chains Lengths (flops)                Inverting Bits compared     Time
=========== ====== ============================== ========= ================= ============
mfib_part   8      1,170 (2 chains), 1,171 (6)    6         4,565 to 4,566    1.2 to 1.5 s
mfib        40     partitions as above, top's own 26        4,565 to 4,856    4.0 to 4.8 s
                   880 (6) and 881 (2)
=========== ====== ============================== ========= ================= ============

The measured lengths equal those of the floorplan check, [1170, 1171, 1171, 1171, 1170,
1171, 1171, 1171] for each partition and [880, 880, 880, 881, 880, 880, 880, 881] for the
top's own chains on ports [39:32]. They add up to 9,366 and 7,042 flops, which are the scan
flop counts of the two netlists. A whole run of both levels took 5.7 s and 0.7 GB, of which
1,171 x 2 + 64 = 2,406 shifts carried the random pattern::

  mfib_part: 8 chains, lengths [1170, 1171, 1171, 1171, 1170, 1171, 1171, 1171], equal to the flow's report
  mfib_part: pass in 1.5 s (log /var/cache/mfib-build/scan/mfib_part.log)
  mfib: pass in 4.0 s (log /var/cache/mfib-build/scan/mfib.log)
  SCAN SHIFT PASS

Failing inputs
--------------

``tests/cases/scan_fault.py`` wrote broken copies of the partition's netlist into
``build/scan/bad``. The faults sit on scan flop 1,000 in netlist order
(``s5_priority[61]``, chain 2) and, for the swap, scan flop 6,000
(``u_pivots.g_row[31].row_mask[33]``, chain 4). Every run failed, as it must.

============================ ===== ===================================================================
Fault                        Level What the run reported
============================ ===== ===================================================================
SI of one flop left open     part  chain 2 still unknown after the flush (shift 1,665)
inverter in one link         part  chain 2 of 1,171 flops returns zeros as 0, against the parity rule
SI of two flops swapped      part  chains 2 and 4 cross, measured at 853 and 1,488 flops against 1,171
                                   and 1,170 in the report, with 1,912 mismatches from shift 4,185
the same swap                top   the same on chains 2, 4, 10, 12, 18, 20, 26 and 28, 7,481 mismatches
SI of one flop tied to 0     part  chain 2 did not return the marker within 1,664 shifts
partition report given as    top   the bench passed, and the script failed on 8 lengths of chains 32
the top's                          to 39
============================ ===== ===================================================================

The swap shows why the pattern is random on every chain: the marker enters all chains at
once, so it cannot tell two crossed chains from two chains of new lengths. The tie to 0 was
made by hand, and the last row passed the partition's report for the top's own chains.

Model and limits
----------------

The cell models are the kit's RVT models, renamed for the LVT, SLVT and SRAM cells as the
reset X-check does. The simulation runs without the specify blocks, so the clock tree has no
delay, and a flop behind a clock gate gets its edge a few delta cycles after an ungated one.
Flop outputs are therefore given 20 ps in the copy of the models, which stands for a chain
whose hold is met. A run without that delay passed as well.

Not checked here:

* the timing of the shift paths, which the sign-off command's shift mode covers;
* capture (``scan_en`` low) and any test pattern other than the flush, the marker and the
  random shift;
* that ``test_mode`` holds the internal reset inactive, since ``rst_n`` is held high and a
  synchronous reset acts through the functional input, which shift does not select;
* the partition's floorplan check report dates from an earlier layout run (00:00) than the
  netlist, and its lengths still agree.
