Derated macro checks
====================

The bucket and result macros have only a typical timing view, and the constraints gave them
10% instead of 5% with ``set_timing_derate -cell_delay``. That derates their clock-to-output
arcs only. The setup and hold checks at ``addr_in``, ``wd_in``, ``ce_in`` and ``we_in`` stayed
at the view's 50 ps at SS and at FF, in layout, in the ECO rounds and in sign-off. Commit
fce0936 adds ``set_timing_derate -cell_check -early 1.10`` and ``-late 1.10`` on both macro
types in every mode of both levels. The timer scales a hold check by the early factor, so a
factor above 1 is the stricter one on both sides. The constraints change the synthesized
netlists a little (28,281 to 28,276 partition cells, 17,860 to 17,827 at the top), so
both levels were laid out anew, revision A as a new run and revision B by the ECO rounds on it.

The derated checks, in the layout flow's timing of the final databases with the sign-off
constraints (worst macro input of each level)::

  partition A, SS   u_buckets.g_macro[0].u_ram.u_macro/wd_in[145]   -55.0  library setup time   +15.0 ps
  partition A, FF   u_buckets.g_macro[5].u_ram.u_macro/wd_in[170]    55.0  library hold time     +8.8 ps
  partition B, SS   u_buckets.g_macro[0].u_ram.u_macro/wd_in[145]   -55.0  library setup time    +7.0 ps
  top A, SS         u_result.g_pair[0].u_half1.u_macro/addr_in[8]   -55.0  library setup time  +162.6 ps
  top A, FF         u_result.g_pair[0].u_half0.u_macro/addr_in[7]    55.0  library hold time    +16.5 ps
  top B, SS         u_result.g_pair[0].u_half1.u_macro/addr_in[8]   -55.0  library setup time  +134.1 ps

No sign-off worst path ends at a macro pin after the runs below. The partition's worst setup
paths run from ``s4_slot[0]`` to the bucket data registers (``s5_read_data``), and its worst
hold is a scan input in shift mode at FF. The top's worst setup path runs from the overflow
entry ``u_overflow.g_entry[6].body_q[81]`` to ``u_overflow.error_q[2]`` (+56.4 ps at
revision A), and its worst hold is a scan path in shift mode at FF.

Revision A
----------

The top's layout timing at 769.2 ps first read -40.9 ps (TNS -138.7 ps) on six paths from
``scan_in`` ports to the chains of the two northern partitions: 45% of the period outside, the
partition's 35% inside and 184 ps of repeaters from the south edge::

  u_part1/scan_in[1] (mfib_part)       1083.3 1124.2  -40.9 (VIOLATED)
  u_part0/scan_in[1] (mfib_part)       1068.6 1107.6  -38.9 (VIOLATED)

The scan inputs switch only in shift mode, which sign-off times at 10 ns, so the layout
constraints now check their setup over the same 13 periods of ``clk`` as ``scan_en``
(commit 7ec1523). The top's layout then met 769.2 ps with +27.4 ps.

The partition's first sign-off run failed one check::

  fail slew/func/SS: 6 pins over; worst _44253_/C 0.3734 ns (at most 0.32), _37155_/A 0.3634 ns

The repair after routing left slew and load alone at both levels. The partition now repairs
them there (commits 70ce515 and 3c2d948): nine violations were found and mended, and the
layout's own timing stayed at +4.5 ps of setup and +2.7 ps of hold. The second run passed.

The top's first whole run of the new layout failed one item::

  fail port_skew/func/SS/clk: 0.047879 ns (at most 0.038462), u_request.request_valid_q$_SDFF_PP0_/CLK
       at 0.6006, mean 0.5527; 5 of 384 port registers over

The five are the request valid and opcode registers, behind a BUFx4 of the west strip's tree,
whose tap was balanced within 10 ps of the mean. The clock tree step now gives the next size up
to the clock buffers that lead to a bus port register later than the mean by over 2% of the
period (commit 5be9a79). Seven buffers were resized, and the port skew at SS is 36.2 ps. The
floorplan check also failed on the partition, on a chain that ends at the input register
``in_data[154]``, which it took for a synchronizer's first stage; it now asks that such a flop
take an asynchronous input (commit 20f82a1).

Revision B
----------

The ECO rounds as they stood stopped at -6.0 ps of setup at SS in their own timing, with 94
cells changed, on two ``rtn_rd_data`` outputs::

  rtn_rd_data[56] (output)              470.0  476.1   -6.0 (VIOLATED)
  rtn_rd_data[95] (output)              470.0  471.0   -1.0 (VIOLATED)

The register of ``rtn_rd_data[56]`` stands 85 um west and 35 um south of its pin and is
clocked 76 ps after the mean, and the cells after it (INVx3, INVx8, BUFx12f, INVx8, all SLVT)
were already as strong as cells get. Two fixes were tried:

1. Port registers next to their pins at revision A (a hook after global placement moved the
   185 output registers of the partition and the inverters after them to their pins). The
   partition then missed 769.2 ps by 5.7 ps on the ``cmd_data`` input registers, which carried
   up to eight hold buffers, and after the ECO rounds revision B missed by 30.5 ps on the
   bucket read data. The change was dropped.
