Revision A closure
==================

This record covers the changes between the top's sign-off run of commit fa0c858 and the
revision A layouts that the whole sign-off runs of this round judged: the repeatable build,
the partition's hold buffers and outline, the scan paths in functional mode, the scan
enables in layout, the clock tree, the mutant survivors and the pictures. Flow figures come
from the layout flow's own timing with extracted wires, at 769.2 ps unless stated.

Repeatable build
----------------

The top's earlier run failed ``levels`` only because the partition's GDS had been written
again by an identical rebuild after the partition's own passing run. Three causes were
mended. The flow's GDS carries the creation and modification times of the library and of
each cell, so ``build/LEVEL/final.gds`` is now written again without them
(``scripts/gds_without_stamps.py``). Make judged stages by date, so a new checkout or a
changed hook reran every stage after it; each stage now depends on content stamps of its
inputs, its level's settings and constraints and, at the top, the partition's views, so a
stage that reruns and writes the same database stops there. The thread count is fixed at 8,
at which the tools repeat exactly. ``make signoff`` no longer forces a rebuild and judges the
partition ahead of the top on the same files.

A clean clone of commit ed262f3, built from an empty folder, gave the same files as the
working build, byte for byte (sha256, first 16 digits):

=========================================== ================ ================
File                                        working build    clean clone
=========================================== ================ ================
``2_1_floorplan.odb``                       337723e8be8487fe 337723e8be8487fe
``3_3_place_gp.odb``                        11668c49d7a01175 11668c49d7a01175
``6_final.odb``                             cad32a012aad9a1f cad32a012aad9a1f
``final.def``                               321cb272995bf4d8 321cb272995bf4d8
``final.gds``                               947c67d5fa22b569 947c67d5fa22b569
``views/mfib_part_SS.lib``                  362da4aa1de43d18 362da4aa1de43d18
``views/mfib_part.lef``                     e8a335df0a73e26d e8a335df0a73e26d
=========================================== ================ ================

The layouts that were signed off were built again by CI's own run (``.ci/run``, 23 steps
passed) on a clean clone of commit ff9e71a, and came out the same, byte for byte:

=========================================== ================ ================
File                                        working build    CI's build
=========================================== ================ ================
``mfib_part/final.gds``                     fc96f53aa382530a fc96f53aa382530a
``mfib_part/final.def``                     40d7290b9f7c2792 40d7290b9f7c2792
``mfib_part/views/mfib_part_SS.lib``        c00313056b471831 c00313056b471831
``mfib/final.gds``                          a62e8c06456ab007 a62e8c06456ab007
``mfib/final.def``                          7dee15d54393d391 7dee15d54393d391
``mfib_part_b/final.gds``                   8699c46cb67d2b14 8699c46cb67d2b14
``mfib_b/final.gds``                        f0a1c8c4fa0a748c f0a1c8c4fa0a748c
=========================================== ================ ================

Hold buffers and partition outline
----------------------------------

A hold margin of 30 ps padded every end that met hold by less. Sorted by what they join,
the 16,555 hold buffers of the earlier partition stood almost all between a scan flop's
output and the next flop's scan input::

  flop->SI 15209   logic->D 930   logic->SI 174   port->other 103   logic->other 42
  port->SI 39      flop->other 35  logic->port 21  logic->macro 2

Those paths are short, and they miss hold only where the capture clock arrives later than
the launch. Taken out of the clock-tree database and timed at FF, 667 scan inputs missed
hold at a margin of 0, and 8,495 had less than 30 ps. The margin was cut to 6 ps, which is what flat
timing reads worse inside a partition than the partition alone, and the routed repair,
which pads only ends that miss, takes the rest.

The outline was then re-derived. The flow's floorplan estimate counted a halo east of the
last macro column, which stands at the core's edge, and its growth allowance was 15%; the
routed partition grew 8% over the scan netlist. The height is now set in steps of two rows
(0.54 um) rather than 2.16 um, which the mirrored partitions still allow.

======================================= ================ ===================
Figure                                  fa0c858          85dc845
======================================= ================ ===================
outline                                 273.888 x 108.0  273.888 x 105.840
free core after macros and halos, um2   11,821           11,230
routed utilization                      64.9%            62.6%
hold buffers                            16,555           8,435
of them, scan output to scan input      15,209           6,488
partition instances (no fill or taps)   52,147           45,166
sign-off setup, func, SS                +3.8 ps          +7.1 ps
sign-off hold, worst                    +18.1 ps (FF)    +0.6 ps (shift, FF)
sign-off clock skew, registers          n/a              64.6 ps
======================================= ================ ===================

The partition's own skew stays over its 50 ps share. A skew bound of 40 ps on the tree
builder held its estimate at 21 ps, but the routed tree read 62 ps and the latest sink came
16 ps later, which cost insertion delay; the bound was dropped. The latest sinks are the
pivot rows, each behind its clock gate and spread along the pin edge.

Scan paths in functional mode
-----------------------------

The top's worst setup path (+12.0 ps) and the flat timing miss (-1.2 ps) ran from
``scan_in[2]`` to the first SI pin of a partition chain, in func mode, where ``scan_en`` is
held at 0. The kit's scan flop gives its SI checks a condition on SE, which case analysis
does not use, so the SI checks stay timed, and the partition's views carry them as setup
arcs on its ``scan_in`` pins. The functional constraints of both levels now set false paths
from the scan inputs, to the scan outputs and to every SI pin. Their proof is the
equivalence run of each level's final netlist against its RTL with ``scan_en`` held at 0,
in which no scan input reaches a register or output. The layout constraints keep the paths,
so that shift paths get hold repair. The sign-off ``exceptions`` and ``constrained`` checks
pass at both levels.

