Crossbill-MFIB specification
============================

Crossbill-MFIB is the multicast route lookup engine of one ingress pipeline. Every clock
it takes one request from the parser and finds the highest-priority match of the 72-bit
key {VRF, IPv4 source, IPv4 group} in a ternary table of 4,112 entries, among the bucket
that each partition's pivots select and the 16 overflow entries. It reads that entry's result
word, checks the request's ingress interface against the result's list of accepted RPF
interfaces and sends the response to the replication engine. Configuration reads and writes
arrive in-band on the request bus and are answered on the response bus.

The ports, the request and response fields, the table word layouts, the lookup rules and
the order of requests that meet on one resource are given in *Crossbill-MFIB interface*,
which is the contract between the RTL, the reference model and the testbench. This
document describes how the design meets it.

The block is built in ASAP7. Revision A closes at 1.30 GHz. Revision B reaches 1.35 GHz by
timing ECO on the routed revision A database.

Levels and names
----------------

The top (``mfib``) holds the request register and decoder, the overflow table, the merge
of the partition winners, the result table, the RPF check and the response register. Four
copies of one hardened search partition (``mfib_part``) hold the pivots and the buckets.

========= ============= ===================== ==================== ============
Level     Module        Instances             Clocks               Modes
========= ============= ===================== ==================== ============
top       ``mfib``      1                     clk, scan_clk        func, shift
partition ``mfib_part`` u_part0 to u_part3    clk                  func, shift
========= ============= ===================== ==================== ============

The sign-off configurations carry the module names. The partition has one clock port,
``clk``. The top selects ``scan_clk`` onto the clock root when ``test_mode`` is high, so
the partition's shift constraints create the 10 ns clock under the name ``scan_clk`` on
port ``clk``. The port prefixes (``req_``, ``rsp_``, ``cmd_``, ``rtn_``, ``scan_``) are
fixed because the locked limits and the scripts match on them.

Partition *p* is the one whose configuration addresses and entry IDs carry *p* in bits
[11:10]. It has its own ``cmd_sel`` wire, decoded at the top from address [11:10], and its
scan chains are top ports [8\ *p* + 7 : 8\ *p*]. A hardened block is instantiated without
parameter overrides, so the partition's default parameters are the built size.

Tables
------

================ ========= ========================== ======================== ============================
Table            Level     Storage                    Size                     Word
================ ========= ========================== ======================== ============================
pivots           partition flops                      64                       81 bits
buckets          partition ten ``fakeram7_64x256``    64 buckets of 16 entries 160 bits an entry
overflow entries top       flops                      16                       160 bits, as a bucket entry
overflow results top       flops                      16                       78 bits, as a result word
result table     top       four ``fakeram7_2048x39``  4,096 words              78 bits in two 39-bit halves
================ ========= ========================== ======================== ============================

A pivot is matched on {VRF, group[31:16], source[31:16]}. Pivot *i* selects bucket *i*,
and the lowest matching valid index wins. A lookup that matches no valid pivot searches no
bucket, so a pivot-hit bit travels with it and the partition returns no hit and no parity
error.

Entry *k* of a bucket occupies bits 160\ *k* to 160\ *k* + 159 of the 2,560-bit bucket
word, which is striped over the macros 256 bits each, so an entry lies in one or two
macros. The entry's parity bits are generated in the partition, and those of overflow
entries and result words at the top.

The entry ID is 13 bits. Bit 12 marks an overflow entry, whose index is in [3:0].
Otherwise [11:0] is {partition, bucket, slot}, and that is also the address of the
entry's result word.

Result words are held in pairs of 2048x39 macros, one macro for each 39-bit half. Entry ID
bit 3 selects the pair, and {ID[11:4], ID[2:0]} selects the word inside it. With 8 entries
a bucket or fewer, bit 3 is always zero and one pair holds every result. From 9 to 16, the
slots from 8 up use the second pair. Every entry therefore has a word of its own at every
size. Selecting the pair by bit 11 instead would make partitions 0 and 2 share words when
only one pair is built.

