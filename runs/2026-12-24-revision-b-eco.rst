Revision B timing ECO
=====================

Revision B takes the routed revision A layouts of commit 85dc845 from 769.2 ps to 740.7 ps
by timing ECO rounds (``make eco-part``, ``make eco-top``; ``eco/round.tcl`` and
``tools/eco_repair.tcl``). Each round works on a copy of the previous round's database, with
the frozen layout as its reference: Vt swaps and sizing first, buffering only where they
fall short, hold padding only where hold misses by less than 2 ps, no frozen cell moved,
every clock net and every cell on one held. Each round is proved equivalent to the frozen
netlist by the equivalence checker, and the change count (``scripts/eco_changes.py``) and
the SLVT share are checked after it. Fill, decap and tap cells hold no logic and are left
out of the count.

Starting point
--------------

The routed revision A partition, timed at 740.7 ps with the port delays at their shares
(the revision B configuration pointed at the revision A files,
``build/signoff/part_a740``), missed setup at SS::

  fail setup/func/SS: -0.021474 ns (at least 0), u_pivots.match[17]$_DFF_P_/QN to
       u_buckets.g_macro[0].u_ram.u_macro/addr_in[1]; 42 of 12090 endpoints miss, by 0.333 ns in all

The flow's own timing of the same layout read 68 failing endpoints, -25.3 ps and -670.7 ps,
with 675 cells on the failing paths, against 1,354 changes allowed (3% of 45,166). Hold at
FF was +0.6 ps. The top, timed the same way with the revision B partition views, missed only
the partition views' minimum period (-1.9 ps, next section); its own paths met 740.7 ps, and
the flow read +7.9 ps.

Partition
---------

The paths that fail run from the pivot match registers through the 64-to-1 priority encoder
to the bucket macros' address pins, which carry hold buffers for the macros' 50 ps of hold,
and from the macros' read data into the bucket data register. A first pair of rounds closed
the flow's timing to -1.7 ps and sign-off's to +0.8 ps, but the partition's slow view then
gave a minimum period of 742.6 ps, which the top's run failed on every partition clock pin.
The repair had stopped at its own price of area for period; at 20 times that price the rounds
went on:

===== ==================== ================ ======= ======= ============ ==========
Round WNS / TNS before, ps WNS / TNS after  Resized Swapped Changed      Equivalent
===== ==================== ================ ======= ======= ============ ==========
1     -25.3 / -734.5       -4.3 / -14.4     113     58      171 (0.38%)  yes
2     -4.3 / -14.4         -2.9 / -2.9      122     69      191 (0.42%)  yes
3     -2.9 / -2.9          -3.1 / -3.1      126     70      196 (0.43%)  yes
===== ==================== ================ ======= ======= ============ ==========

Setup is at SS, in the round's own timing.

The counts are totals against the frozen layout. No cell was added, removed or moved. Once
the rounds' last database was filled and extracted again, the flow read +3.0 ps of setup at
SS and +3.0 ps of hold at FF, and the slow view's minimum period is 735.9 ps. The SLVT share
went from 13.1% to 14.2% of cells.

Top
---

The top needed no change: the round found its setup met at 740.7 ps (+15.3 ps with the
revision B partition views) and hold met at FF (+2.5 ps). Its revision B is the revision A
layout with the revision B partition's views and GDS.

Sign-off
--------

The partition's whole run (``build/signoff/mfib_part_b``, 4 jobs) gave SIGNOFF PASS with
its [frozen] table holding logic, ports, pins, pin order, outline, clock tree and placement
unchanged::

  PASS  frozen       7 of 7 items passed
  PASS  slack        36 of 36 items passed
  SIGNOFF PASS mfib_part_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +1.0 ps at SS, hold +0.6 ps (shift, FF), IR drop 0.81%. Its first whole run failed
power and IR, since the workload ran ``clk`` at the revision A period; the configuration now
passes the bench 740.7 ps.

The top's whole run (``build/signoff/mfib_b``) gave SIGNOFF OPEN, with IR open under its
``tool:`` row as at revision A (4.12%), setup +32.2 ps at SS and hold +2.9 ps. Its first run
failed LVS on 33,568 cells::

  fail gds/cells: 33568 cells differ between the GDS and the database: FILLER_175_10693
       (DECAPx10_ASAP7_75t_SL) is not at its place in the GDS

The ECO's finishing run replaced the platform's list of LEFs and so lost the SLVT cells'
LEF, and the GDS merge put every flipped SLVT cell one row (0.27 um) off. With that LEF named
again the top's GDS places its cells exactly as revision A's, and LVS passes.

Flat timing at 740.7 ps passes in both modes at SS and FF (setup +4.9 ps, hold +2.5 ps);
flat insertion is 640.1 ps at SS, 0.1 ps over the limit (``clock_tree_b``); the scan shift
and the X-check of the ECO netlists pass (``make own-checks-b``).