Flat timing of the final layouts (``make flat-timing``) now passes::

  func SS corner: setup WNS 3.3 ps, hold WNS 21.9 ps
  func FF corner: setup WNS 208.9 ps, hold WNS 6.4 ps
  shift SS corner: setup WNS 4370.3 ps, hold WNS 11.7 ps
  shift FF corner: setup WNS 4516.8 ps, hold WNS 2.5 ps

The worst func setup path lies inside a partition, into the entry compare's error register
(``s5_error``). Two faults
of the flat timing script were found on the way: it picked the port delays' reference
register before reading the parasitics, and it took the mean clock arrival over the
partitions' registers as well as the top's, while the specification counts port budgets from
a level's own registers. On one layout the first reading gave -28.1 ps of hold on the
request inputs at FF, the corrected one +6.4 ps.

Scan enables in layout
----------------------

The layout constraints left ``scan_en`` without a delay, so its 9,365 pins in each partition
and 7,042 at the top were untimed. An input delay made the timing-driven placer buffer the
enable before the scan stitching, which then refused the inverted branches. The enable net
is now left alone by the placer (don't touch) until the stitching builds its tree, and the
layout constraints give ``scan_en`` a quarter of the period, both early and late: half a
period failed the clock gates' SE pins, which the tree reaches 180 ps before the registers,
and a delay of 0 added about 2,300 hold buffers on the enable. At the top the tree from the south
edge to the partitions' ``scan_en`` pins takes some 310 ps, and the enable is checked over
one shift clock period, 13 periods of ``clk``, since it switches only in shift mode. The
reset's layout delay now counts from the clock edge rather than from a register's arrival,
which had eaten 650 ps of its one-period bound.

The flow gate passes at both levels with no pending row::

  mfib_part: 12 passed, 0 pending, 0 failed
  mfib: 12 passed, 0 pending, 0 failed

The flow's own timing and sign-off differ by a few picoseconds: at the partition the flow
reads +3.2 ps of setup at SS and sign-off +7.1 ps, at the top the flow reads +23.5 ps. The
ECO stage repairs by the flow's timing and is judged by sign-off.

Clock tree
----------

The earlier flat figures were 607.1 ps of insertion and 108.1 ps of skew at SS. With the new
partition the insertion rose over the 640 ps limit, and these layouts were tried:

======================================================== ==========================================
Layout                                                   Result at SS
======================================================== ==========================================
partition tree skew bound 40 ps, LVT top taps            insertion 651.0 ps, skew 66.6 ps
same, SLVT partition clock buffers                       10,702 hold buffers, 64.2% utilization
same, leaves at 45 ps of slew                            tree's latest sink 304 ps, by its estimate
no skew bound, leaf clusters of 16 sinks                 tree's latest sink 298 ps, by its estimate
no skew bound, leaf clusters of 30 um                    tree's latest sink 304 ps, by its estimate
no skew bound, SLVT top taps and group trees             insertion 641.8 ps, skew 77.8 ps
no skew bound, partition taps one trunk stage upstream   insertion 650.1 ps, skew 69.2 ps
no skew bound, BUFx16f partition taps                    insertion 640.5 ps, skew 78.6 ps
no skew bound, LVT top taps                              insertion 649.5 ps, skew 66.8 ps
no skew bound, SLVT top, partition gates sized ICGx4     insertion 638.8 ps, skew 91.9 ps
======================================================== ==========================================

The layout kept is the one with SLVT top taps and group trees: 641.8 ps, 1.8 ps over the limit, at a pivot row of
``u_part1``. The trunk reaches the eastern partitions' pins at 326 ps (360 ps budgeted) and
the partition's own latency is 272 ps on average and 316 ps at its latest sink (250 ps
budgeted). The miss is listed as ``clock_tree`` in ``signoff/pending``. The last row, with
the partition's clock gates sized up from the RTL wrapper's ICGx1 before the tree is built,
meets the limit and passes flat timing; it came after the whole sign-off runs of this round
had started on the kept layout, and it is the next change to the flow.

Mutant survivors
----------------

``rtn_rd_valid`` is gone from the partition, since the top left it open (commit 4b1a940).
The two other survivors, the bucket macros' chip enables and the data register's capture
enable stuck at 1, show at no port, and the sign-off bench may not look inside the design.
The interface specification now says when each macro is enabled and when the register
loads, and an own bench (``make enable-check``) checks both cycle by cycle on the RTL; it
fails on a mutated copy of each survivor. At the partition the sign-off draw catches 28 of
30 and 19 of 20 control mutants; at the top 30 of 30 and 19 of 20.

Pictures
--------

``runs/mfib_part_units.png`` and ``runs/mfib_units.png`` draw the cells by unit, the macros
outlined and the grid left out; ``runs/*_congestion.png`` draw the global route's wires over
free tracks. The partition's global route leaves 8,860 of 88,800 gcells over capacity, most
of them over the bucket macros on M6, the only horizontal layer there, and in the west
channel; the detailed router finished with no violation. The top has 9 gcells over.

Not done
--------

The top's whole sign-off run and the revision B figures are in their own records. The GDS
of the earlier runs was not compared with that of these runs.