``ENTRIES_PER_BUCKET`` sets the size and may be 8 to 16 (16 is planned). It gives
ceil(5 x EPB / 8) bucket macros a partition, the last one partly used where 5 x EPB / 8 is
not whole, and ceil(EPB / 8) result macro pairs. The slot field stays 4 bits at every
size, so entry IDs and port widths do not change. A request whose slot field is not below
``ENTRIES_PER_BUCKET`` is refused as the interface specification describes.

Pipeline
--------

Edges count from the request register, which captures a request at the end of the cycle
in which ``req_valid`` is high. The response register captures at edge 13, so the latency
is 14 cycles, two under the limit of 16. The two spare cycles are kept for closure.

==== ================= ========================== =================================================
Edge Stage             Place                      Work
==== ================= ========================== =================================================
0    request           west strip, at the pins    ``req_valid`` and ``req_data``, then the opcode
                                                  decode and idle-slot check that drive ``cmd_``
1    partition input   partition, at its pins     ``cmd_`` bus, and the overflow input in the spine
2    pivot match       partition                  64 masked compares into a match vector
3    bucket access     ten macros                 the 64-to-1 priority encode drives the macro
                                                  address, or ``cmd_index`` for an entry access
4    bucket data       at the macro pins          2,560-bit register, and the write-back of an
                                                  entry write
5    entry compare     partition                  16 masked compares, valid and parity
6    select            partition                  16 to 4 by priority
7    partition winner  partition, at its pins     ``rtn_`` bus
8    merge input       east end of the spine      four winners, the overflow winner, the ORed read bus
9    merge             east region                five to one over two cycles, after which the
10                                                winner's ID addresses the result macros
11   result access     four macros                read, or the write of a result word
12   result data       at the macro pins          78-bit word, or the overflow result
13   response          east strip, at the pins    RPF compare and response format
==== ================= ========================== =================================================

A command that the top drives after edge 0 of a request reaches the partition's outputs
after edge 7, and the partition's ``rtn_rd_data`` buses are ORed at the top into one
160-bit read bus to the merge. The tag, the ingress interface, the opcode, the address and
the result write data travel in a delay line in the spine alongside the search.

Writes and ordering
-------------------

An entry write is a read-modify-write of the bucket word, because the bucket macros have
no bit mask. The write's own slot reads the addressed bucket at edge 3. At edge 4, in the
slot that the parser leaves idle after every write, the macros that hold the entry are
written with the read data merged with the new entry. The merge runs from ``rd_out``
through one mux for each bit to ``wd_in`` of the same macro within one cycle, so the path
starts and ends on one clock pin. Macros that do not hold the entry are not written.

Every other table is written at the stage where lookups read it: the pivots at edge 2, the
result macros at edge 11, and the overflow entries and overflow results at their own read
stages. Requests move through the pipeline one stage a cycle, so a later request reads
every table at or after the edge at which an earlier write lands, and it sees the write.
The bucket is the one exception, because its write needs the old word and can land only
one stage after lookups read. The idle slot gives that stage to the write-back. A request
in the slot after an executed write is not executed and is answered with the idle-slot
error, so nothing competes for the macros at edge 4.

Reset
-----

``rst_n`` passes the two-stage synchronizer and then one internal reset register, which
resets the top's control registers. One more register for each partition, placed at that
partition's reset pin, drives its ``rst_n``. A partition therefore enters and leaves reset
one edge after the top. ``test_mode`` holds the internal reset inactive ahead of the
partition registers. The exact edges seen at the ports are given in the Reset section of
*Crossbill-MFIB interface*, and they follow from this chain. The synchronizer's two stages
and the internal reset register delay the reset by three edges at both of its ends. On
entry, the responses loaded in those three edges still leave. On release, the top stays in
reset for those three edges, and requests captured at them are discarded without a
response.

