Crossbill-MFIB integration notes
================================

Crossbill-MFIB (``mfib``) is delivered as a hard block of 715.824 x 358.560 um, one for each
ingress pipeline. Its west edge abuts the parser and its east edge faces the replication
engine across a channel. Revision A runs at 1.30 GHz (769.23 ps) in the first stepping and
revision B at 1.35 GHz (740.7 ps) in the second. Both have the same outline, pins, latency
and function, which *Crossbill-MFIB interface* specifies. The block contains four copies of
the hardened search partition ``mfib_part``, which is delivered with views of its own,
since the top's netlist and abstracts refer to it.

Hand-off views
--------------

``make handoff`` writes the views of both revisions and both levels into
``build/handoff/REV/LEVEL``, where ``REV`` is ``a`` or ``b`` and ``LEVEL`` is ``mfib`` or
``mfib_part``. It reads the final layouts and the partition's views that the layout and ECO
rules have built, and builds none of them. A missing input stops it with an error. The whole
target takes under two minutes, and it lists every file with its size at the end. The
figures in these notes come from the views and layouts that commit 5be9a79 builds
(release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - File
     - Contents
     - Made from
   * - ``LEVEL.gds``
     - layout; the top holds the partition's layout of the same revision, merged
     - the layout's final GDS, copied
   * - ``LEVEL.lef``
     - abstract: outline, signal pins, supply straps, obstructions
     - top: the final database, by ``write_abstract_lef -bloat_occupied_layers``;
       partition: the flow's own view
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - top: the final database, one session a corner (see below); partition: the flow's own
       views
   * - ``LEVEL.v``
     - final netlist, with the partitions and macros as cells
     - the flow's ``6_final.v``, copied
   * - ``LEVEL.spef``
     - parasitics of the level's own nets, for every corner
     - the flow's final extraction, copied
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, the files to read
     - written by the target: the revision's period (functional mode), then the committed
       file
   * - ``constraints/LEVEL_func.sdc``, ``constraints/LEVEL_shift.sdc``
     - the committed constraints, unchanged
     - ``constraints/``, copied
   * - ``LEVEL_pins.txt``
     - pin order
     - ``scripts/pin_order.py``, from the final DEF
   * - ``abstracts/mfib_part.lef``, ``abstracts/mfib_part_CORNER.lib`` (top only)
     - timing abstracts of the partitions
     - the partition's LEF and Liberty views of the same revision, copied

The GDS holds the 44 SRAM macros (``fakeram7_64x256`` and ``fakeram7_2048x39``) as empty
cells, because the kit gives them no layout. Their timing comes from a typical-only view
with a 10% derate on its delays and on its setup and hold checks, so figures that rest on it
are estimates.

Revisions
~~~~~~~~~

Revision B is revision A after timing ECO rounds on its routed databases. The ECO changed
no instance of the top, so several of the top's views are the same file in both revisions.

=============================================== ==========================================
View                                            Revision B against revision A
=============================================== ==========================================
top LEF, netlist and SPEF                       the same bytes
pin order of both levels, partition LEF         the same bytes
top GDS                                         differs in the merged partition
top Liberty                                     written at 740.7 ps over the partition's
                                                revision B views
partition GDS, netlist, SPEF and Liberty        differ by the ECO's cells; Liberty written
                                                at 740.7 ps
=============================================== ==========================================

The first stepping uses the revision A views and the second the revision B views.

Liberty views
~~~~~~~~~~~~~

The top's views are written as the flow writes the partition's, in one session a corner
(``flow/handoff_views.tcl``). A session reads the corner's cell libraries, the
result macro's view and the partition's view of the same revision and corner, the final
database, and the layout constraints ``constraints/mfib_flow.sdc`` at the revision's
period. ``set_driving_cell`` does nothing while the constraints are read, so the views hold
no port driver. The session extracts the routed wires with the kit's rules, propagates the
clock with no source latency and writes the view with ``write_timing_model``. The layout
constraints time the scan ports and ``scan_en`` at ``clk``, so these pins carry arcs too.
The views hold timing only, no power.

Each corner has a session of its own because, with several corners loaded,
``write_timing_model`` gives the fast view the slow corner's delays, and the chip would then
read hold at the partition's ports too well. In the hand-off views of revision A, the first
entry of the first clock-to-output table (rising) reads 344, 247 and 191 ps at SS, TT and FF
for the partition's ``rtn_err``, and 726.2, 554.3 and 461.3 ps for the top's ``rsp_valid``,
clock tree included. The top's worst hold slack is +2.6 ps in its sign-off run, which reads
the partition through these views, and +2.5 ps in flat timing, which reads the partition's own
netlist and parasitics.

Every view has the arcs of the table below, which the timer reads back from the written file
and compares with the ports of the layout (``flow/handoff_check.tcl``).

================================== ============================================ ====== =========
Pins                               Arcs from ``clk``                            mfib   mfib_part
================================== ============================================ ====== =========
``clk``                            width, period, min and max clock tree path   1      1
inputs other than those below      setup and hold                               235    185
``rst_n`` of the top               setup only, since the reset has no hold      1
                                   check
``scan_clk``                       none, since the layout constraints hold it   1
                                   at 0
outputs other than those below     clock-to-output                              231    193
``rsp_data[191:190]``              none, since tie cells drive them low         2
================================== ============================================ ====== =========

``test_mode`` is among the top's timed inputs, because it selects the clock mux. Its checks
are the mux's clock gating checks, which a static pin meets.

Each view was also timed in a netlist of one instance of it and compared with the layout it
came from. Both were timed with ``clk`` at the pin and propagated, 5% OCV, 10 fF on every
output and no clock uncertainty. The bus ports got their budgets (``req_`` 45% in,
``rsp_`` 50% out, ``cmd_`` and ``rtn_`` 65%) counted from the mean clock arrival at the
level's registers in the layout, and hold was timed with no delay outside. That mean is
528.2 ps at SS, 416.2 ps at TT and 356.8 ps at FF for the top in both revisions, and 242.3
ps at SS for the partition in both revisions. The worst slacks at SS, in ps, were these:

============ ======== ================= ================= ================= ================= ==========
Level        Revision Inputs, setup     Inputs, hold      Outputs, setup    Outputs, hold     Largest
                      (layout / view)   (layout / view)   (layout / view)   (layout / view)   difference
============ ======== ================= ================= ================= ================= ==========
mfib         A        168.05 / 168.05   78.15 / 78.15     68.78 / 67.72     113.56 / 113.39   1.06
mfib         B        152.36 / 152.36   78.15 / 78.15     54.51 / 53.45     113.56 / 113.39   1.06
mfib_part    A        79.79 / 79.79     34.63 / 34.63     44.92 / 45.01     65.64 / 65.35     0.29
mfib_part    B        69.80 / 69.80     34.63 / 34.63     48.22 / 48.24     65.64 / 65.35     0.29
============ ======== ================= ================= ================= ================= ==========

At TT and FF the largest difference is 0.70 ps for the top and 0.28 ps for the partition.
``make handoff`` repeats this comparison for every view and fails on a difference over 2 ps.

The views' setup and hold checks already contain the OCV derate, but their clock-to-output
arcs do not. The chip must therefore time the block with 5% OCV on cell delays, as the
block's own constraints do. Without it, the top's outputs of revision B read 39.6 ps too
optimistic for setup at SS (115.44 ps against 75.87 ps), on the layouts of commit e9a9c47,
whose clock port buffer was larger.

Parasitics
~~~~~~~~~~

The kit's extraction rules (``rcx_patterns.rules``) hold one RC model. The extractor's
corner options have no effect, and ``define_process_corner`` can choose only that model.
One SPEF for each level and revision therefore serves SS, TT and FF, and the corners differ
only in the cell libraries. Three copies named by corner would suggest otherwise, so none
are made.

The SPEF is the flow's own extraction. On the revision A layouts it holds more capacitance
than the sign-off run's extraction of the same layout with the same rules, so it is the
more pessimistic of the two (totals of the nets' capacitance, and the median of the ratio
over the nets of both files):

========= ======== ================= =================== =========================
Level     Nets     Flow's SPEF       Sign-off extraction Per net, median
========= ======== ================= =================== =========================
mfib_part 45,897   145.76 pF         137.29 pF           13.1% more
mfib      34,701   75.35 pF          70.02 pF            13.4% more
========= ======== ================= =================== =========================

The top's SPEF holds the top's nets only. The partitions' nets are in ``mfib_part.spef``,
once for all four instances.

Constraints
~~~~~~~~~~~

The file to read for each mode is a short wrapper beside the committed constraints. In
functional mode it sets ``::clk_period`` to the revision's period (769.23 ps or 740.7 ps)
and then sources ``constraints/LEVEL_func.sdc``, which takes its period from that variable.
Shift mode has its own 10 ns ``scan_clk`` at every revision, so its wrapper only sources
``constraints/LEVEL_shift.sdc``.

The constraints source ``/opt/signoff/sdc.tcl`` for the procedure ``at_mean_arrival``,
which places the port delays on the register nearest the mean clock arrival at the level's
registers once ``::clock_tree_built`` is set, and at the clock edge before that. A timer
outside this flow needs that file or a procedure of the same name. The functional
constraints drive every input from a ``BUFx4_ASAP7_75t_L`` and load every output with 10 fF.

Pin order
~~~~~~~~~

The pin order file lists every signal pin, one a line, with its edge, its order along the
edge, its direction, its layer and the position of its centre in um. Order counts from the
west end of the south and north edges and from the south end of the west and east edges.
The supply pins are straps over the die and are not listed (see Supplies).

========= ===================================== ======================================
Level     Edge and count                        Layers
========= ===================================== ======================================
mfib      west 193, south 85, east 193          M4 on the west and east edges, M5 on
                                                the south edge
mfib_part north 379 (the pin edge)              M5
========= ===================================== ======================================

The partition's file is in the partition's own frame. The two northern partitions are
mirrored about the x axis in the top, and their pin edges face the spine.

Checks
~~~~~~

Every view is checked as it is written, and a failed check fails the target and removes
the file.

=============================== ===========================================================
View                            Check
=============================== ===========================================================
pin order                       read back against the final DEF; revision B's is the same
                                file as revision A's
GDS                             the same bytes as the layout's; one top cell named after the
                                level, with the DEF's die as its outline and a label on
                                every pin's shape; at the top, the merged ``mfib_part`` holds
                                the same cells as the revision's partition GDS
LEF                             size and every pin's layer, place and direction as in the
                                pin order
Liberty                         read back by the timer: nominal voltage of its corner, the
                                layout's ports and the arcs of the table above; then timed
                                against the layout, within 2 ps
netlist                         the same bytes as the flow's; the module's ports are the
                                pins of the pin order
SPEF                            the same bytes as the flow's; ``*DESIGN`` and ``*PORTS``
                                match the level and the pin order
constraints                     read by the timer on the final netlist with the SS
                                libraries; a warning while they are read (an object that
                                is not found, an exception that does nothing) fails
partition abstracts of the top  the same bytes as the partition's views
=============================== ===========================================================

Pins
----

========= ================================================================ =====
Edge      Pins                                                             Layer
========= ================================================================ =====
west      ``req_valid``, ``req_data``                                      M4
east      ``rsp_valid``, ``rsp_data``                                      M4
south     ``clk`` and ``scan_clk`` at the west end, then ``rst_n``,        M5
          ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
========= ================================================================ =====

The pin order file gives the exact position of every pin. The neighbours' facing pins
should follow it, so that the request and response buses cross the boundary without
turning. The top's LEF declares no symmetry, so the block is placed in its own orientation,
with the clock at the southwest corner.

Clock
-----

``clk`` enters at the southwest corner, at x = 4.332 um on the south edge, with
``scan_clk`` beside it at x = 5.292 um. A clock mux there, selected by ``test_mode``, drives
one tree to every register and macro of the top and, through the partitions' clock pins, of
the partitions. The block's port budgets count from the mean clock arrival at the top's own
registers, so the chip's clock spine must clock the parser's and the replication engine's
port registers that much after the edge at ``clk``. This is the insertion delay that the
chip balances against.

The flat clock report of the final layouts (``make clock-report``, ``make clock-report-b``)
drives ``clk`` from a ``BUFx4_ASAP7_75t_L`` and reads the flow's parasitics of both levels.
It gives these arrivals after the edge at the pin:

============================================ ========== ========== ========== ==========
Figure                                       Rev. A, SS Rev. A, FF Rev. B, SS Limit
============================================ ========== ========== ========== ==========
mean arrival at the top's own registers      563.6 ps   374.7 ps   563.6 ps
latest sink in the hierarchy                 615.3 ps   399.9 ps   615.3 ps   640 ps
earliest sink in the hierarchy               531.9 ps   332.1 ps   531.8 ps
skew over every register and macro pin       83.5 ps    67.8 ps    83.4 ps    120 ps
============================================ ========== ========== ========== ==========

The latest sink at SS is a bucket macro of ``u_part3``, and at FF a bucket data register of
the same partition. Revision B keeps the clock tree cells of revision A, and the ECO's
resized cells and registers change its loads a little.

The Liberty views give the insertion for the chip's own clock driver, as a function of the
slew at ``clk``. For a rising edge of zero slew at SS, the top's max
clock tree path is 595.9 ps in both revisions, and its min clock tree path 477.6 ps. With an
ideal edge at the pin, the mean arrival at the top's own registers is 528.2 ps at SS, as the
view's comparison above measured.

``scan_clk`` is a 100 MHz shift clock on its own pin, asynchronous to ``clk`` and used only
in shift mode, where it takes the same tree.

Port timing
-----------

============================ ============ ===== =========== ===========
Bus                          Delay        Share 1.30 GHz    1.35 GHz
============================ ============ ===== =========== ===========
``req_valid``, ``req_data``  input        45%   346.2 ps    333.3 ps
``rsp_valid``, ``rsp_data``  output       50%   384.6 ps    370.4 ps
============================ ============ ===== =========== ===========

The delays are the time that the parser and the path to the replication engine may take
outside the block, counted from the mean clock arrival above. They are shares of the clock
period in force, so revision B keeps them. Both buses are registered at the pins. Hold is
checked with no delay outside the block.

Reset
-----

``rst_n`` is asynchronous at the pin and synchronized inside. It must be held low for at
least 8 cycles of ``clk``, with ``clk`` running. Requests captured in the first three
cycles after it rises are discarded, and those of the next 80 cycles are answered with the
not-ready error while each partition clears its buckets. The Reset section of
*Crossbill-MFIB interface* gives the exact edges.

Test
----

The design has full scan, with 40 chains on ``scan_in`` and ``scan_out``. The test pins
stand on the south edge.

============= ========================= ==============================================
Pin           Functional operation      Scan shift
============= ========================= ==============================================
``test_mode`` low, static               high: selects ``scan_clk`` onto the clock tree
                                        and holds the internal reset inactive
``scan_en``   low                       high: every scan flop takes its scan input and
                                        every clock gate is open
``scan_clk``  held low                  100 MHz, asynchronous to ``clk``
``clk``       running                   held low
``scan_in``   no effect                 chain inputs
``scan_out``  no meaning                chain outputs
============= ========================= ==============================================

In shift mode the constraints give ``scan_in`` 45% and ``scan_out`` 50% of the 10 ns
period outside the block. Each partition chain ends on one top flop next to its
``scan_out`` pin. The kit's scan flops have an inverted output, so a chain with an odd
number of flops returns its data inverted.

======================== ====================== ================== ===========================
Chains                   Ports                  Flops at the ports Inverted
======================== ====================== ================== ===========================
chain *k* of partition   ``[8p + k]``,          1,171 or 1,172     *k* = 0, 2 and 5
*p* (32 chains)          *p* = 0 to 3,                             (1,171 flops)
                         *k* = 0 to 7
top's own (8 chains)     ``[39:32]``            876 or 877         35 and 39 (877 flops)
======================== ====================== ================== ===========================

The chain lengths are those that the floorplan check (``scripts/check_floorplan.py``)
traces on the routed layouts, 1,170 or 1,171 flops in a partition chain and 876 or 877 in a
top chain. A full load takes 1,172 shifts. To leave shift mode, ``scan_en`` and then
``test_mode`` are lowered, and a reset follows with ``clk`` running. Shift leaves every table
undefined, so software writes the tables again afterwards.

Supplies
--------

``VDD`` and ``VSS`` are M7 straps that run north-south over the die, 68 of each, 0.544 um wide
at a pitch of 10.576 um, with ``VSS`` 0.128 um west of ``VDD``; the first ``VSS`` strap starts
at x = 4.688 um. A 69th pair at x = 295.6 um lies off that pitch. The grid generator adds it
in the 7.7 um between the halos of the two partitions of each row, which no strap of the pitch
crosses, and it runs from the die's edge only to the first M6 strap of the spine (y = 110.1
and 244.4 um). The chip's grid connects to them from above. The same straps land on the
partitions' M6 supply pins, with arrays of 3 x 7 V6 cuts at each crossing, and the 0.128 um
gap of one pair lies on the middle of each partition column (x = 153.360 and 438.912 um), so
that each net crosses every partition supply pin within 0.064 um of its middle. The top's own
cells have M1 and M2 rails and M5 and M6 straps beneath them (``flow/mfib/pdn.tcl``).

The specification allows a static drop of 3% of each rail, measured from these pins. Since
the drops of the two levels add, it is shared out as below. The drop of the chip's grid
down to the pins is outside this allowance.

=============== =============== ====================================================
Level           Static drop     IR analysis takes
=============== =============== ====================================================
partition       2%              4 mW for each of its ten ``fakeram7_64x256``
top             1%              3 mW for each of its four ``fakeram7_2048x39``
=============== =============== ====================================================

The measured drops stand in the sign-off run records: at release 1.2 the sign-off command
reads 0.70% in the partition and 0.76% at the top on revision A, and 0.73% in the
partition and 0.77% at the top on revision B (run record *Derated macro checks*). The
top's own check (``make ir-check``) reads 0.60% with the workload's activity (0.62% at
revision B).

Obligations of the neighbours
-----------------------------

* The parser leaves the cycle after each write empty. A request in that cycle is refused
  with the idle-slot error.
* The parser sends nothing in the first 8 cycles after ``rst_n`` rises.
* Software writes a result word before the entry that points to it, because result words
  are not cleared by reset.
* ``test_mode`` and ``scan_en`` are held low in functional operation.
