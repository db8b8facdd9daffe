Compact top outline
===================

Release 1.1's top is 715.8 x 358.6 um (256,666 um\ :sup:`2`). East of the partitions its
four result macros stand upright in one row (137 um of width), and the 2:1 outline then
makes the spine 144.7 um high where its wires need about 35 um. The top's own cells fill
about 4% of its free area. This record tries outlines of at most 200,000 um\ :sup:`2` at 2:1
within 0.1, with the partitions as released (the same files, checked by checksum below) and
the same top netlist. The goal stands in the top's sign-off configurations of both
revisions beside the locked one. Three outlines were laid out; none reaches the goal, so
release 1.1's outline stays the default of ``make``, and the goal is open in
``signoff/pending``.

The arrangements are options of the floorplan script (``make TOP_MEMORIES=row``, the
default, ``column`` or ``spine``). The layouts below were made from commit 7e51b5e (the
spine's from its parent commits, whose scripts lay it out the same way) on this machine, with
the layout program at 8 threads.

Arithmetic of the outline
-------------------------

The two partition columns and their channel are 559.8 um wide and the two partition rows
211.7 um high. A ``fakeram7_2048x39`` is 20.33 x 166.6 um with its 92 signal pins on one
long edge, on M4.

- Upright macros in one row need about 123 um of width beside the partitions, so the die is
  at least 700 um wide and, at 2.1:1, at least 333 um high: 233,000 um\ :sup:`2` and more.
- Upright macros in two rows need 337.2 um of core height. At 1.9:1 the die is then at least
  648.7 um wide: about 221,300 um\ :sup:`2` at the least.
- Rotated macros (166.6 um long east-west) fit in the spine, two pairs side by side, and the
  die can be 592.3 x 298.1 um (176,544 um\ :sup:`2`).

Only rotated macros can meet the goal.

Attempt 1: rotated macros in the spine
--------------------------------------

``make TOP_MEMORIES=spine``: each bank's pair lies in the spine's eastern half, one macro
below and one above a channel of 6.75 um on the spine's middle line, pin edges facing the
channel; bank 1 ends a halo west of the east partitions' edge (x = 573.8 um), bank 0 two halos
west of bank 1 (from x = 236.6 um). The west and east strips keep 15.1 um. The clock trunk
runs along the channel's middle line (8 buffers over 578 um). The floorplan was reviewed
before layout (rows R15 to R24 of the design review); the review moved the lower macros from
R270 to MYR90, so that both macros of a pair put ``rd_out`` at the east end.

Placement was good: the layout flow's placed timing read +59.9 ps at 769.2 ps and +36.9 ps
at 740.7 ps, against -5.9 and -20.2 ps for release 1.1's outline, since the merge lies next
to the macros that its winner addresses. Global routing then stopped at pin access::

  [ERROR DRT-0073] No access point for u_result.g_pair\[0\].u_half0.u_macro/rd_out[0]
  (fakeram7_2048x39). 368 pins have none (fakeram7_2048x39/addr_in[0] FE: 2, ... W: 2, ...)

The first run had the pin centres on M5 tracks only. The macros were then placed so that
every pin centre lies on an M4 track as well (y = 123.454 and 154.560 um); the message stayed
the same for all 368 pins.

Attempt 2: the same layout through OpenROAD's router
-----------------------------------------------------

OpenROAD's own detailed router stood in for the step at which the layout program's router
failed: its pin access, run on the placed and clock-tree database of attempt 1 written as DEF,
stopped the same way (``DRT-0073`` on ``rd_out[0]`` of both macro orientations).

The cause is in the kit. Each signal pin is a 0.024 um M4 square at the macro's edge, and the
macro's M4 obstruction covers its whole area. Upright, a pin is reached by an M4 wire that
leaves the edge in M4's own direction. Rotated, the edge runs east-west, so an M4 wire or the
M4 pad of a V4 via (0.046 um along M4's direction, the kit's only V4 via, and the router uses
only the library's vias) runs along the edge into the obstruction. A macro view with room for
a via beside each pin would have to come from the memory's own abstract; the project does not
alter the kit's view.

Attempt 3: upright macros in one column
---------------------------------------

``make TOP_MEMORIES=column``: the two facing pairs stand one above the other east of the
partitions, flush with the core's south and north edges, 5.86 um apart, with the response
rows east of them. The northern pair is mirrored about the x axis so that its clock and
address pins lie near the middle, next to the trunk: with both pairs in one orientation the
flat insertion at SS reached 656.8 ps at the northern pair's clock pins, over the 640 ps
limit. The die is 656.2 x 341.3 um (223,951 um\ :sup:`2`, 1.92:1) and the spine 127.4 um
high. This is the best compact outline that routes; it misses the goal by 12%.

The result logic reaches the spine only through the gap between the two pairs, 1.9 um of
rows between the halos, so its cells crowd into the gap's mouth, and that is where the global
route is full (``mfib_column_units.png`` and ``mfib_column_congestion.png``, drawn by ``make
pictures TOP_MEMORIES=column`` from this layout). Widening the gap adds its height to the die,
whose height the two macros already set.

Before and after
----------------

Release 1.1 is the top of commit c1cb163 rebuilt here from this commit's default
(``final.def`` 2cb0ae83d6f8ad91 and ``final.gds`` 70da6bc46bc0dc83, sha256, as in the release
run); its sign-off figures are those of the release run. The column outline's figures come
from its layout (``scripts/layout_figures.py``, the route log, ``make clock-report`` and
``make flat-timing``) and from ``make signoff TOP_MEMORIES=column`` of a clone of commit
94e4ac2 into an empty build folder. That run made the same layouts: the partition's files are
release 1.1's (``mfib_part/final.gds`` fc96f53aa382530a, ``mfib_part/final.def``
40d7290b9f7c2792), and the column top's are ``mfib/final.def`` 57185bb54d35d559 and
``mfib/final.gds`` 7c2184c3462c8c34. The partition's sign-off run passed, and the top's whole
run at revision A gave::

  OPEN  goals        3 of 4 items passed
          fail die_area_um2: 2.2395e+05 (at most 2e+05) [open: ...]
  FAIL  record       16 of 20 items passed
          fail core_area_um2: 2.218e+05, recorded as 2.5435e+05 (within 5.09e+03)
          fail die_area_um2: 2.2395e+05, recorded as 2.5667e+05 (within 5.13e+03)
          fail setup_slack_ns: 0.085357, recorded as 0.04467 (within 0.0154)
          fail wire_length_um: 5.1191e+05, recorded as 5.5175e+05 (within 1.1e+04)
  SIGNOFF FAIL mfib (not signed off): 27 passed; failed: record; open: goals

Every check of the design passed, DRC, LVS, slack, IR and mutants among them. The record check
compares the run's figures with release 1.1's in ``runs/signoff.csv``, and the four that fail
differ because the outline does; a release of this outline would record them anew. The goal is
the one open item. The own checks on the same layouts all passed (X-check, macro activity,
scan shift, clock tree, flat timing, SLVT share, floorplan and the top's IR drop).

========================================= ================== ================== ==================
Figure                                    release 1.1 (row)  column             spine
========================================= ================== ================== ==================
die                                       715.8 x 358.6 um   656.2 x 341.3 um   592.3 x 298.1 um
die area                                  256,666 um2        223,951 um2        176,544 um2
placed cells, top's own                   32,477             31,688             not routed
  logic                                   18,041             18,219
  clock tree                              513                532
  repair buffers                          11,321             10,446
  hold buffers                            2,602              2,491
signal wire length                        551,754 um         511,914 um
global route overflow, first / after      13 / 145           6 / 2              stopped at pin
repair                                                                          access
placed setup WNS, 769.2 / 740.7 ps        -5.9 / -20.2 ps    -10.8 / -25.0 ps   +59.9 / +36.9 ps
flow setup WNS at SS, 769.2 / 740.7 ps    +35.7 / +15.6 ps   +15.8 / +0.1 ps
flow hold WNS at FF                       +3.4 ps            +2.2 ps
flat insertion at SS                      634.7 ps           638.5 ps
flat skew at SS (FF)                      78.3 ps            84.4 ps (89.0 ps)
flat timing, func SS setup / worst hold   +3.3 / +3.2 ps     +3.3 / +2.2 ps
sign-off setup, func SS (A)               +44.7 ps           +85.4 ps
sign-off hold, worst (A)                  +3.3 ps            +2.1 ps (shift FF)
sign-off IR drop, VDD / VSS (A)           0.75% / 0.75%      0.75% / 0.75%
top's IR drop, own check, worst (A)       0.614%             0.857% (VSS)
sign-off skew, the top's registers (A)    57.1 ps            44.2 ps
power, workload (A)                       418.5 mW           418.1 mW
sign-off setup, func SS (B)               +16.1 ps           +56.8 ps
sign-off hold, worst (B)                  +3.3 ps            +2.1 ps (shift FF)
sign-off IR drop, VDD / VSS (B)           0.77% / 0.77%      0.77% / 0.77%
top's IR drop, own check, worst (B)       0.638%             0.891% (VSS)
flat insertion / skew at SS (B)           633.0 / 76.1 ps    638.5 / 83.9 ps
flat timing, func SS setup / hold (B)     +4.9 / +3.0 ps     +4.9 / +2.2 ps
power, workload (B)                       428.2 mW           427.8 mW
========================================= ================== ================== ==================

The column outline is smaller by 13%, has 7% less wire and fewer repair buffers, and its
sign-off setup slack at revision A is 40 ps larger. Its latest clock pin (a result macro's,
638.5 ps) lies 3.8 ps later than release 1.1's and its flat skew is 6 ps larger, since the
east region lies farther from the clock's corner. Its hold slack is 1.2 ps smaller, and the
top's own IR drop rises from 0.614% to 0.857%, worst at the result macros' clock buffer
(``memory_clock_buffer_1``) at (614.7, 166.1) um in the gap between the two pairs, where the
result logic crowds. Revision B shows the same: setup +56.8 against +16.1 ps, hold +2.1
against +3.3 ps and the top's own IR drop 0.891% against 0.638%. Every target but the die
area is met at both revisions, but it is not at least as good as release 1.1 on every one,
and it misses the goal, so it did not replace release 1.1.

The worst setup paths at revision A (func, SS) were compared in the sign-off command's
``setup.rpt``. Release 1.1's came from ``signoff run --only parasitics,slack`` on its top
rebuilt from commit 3c1e000 (the same ``final.def`` and ``final.gds`` by checksum), which read
the release run's +44.7 ps and +3.3 ps again. Its worst path is the merge's priority compare
into the winner's ID register (``u_merge.high_prio_q[1]`` to ``u_merge.id_q[6]``, +44.7 ps),
launched on the spine's clock branch and captured on the east branch, with 656 ps of logic,
repair and load buffers between registers placed 287 um apart (Manhattan). In the column
outline the two registers stand 162 um apart, and the path is not among those that the report
lists, which run from +85.4 to +95.9 ps. The column's worst is the overflow table's entry
register to its error register (``u_overflow.g_entry[0].body_q[81]`` to
``u_overflow.error_q[2]``, +85.4 ps), where release 1.1's worst overflow path, from
``u_overflow.g_entry[10].body_q[121]`` to the same register, reads +78.4 ps; next comes a
partition's winner into the merge's payload register (+88.2 ps).

Revision B of the column outline
--------------------------------

The ECO rounds of revision B (``make eco-part eco-top TOP_MEMORIES=column``, in the same
``make signoff`` run) changed none of the top's instances, and the flow read setup +0.6 ps at
740.7 ps and hold +2.2 ps. The partition's revision B files are release 1.1's
(``mfib_part_b/final.gds`` 8699c46cb67d2b14), and its whole sign-off run passed; the column
top's revision B GDS is 86863171e2691ed2. The top's whole run at revision B
(``signoff run -j 4 signoff/mfib_b.toml`` in the same clone and build folder, after the
``make signoff`` run, 8,387 s) gave::

  PASS  frozen       7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  OPEN  goals        4 of 5 items passed
          fail die_area_um2: 2.2395e+05 (at most 2e+05) [open: ...]
  FAIL  record       16 of 20 items passed
          fail core_area_um2: 2.218e+05, recorded as 2.5435e+05 (within 5.09e+03)
          fail die_area_um2: 2.2395e+05, recorded as 2.5667e+05 (within 5.13e+03)
          fail setup_slack_ns: 0.056827, recorded as 0.01614 (within 0.0148)
          fail wire_length_um: 5.1191e+05, recorded as 5.5175e+05 (within 1.1e+04)
  figures: ... power_mw=427.81 period_ns=0.7407 setup_slack_ns=0.056827 hold_slack_ns=0.002076
  SIGNOFF FAIL mfib_b (not signed off): 28 passed; failed: record; open: goals

As at revision A, every check of the design passed (LVS, the bench on the netlist, mutants
at 100% and 95% for control among them), the record check failed on the four figures that the
outline changes against release 1.1's, and the die-area goal is the one open item. The lock
check was not applicable, since the clone has no lock folder beside it. ``make own-checks-b
TOP_MEMORIES=column`` passed on the same layouts.

What was not run
----------------

The spine outline has no routed figures and no sign-off run. Hold paths and revision B's
worst setup paths were not compared between the outlines.