Reset clears the valid bits of every pivot, every overflow entry and every pipeline stage,
the sweep counter and the not-ready counter. The response register and the partition
output registers are cleared as a whole, because their data must read zero whenever their
valid bit is low. Other datapath registers and the macros are not reset. The kit's scan
flops have no reset pin, so every reset is synchronous, and a gated bank that has a reset
opens its clock gate during reset (enable or reset). The write and chip enables of every
macro are gated with the reset of their level, so no macro is written at an edge at which
its level is in reset. A result write whose stage-11 edge falls in reset is lost for that
reason.

After reset each partition writes zeros to its 64 bucket words, one word an edge, from the
first edge after its own reset is released. In the interface specification's terms, the
last sweep write lands at edge R1 + 67. The top answers every request captured at edges
R1 + 3 to R1 + 82 with the not-ready error and sends no command to the partitions for them. The
window covers the 64-edge sweep and the pipeline to the bucket access stage, because the
first executed request reaches the bucket access stage at edge R1 + 86, 19 edges after the
last sweep write.

The minimum reset length is 8 cycles of ``clk``. One edge in reset clears every control
register, since every valid bit is reset at once. The synchronizer may lose one cycle at
each end of the pulse, and the partitions lag the top by one edge. With 8 cycles, both
levels are in reset together for at least six edges, which leaves margin over the one
edge needed.

Result words, overflow results and the fields of pivots and overflow entries other than
the valid bit keep their contents over reset. After power-up they are undefined until
written, so software writes a result word before the entry that points to it. Shift mode
can write the macros and every register, so every table is written again after leaving
it, and leaving shift mode needs a reset (see Test).

Floorplan
---------

The die is 715.8 x 358.6 um (2.0:1), long east-west, with the data flowing west to east.
The four partitions stand 2 x 2 about an east-west spine. The northern two are mirrored
about the x axis, so that every partition's pin edge faces the spine. Every dimension is
derived by ``flow/floorplan.py`` from the synthesized netlist and printed with the layout.

=================== ======================= =========================================================
Region              Size                    Contents
=================== ======================= =========================================================
west strip          the width west of the   request register and decoder, the clock mux at the
                    partitions              southwest corner of the spine
spine               144.7 um high           ``cmd_`` distribution, overflow table in its eastern
                                            half, delay line, OR of the read buses, clock trunk
partition columns   2 x 273.9 um, 11.7 um   four partitions of 273.9 x 105.8 um
                    apart
east region         the width east of the   merge, the four result macros, RPF check and response
                    partitions              register
=================== ======================= =========================================================

The partitions came out flat and wide (see Partition layout), so a die of 2:1 leaves the
spine 144.7 um high, where its wires need about 35 um. The outline requirement of about 2:1
was kept; a 40 um spine would give about 2.8:1. The spine's spare rows hold the top's
repeaters and hold buffers.

The channel between the two partition columns is at most 12 um wide and holds no standard
cell. Rows that short get no well taps, so the repeaters that the top needs stand in the
spine and in the west strip and east region. The spine's rows run the full length of the
spine and take taps as usual.

In the east region the four result macros stand upright (166.6 um high) in one row,
because two upright macros stacked (333.2 um) nearly fill the die's height. The merge, the
RPF check and the response register take the rest of the east region, north and south of the
macro row and next to the east edge.

The floorplan script also lays out two compact arrangements of the result macros (``make
TOP_MEMORIES=column`` or ``spine``), neither of which is the default. In ``column`` the two
facing pairs stand one above the other in one column east of the partitions, the northern
pair mirrored about the x axis so that its clock and address pins face the middle; the die is
656.2 x 341.3 um (1.92:1). In ``spine`` the macros lie rotated in the spine's eastern half,
each bank's pair below and above a shared channel that both pin edges face, with every pin
centre on an M4 and an M5 track; the die is 592.3 x 298.1 um (1.99:1). A rotated macro's pins
cannot be routed in this kit, since the only V4 via has its M4 pad along M4's direction, which
on a rotated macro runs along the pin edge into the macro's M4 obstruction. The record
*Compact top outline* gives both layouts' figures.