2. The ECO rounds change the register itself (commits 3c2d948 and 161cc18). For each register
   that starts a path under the setup margin, a round tries the SLVT flop of the same size,
   whose layout and pins are those of the LVT one, and, where six sites to its right are free
   once the fill is out, the size 4 flop, whose clock net is then routed again. A choice is
   kept only if it gains setup and leaves hold from the register at or above the hold margin.
   The register keeps its place, and the tree's buffers and gates are held as before. First
   taken for port paths alone, it brought the rounds to +4.9 ps, and on the partition laid out
   again with slew repair to +0.1 ps, on two paths from ``s4_slot[0]``, an SDFHx1 that drives
   the slot select (104.8 ps from clock to output); taken for every late path, to +5.9 ps.

======================================= ============================ ============================
Partition, revision B, ECO              commit c1cb163 (release 1.1) this run
======================================= ============================ ============================
rounds' setup at SS, last round         -3.1 ps (+3.0 ps filled)     +5.9 ps
instances changed                       196 (0.43%)                  73 (0.17%): 30 resized, 43 Vt
registers changed                       0                            24: 20 SDFHx1 and 1 SDFHx2 to
                                                                     SLVT, 3 SDFHx1 to SDFHx4 SLVT
SLVT share                              14.2%                        15.3%
======================================= ============================ ============================

The top's rounds changed no instance, as before.

Sign-off
--------

Each level had one whole run (``signoff run --record``) on this build, the partition of
revision A at the state of commit 3c2d948, its revision B at 161cc18 and both tops at 5be9a79,
with 4 jobs and the revision B top with 8::

  SIGNOFF PASS mfib_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN mfib: 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mfib_part_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN mfib_b: 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The tops' one open item is the compact top's die-area goal (``fail die_area_um2: 2.5667e+05
(at most 2e+05)``), listed in ``signoff/pending`` since the record *Compact top outline*.

=================================== ============ ============ ============ ============
Figure (before: release 1.1)        A mfib_part  A mfib       B mfib_part  B mfib
=================================== ============ ============ ============ ============
setup slack, func, SS, before       +7.1 ps      +44.7 ps     +1.0 ps      +16.1 ps
setup slack, func, SS, now          +11.1 ps     +56.4 ps     +3.2 ps      +27.9 ps
hold slack, worst, before           +0.6 ps      +3.3 ps      +0.6 ps      +3.3 ps
hold slack, worst, now              +4.4 ps      +2.6 ps      +4.4 ps      +2.6 ps
clock skew at the level's registers 58.5 ps      49.4 ps      58.6 ps      49.4 ps
port registers from the mean, SS    34.8 ps      36.2 ps      35.0 ps      36.2 ps
static IR drop, sign-off            0.70%        0.76%        0.73%        0.77%
power, workload                     95.1 mW      418.9 mW     97.2 mW      428.6 mW
placed cells                        43,151       33,535       43,151       33,535
wire length                         689,426 um   547,987 um   689,444 um   547,987 um
global-route congestion total       9,216        7            9,216        7
=================================== ============ ============ ============ ============

Release 1.1's partition had 710,138 um of wire, 45,156 placed cells and a global-route total
of 2,449; its top 551,754 um, 32,477 cells and 145. The partition now has 5,990 hold buffers
(8,435 at release 1.1) and a routed utilization of 60.7% (62.6%).

The own checks pass at both revisions::

  PASS clock tree: SS corner    insertion 615.3 ps, skew 83.5 ps   (B: 615.3 ps, 83.4 ps)
  PASS flat timing              func SS setup +6.2 ps, worst hold +2.5 ps (shift FF)
                                (B: func SS setup +5.9 ps, worst hold +2.5 ps, shift FF)
  PASS IR drop: 0.599% within the 1.0% limit                      (B: 0.623%)
  SLVT 15.2% / 10.5% (A), 15.3% / 10.5% (B); ECO 73 of 43,161 and 0 of 33,543 instances
  XCHECK PASS (RTL and netlists), ENABLE CHECK PASS, SCAN SHIFT PASS, floorplan 31 and 45 passed

Flat timing in these runs read the bucket macros without their derates; with them (record
*Flat timing with the bucket macros derated*) the figures above are unchanged.

At release 1.1 flat insertion was 634.7 ps and flat skew 78.3 ps (B 633.0 and 76.1 ps).

Not checked
-----------

The figures above come from one sign-off run of each level on one build, not from one
``make signoff`` of a clean checkout. A clean clone of commit 5be9a79, built with ``make
layout-part layout-top eco-part eco-top``, gave the eight final DEF and GDS files of both
levels and revisions with the same checksums as the build that was judged, and CI passed on
it (23 steps). The top's bus port registers stand 36.2 ps from the mean clock arrival at
revision B, against the 37.0 ps that its period allows: the clock tree step balances the west
strip's tap within 10 ps of the mean on its placement estimate, and the routed tree brings the
strip's registers later than that.
The derated checks at the macro pins above are read by the layout flow's timer, not by the
sign-off command, whose reports list the five worst paths of each kind.