Partition layout
~~~~~~~~~~~~~~~~

In its own frame a partition has its pin edge on the north side, facing the spine. The ten
bucket macros stand in two rows of five along the far (south) edge, the rows 0.48 um apart,
since abutting them broke M4 spacing. The northern row is mirrored about the x axis. Along a
row, macros stand back to back in pairs, so that their pin edges (M4) face shared channels
that hold the bucket data register, the write-back merge and the compare rows: a channel of
17.4 um at the west end for the first column, and two shared channels of 38.9 um. A
channel's width follows from the pins that face it, at two vertical tracks a pin; at 1.6
tracks a pin the router left 1,206 violations. The pivots and the priority encoder are placed
in the region next to the pin edge. Macros keep a 2 um halo, and every channel that holds
cells is at least 14 um wide, since shorter rows beside a macro get no taps.

Utilization counts standard cells (no fill, decap or tap) over the core less the macros
and their halos (11,230 um\ :sup:`2`). The outline is sized for 62% in the routed layout,
from the scan netlist's cell area grown by 8% for the clock tree, repair and hold buffers, as
measured at the routed partition, and its height is set in steps of two rows so that the
mirrored partitions keep the top's rail order. The routed layout reaches 60.7%. The figure
differs from the sign-off placement figure, which counts taps and macros too.

Hold is repaired with a margin of 6 ps, the amount by which flat timing reads hold inside a
partition worse than the partition alone, and the routed wires' own misses are repaired on the
routed database. Of the partition's 5,990 hold buffers, 4,035 stand between a scan flop's
output and the next flop's scan input, where the capture clock arrives later than the launch.

Pins
~~~~

========= =========================== ============================================ =====
Level     Edge                        Pins                                         Layer
========= =========================== ============================================ =====
top       west                        ``req_valid``, ``req_data``                  M4
top       east                        ``rsp_valid``, ``rsp_data``                  M4
top       south, west end             ``clk``, then ``scan_clk``                   M5
top       south                       ``rst_n``, ``test_mode``, ``scan_en``,       M5
                                      ``scan_in``, ``scan_out``
partition pin edge, west end          ``cmd_valid``, ``cmd_sel``, ``cmd_op``,      M5
                                      ``cmd_index``, ``cmd_data``
partition pin edge, middle            ``clk``, ``rst_n``, ``scan_en``,             M5
                                      ``scan_in``, ``scan_out``
partition pin edge, east end          ``rtn_`` outputs                             M5
========= =========================== ============================================ =====

The ``cmd_`` pins face the west strip and the ``rtn_`` pins face the merge, so neither bus
doubles back along the spine. The pin order file of each level is written from its final
DEF with the hand-off views (``make handoff``).

Routing layers
~~~~~~~~~~~~~~

Partitions route signals and supplies on M1 to M6, and the top on M1 to M7. Top signal
wires run east-west in the spine and cross the partitions only on M7.

Clocking
--------

``clk`` and ``scan_clk`` enter at the southwest corner and meet in the clock mux there,
whose select is ``test_mode``. The ``clk`` pin drives a ``BUFx4f`` of its own beside it,
because its only load is the mux a micron away. A ``BUFx16f`` there added about 6 ps at SS
to every clock path. A top trunk on M6 and M7, with double width and spacing and
strong buffers at no more than 0.5 ps/um, runs to the centre of the spine, midway between
the partitions' clock pins. There it branches to the four partition clock pins and to the
top's sink groups in the west strip, the spine and the east region. The farthest partition
clock pin is about 570 um of trunk from the corner.

============================================== ===========
Clock target at SS                             Value
============================================== ===========
insertion, corner to a partition clock pin     360 ps
insertion, partition clock pin to its sinks    250 ps
insertion, whole hierarchy (limit 640 ps)      610 ps
skew over every register and macro pin, flat   120 ps
skew inside a partition                        50 ps
skew among the top's own registers             50 ps
============================================== ===========

The farthest sink of a partition is 250 um from its clock pin. Port budgets count from the
mean clock arrival at a level's registers, so the registers at each level's ports are
balanced to that mean. The bucket macros are taken off the tree while it is built and then
each gets a buffer of its own, fed from the net that feeds the nearest register leaf, so that
they arrive with the registers.

The partition's tree is built of LVT buffers, like its data paths, so that clock and data
track from SS to FF; SLVT clock buffers there cost about 2,500 more hold buffers. At the top
the trunk, the partitions' taps and the sink groups' trees are SLVT, which takes the top's
latest register from 641.5 to 629.5 ps at SS. The top balances each partition tap and sink
group to the mean arrival at its own registers at SS. The measured figures stand in the run
records.

Every register bank with an enable is clocked through the clock gate wrapper, whose test
enable is ``scan_en``. In shift mode ``scan_clk`` takes the same tree.

Timing exceptions
~~~~~~~~~~~~~~~~~

========================================== ============ ==============================================
Exception                                  Constraints  Reason
========================================== ============ ==============================================
``rst_n``: max delay of one period, no     func, layout the synchronizer takes the pin at any time
hold check
from ``scan_in``, to ``scan_out``, to      func         with ``scan_en`` at 0 no scan input or SI pin
every SI pin: false paths                               reaches a register or output; the equivalence
                                                        run of each level's final netlist against its
                                                        RTL, with ``scan_en`` held at 0, proves it
``scan_en``: setup over 13 periods, hold   top layout   ``scan_en`` switches only in shift mode, where
over 12                                                 every register runs on the 10 ns ``scan_clk``
========================================== ============ ==============================================

The layout constraints keep the scan-only paths timed at ``clk``, so that shift paths get
hold repair with the functional ones, and give ``scan_en`` a quarter of the period, both
early and late, so that its tree and pins are timed without hold buffers on it.

Test
----

The design has full scan. The kit's scan flops have only an inverted output, and each
flop's inverted output drives the next flop's scan input, so a chain of *L* flops delivers
its data inverted when *L* is odd. Chains are stitched by location after a first global
placement and balanced within each level.

================ ======= ======================== =====================
Level            Chains  Top ports                Flops a chain, most
================ ======= ======================== =====================
partition *p*    8       [8\ *p* + 7 : 8\ *p*]    1,600
top              8       [39:32]                  1,600
================ ======= ======================== =====================

The partition has 9,365 flops in chains of 1,170 and 1,171, and the top's own 7,042 flops
stand in chains of 876 and 877. Each partition chain ends on one top flop next to its
``scan_out`` port, so at the top's ports a partition chain is 1,171 or 1,172 flops long and
the path to the port starts at a register beside it rather than inside a partition. No chain
ends on the first stage of the reset synchronizer.

``test_mode`` is static. It selects ``scan_clk`` and holds the internal reset inactive, so
shifting never resets the design. ``scan_en`` selects the scan inputs and opens every
clock gate. To leave shift mode, ``scan_en`` and ``test_mode`` are lowered, and then
``rst_n`` is held low for at least the minimum reset length with ``clk`` running.

Power
-----

==================== ============================================ =============
Level                Grid                                         Supply pins
==================== ============================================ =============
partition            M1 and M2 rails, M5 and M6 straps, M5        M6
                     straps over the bucket macros
top                  M1 and M2 rails and M5 and M6 straps in its  M7
                     own regions, M5 straps over the result
                     macros, M7 straps over the whole die
==================== ============================================ =============

The top's M7 straps reach the partitions' M6 supply pins. The static drop limit of 3% per
rail is shared out as 2% inside a partition and 1% at the top, since the drops of the two
levels add.

For IR analysis every macro is taken at its full-rate power.

==================== ========== ============== ==========
Macro                Power      Count          Total
==================== ========== ============== ==========
``fakeram7_64x256``  4 mW       40             160 mW
``fakeram7_2048x39`` 3 mW       4              12 mW
==================== ========== ============== ==========

The activity of the standard cells comes from the testbench's sustained workload.

Timing budget
-------------

The budget is set at 1.35 GHz, so that the revision A RTL serves revision B unchanged. The
period is 769.2 ps at 1.30 GHz and 740.7 ps at 1.35 GHz. Setup uncertainty is 3% of the
base period, 23.1 ps, and revision B keeps that value. At SS a scan flop's clock-to-output
is about 99 ps and its setup 25 ps. Every path carries 5% OCV on cells and nets, and the
unshared parts of the launch and capture clock paths cost about 25 ps of it.

A stage inside a level has 50 ps of skew. A stage that crosses the
partition boundary shares its clock only up to the spine centre and takes the full 120 ps.

============================================= =============== ====================
Term (ps, at 1.35 GHz)                        Inside a level  Across the boundary
============================================= =============== ====================
period                                        740.7           740.7
setup uncertainty                             -23.1           -23.1
skew                                          -50             -120
OCV on the unshared clock paths               -25             -25
scan flop clock-to-output                     -99             -99
scan flop setup                               -25             -25
left for logic and wire                       518.6           448.6
the same under 5% OCV (divided by 1.05)       493.9           427.3
budget                                        about 500       about 420
============================================= =============== ====================

At 1.30 GHz the same stages have 521 ps and 454 ps.

Wires
~~~~~

Buffered M6 wire costs about 0.6 ps/um at SS. The ``cmd_`` fan-out from the west strip to
the farthest partition and the ``rtn_`` return to the merge are each about 300 um, or
180 ps. Each fits one crossing stage of 420 ps with little else on it.

Read-modify-write
~~~~~~~~~~~~~~~~~

The bucket macros have only a typical timing view, which is derated by 10%. Their clock
to ``rd_out`` is 218 ps typical, 240 ps derated, and the setup of ``wd_in`` is 50 ps,
55 ps derated. The merge path starts and ends on one clock pin, so it has no skew. It
leaves 740.7 - 240 - 55 - 23.1 = 422.6 ps for the merge (451.1 ps at 1.30 GHz), which is
about 420 ps. These figures rest on the typical-only macro model and are estimates.

Ports
~~~~~

================================== ===== =========== ===========
Budget outside the level           Share 1.30 GHz    1.35 GHz
================================== ===== =========== ===========
request input delay                45%   346.2 ps    333.3 ps
response output delay              50%   384.6 ps    370.4 ps
partition ports, top's share       65%   500.0 ps    481.5 ps
partition ports, partition's share 35%   269.2 ps    259.3 ps
================================== ===== =========== ===========

At 1.35 GHz a request input keeps 359.3 ps inside the block after setup and uncertainty,
and a response output keeps 248.3 ps after uncertainty and the clock-to-output. Neither
holds a stage of logic and the wire to it, so both buses are registered at the pins. The
remainder covers the pin wire and the register's distance from the mean clock arrival.

The partition's share is set by the register next to its pins. An input needs a buffer and
at most about 20 um of wire before that register, and it has 259.3 - 25 - 23.1 = 211.2 ps.
An output leaves that register and has 259.3 - 23.1 - 99 = 137.2 ps to reach the pin. The
top's share is set by the wire. The ``cmd_`` stage carries the request register's
clock-to-output (99 ps), the decode and idle-slot check and 180 ps of wire, which leaves
about 180 ps for the decode after 5% OCV. The ``rtn_`` return needs 180 ps of wire, the
merge input register's setup and the uncertainty, about 240 ps of the 481.5 ps.

Sizes
-----

At 16 entries a bucket the table holds 4 x 64 x 16 + 16 = 4,112 entries. A bucket of
16 x 160 = 2,560 bits needs ceil(5 x 16 / 8) = 10 bucket macros, and the 4 x 64 x 16 =
4,096 results need ceil(16 / 8) = 2 macro pairs. The block thus has 4 x 10 + 4 = 44 macros,
a count that holds for 15 and 16 entries a bucket.

============================================ ======================================
Macro area                                   Value
============================================ ======================================
a partition, 10 x 33.25 x 46.8 um            15,561 um\ :sup:`2`
the top, 4 x 20.33 x 166.6 um                13,548 um\ :sup:`2`
a partition's macros with 2 um halos         18,923 um\ :sup:`2`
============================================ ======================================

The partition outline is derived from the synthesized cell area, grown by scan insertion,
hold buffers and repair, placed at 62% routed utilization, plus the macros and their
halos. At the first guess of 240 x 140 um (33,600 um\ :sup:`2`), 14,677 um\ :sup:`2` are
left for cells, or 9,100 um\ :sup:`2` of cells at 62%.

=========================================== ==============================================================
Figure                                      Value
=========================================== ==============================================================
partition, synthesized cells                28,276 and 10 macros (9,365 flip-flops, 85 clock gates)
top's own logic, synthesized cells          17,827 and 4 macros (7,042 flip-flops, 50 clock gates)
``ENTRIES_PER_BUCKET``                      16, the top of its range
partition outline                           273.888 x 105.840 um (28,988 um\ :sup:`2`)
die                                         715.8 x 358.6 um (2.0:1)
=========================================== ==============================================================

Revisions
---------

Revision A is signed off at 1.30 GHz. Revision B is reached by timing ECO rounds on the
routed revision A databases of both levels. The RTL, the latency, the floorplan, the
macro placement, the pins and the clock tree cells are frozen. An ECO may resize cells,
swap their threshold voltage, buffer, and add or move cells, up to 3% of the instances of
each level in total. Each round is proved equivalent to the frozen netlist and signed off
again. Both revisions keep the same locked limits, the port delays at the same shares of
the period and the setup uncertainty of 23.08 ps, which the locked limits ask for at both
periods: at 740.7 ps that is 0.86 ps more than 3% of the period (22.22 ps). LVT cells are
unrestricted, and SLVT
cells stay at no more than 32% of the cells of every level. Both databases are delivered.

Verification
------------

A Python reference model implements the interface specification and writes the expected
responses, which the self-checking top-level testbench compares in every cycle. A
response one cycle early or late therefore fails the run, which holds every request to the
latency of 14 cycles.

=============== ===========================================================================
Bench run       Checks
=============== ===========================================================================
workload        lookups at one request a clock over a sustained window, printing
                ``FIGURE lookup_rate_pct`` and ``FIGURE latency_cycles``, and the activity
                for power
config          writes and reads of every table in every partition, the same bucket and
                slot in each partition with different data, and result words that differ
                only in entry ID bit 3 or only in bit 11
errors          each error code, and requests for which several causes hold
hazards         requests that meet on one resource, at one, two and three cycles apart
parity          parity inversion on bucket entries, overflow entries and result words
nopivot         bucket 0 filled before any pivot is valid, and lookups that match no pivot
reset_start     a reset of the minimum length from power-up, requests in every cycle
                from the rise of ``rst_n``, and every bucket read back as zero after the sweep
reset_mid       a reset of the minimum length in mid-traffic, then a new table
random          a random mix of requests against the model, with seeds 1 and 2
scanmode        shift mode, then leaving it by reset and running traffic
=============== ===========================================================================

``FIGURE lookup_rate_pct`` is the number of responses per hundred cycles over the
window. ``FIGURE latency_cycles`` is the largest request-to-response latency seen.

The project's own scripts cover what the sign-off command does not measure.

================================= ==========================================================
Script                            Checks
================================= ==========================================================
floorplan check                   utilization as defined above, keep-outs and the empty
                                  channel, pin sides, macro orientation, scan chains and
                                  routing layers of the placed design
                                  (``scripts/check_floorplan.py``)
scan shift simulation             a pattern through every chain, with the inversion rule of
                                  the Test section
four-state simulation             no unknown on ``rsp_valid`` or ``rsp_data`` once the first
                                  reset has taken hold
flat timing                       setup and hold across the hierarchy on the routed levels,
                                  with the macro derates of both levels' constraints
insertion and skew                insertion and skew through the hierarchy at every corner
================================= ==========================================================
