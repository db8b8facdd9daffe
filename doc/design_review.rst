Crossbill-MFIB design review
============================

The architecture was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across the boundaries and
corners, the clock and power plans, and the design's own hazards. Findings DR1 to DR9 came
from the first review and R10 to R12 from a second review of the corrected architecture.
R15 to R24 came from a review of a compact top outline, in which the result macros lie rotated
in the spine; that outline was then laid out and could not be routed (R18), so it is not the
default, as the record *Compact top outline* describes. Each other fix is part of
*Crossbill-MFIB specification* or *Crossbill-MFIB interface*. A check marked
planned does not exist yet. The figures named here are those of the runs recorded under
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With a decode register at edge 1, the response register loaded at edge 14, so
       ``rsp_valid`` came 15 cycles after ``req_valid`` and left one spare cycle under the
       limit of 16 instead of two.
     - serious
     - The decode is logic between the request register and the partition input
       registers. The response register loads at edge 13, a latency of 14.
     - Every bench run compares the responses in every cycle. The workload run prints
       ``FIGURE latency_cycles``.
   * - DR2
     - After reset and the sweep, the first lookup met pivot and overflow valid bits in
       their power-up state, so hit, entry ID and RPF pass were unknown. After a reset in
       mid-traffic, an old low-index pivot still won and sent keys to a swept, empty
       bucket.
     - serious
     - Reset clears the valid bits of every pivot, every overflow entry and every
       pipeline stage. Result words are not cleared, and software writes a result word
       before the entry that points to it.
     - Four-state simulation (``scripts/xcheck.py``). The bench runs reset_start (a lookup right after
       the not-ready window) and reset_mid (a reset in mid-traffic, then a new table).
   * - DR3
     - The sweep address counter sat behind a clock gate whose enable was low in reset.
       It kept its power-up value of 41 and swept only buckets 41 to 63.
     - serious
     - A gated bank that has a reset opens its gate during reset.
     - Four-state simulation (``scripts/xcheck.py``). Sign-off gate-level runs from random starts. The
       bench run reset_start reads every bucket back as zero after the sweep.
   * - DR4
     - With no pivot valid, the 64-to-1 encoder drove bucket address 0, and an entry
       already written in bucket 0 hit.
     - serious
     - A pivot-hit bit travels with the lookup, and without it the partition returns no
       hit and no parity error.
     - The bench run nopivot fills bucket 0 before pivot 0 is valid and looks up its key.
   * - DR5
     - At 240 x 130 um, the ten macros (15,561 um\ :sup:`2`) and 1 um halos left
       8,679 um\ :sup:`2` for cells at 62%. Scan flops and macro hold buffers took
       3,356 um\ :sup:`2` of it, which left 0.083 um\ :sup:`2` a cell for the rest, less
       than a NAND2x1.
     - serious
     - A first guess of 240 x 140 um (die about 640 x 330 um) and 2 um halos. The outline
       is set from the first synthesis so that routed utilization is 62%.
     - Routed utilization from the floorplan check script (64.9% at the signed-off
       partition, within its 3-point tolerance of 62%).
   * - DR6
     - 740.7 - 23.1 - 30 - 99 - 25 gave 560 ps a stage with no derate. With 5% OCV a
       stage has about 500 ps inside a level, and about 420 ps across the partition
       boundary with the full 120 ps of skew.
     - serious
     - Stages are budgeted at 500 ps inside a level and 420 ps across the boundary.
     - Sign-off setup timing at SS with OCV, uncertainty and scan flops, at both levels.
       Flat timing script (``make flat-timing``; -1.2 ps at SS in func mode, listed as
       pending).
   * - DR7
     - The farthest partition clock pin is about 570 um of trunk from the southwest
       corner. At 0.6 ps/um that is 340 ps of wire alone, and 655 ps in all with 280 ps
       inside the partition, against the limit of 640 ps.
     - minor
     - A trunk of no more than 0.5 ps/um, and a split of 360 ps to the partition clock
       pin and 250 ps inside.
     - Insertion and skew script through the hierarchy (``make clock-report``: 607 ps and
       108 ps at SS).
   * - DR8
     - The identical partitions know their own configuration requests only by
       ``cmd_sel``. One shared ``cmd_sel`` net would write an entry into all four.
     - minor
     - One ``cmd_sel`` wire for each partition, decoded from address [11:10].
     - The bench run config writes and reads the same bucket and slot in each partition
       with different data.
   * - DR9
     - At 12 entries a bucket, 160 x 12 / 256 is 7.5 bucket macros. At 8, half of the
       result table was dead.
     - minor
     - ceil(5 x EPB / 8) bucket macros and ceil(EPB / 8) result macro pairs, with a 4-bit
       slot field at every size.
     - Cell and macro counts of the first synthesis, recorded with the chosen size of 16 in
       the run record of the first synthesis.
   * - R10
     - Repeaters planned for the 12 um channel between the partition columns would sit in
       rows too short to get well taps, and break the tap distance rule.
     - serious
     - No standard cell in that channel. Repeaters stand in the spine and the end strips.
     - Floorplan check script (``scripts/check_floorplan.py``) and the sign-off
       tap check on the placed layout.
   * - R11
     - At 8 entries a bucket only one result macro pair is built. Selecting the pair by
       entry ID bit 11 left ID[10:0] as the word address, so partitions 0 and 2 (and 1 and
       3) shared result words, and the result of entry 0x800 overwrote that of entry
       0x000.
     - serious
     - The pair is selected by ID bit 3, and the word inside it by {ID[11:4], ID[2:0]}.
     - The bench run config, at the built size, with result words whose IDs differ only in
       bit 3 and only in bit 11.
   * - R12
     - Requests captured in the first edges after ``rst_n`` rose met control registers
       still held in reset by the synchronizer and the internal reset register, and were
       lost without a response, though the architecture said every request before the end of the
       sweep was answered with the not-ready error.
     - serious
     - The Reset section of the interface specification fixes a release window of three
       captured edges in which requests are discarded without a response, followed by 80
       not-ready answers. The parser sends nothing in the first 8 cycles after ``rst_n``
       rises.
     - The bench run reset_start sends requests in every cycle from the rise of
       ``rst_n``.
   * - R13
     - The partition's ``rtn_rd_valid`` output was left open at the top, which ORs the four
       read buses and knows from its own pipeline when read data returns, so the register
       behind it served nothing and its stuck-at-1 mutant survived.
     - minor
     - The port is removed; ``rtn_rd_data`` stays zero in every cycle that carries no read
       data of the partition.
     - The bench's read runs at the top, and the partition's reset X-check, which counts
       the reads by their data.
   * - R14
     - In functional mode the kit's scan flops keep their SI setup and hold checks, whose
       condition on SE case analysis does not use, so the top timed ``scan_in`` into the
       partitions' first chain flops at ``clk`` and flat timing missed by 1.2 ps there.
     - minor
     - False paths in the functional constraints from the scan inputs, to the scan outputs
       and to every SI pin, proved by the equivalence runs with ``scan_en`` at 0.
     - Flat timing in both modes (``make flat-timing``) and the sign-off exceptions and
       crossings checks.
   * - R15
     - Compact outline: the plan said top wires cross the rotated result macros only on M6,
       east-west. Wires that end at partition pins inside the macro zone (x 236.6 to 573.8
       um) could then not leave M6, and each 14.3 um band beside the macros would carry
       about 450 wires against 390 tracks.
     - serious
     - M5 and M7 also cross the macros north-south, since the macros block M1 to M4 only.
       The zone then offers 1,157 half-used tracks for 758 wires.
     - Global route of the compact outline: it stopped at pin access before routing (R18),
       so this was not measured.
   * - R16
     - Compact outline: the track count treats M2 and M4 like M6, but buffered M4 costs
       about 0.81 ps/um and M2 about 1.21 ps/um at SS against 0.6 on M6. The ``cmd_`` run
       from the west strip to the north-east partition's ``cmd_`` pins (about 466 um) on M4
       needs about 467 ps against the 420 ps boundary stage.
     - serious
     - None in the floorplan. The partition columns stand where they stood in release 1.1,
       so the ``cmd_`` and ``rtn_`` runs keep the lengths that the routed release met, and
       the placement and repairs buffer them.
     - Placed timing of the compact outlines (record *Compact top outline*): +59.9 and +36.9
       ps at 769.2 and 740.7 ps with the macros in the spine.
   * - R17
     - Compact outline: the merge was to sit between the two partition columns' ``rtn_``
       pins, at x of about 290 to 302 um, which lies inside bank 0, with the north and
       south winners 55.4 um apart across it.
     - serious
     - The merge and the read bus OR are placed by the timing-driven placer in the spine
       west of bank 0 and in the bands and channel beside the macros.
     - The cells-by-unit picture of the placed compact outline (record *Compact top
       outline*).
   * - R18
     - Compact outline: R90 above the channel and R270 below it reverse each other's pin
       order, which put the lower macros' ``rd_out`` 339 um from the east strip (about 530
       ps against the 500 ps stage) and 199 wires through the channel's tightest section
       against 184 tracks. Rotating a macro whose pins are M4 squares on one edge also puts
       them on a horizontal edge, where a via pad runs along the edge into the macro's M4
       obstruction.
     - serious
     - The lower macros were turned to MYR90, so both put ``rd_out`` at the east end, and
       every pin centre was put on an M4 and an M5 track. The router then still found no
       access point on any of the 368 macro signal pins, nor did OpenROAD's own router on
       the same layout: the kit's only V4 via has its M4 pad along M4's direction, which
       on a rotated macro runs along the pin edge into the obstruction. The rotated
       arrangement is therefore not used.
     - Record *Compact top outline*, first and second attempts.
   * - R19
     - Compact outline: the plan gave 131 pins a macro at 0.048 um. The LEF has 92 signal
       pins, 1.776 um apart, and the two orientations need different origins to put them on
       M5 tracks.
     - minor
     - The floorplan script counts the pins from the LEF and places each macro so that its
       own pin centres lie on M5 tracks (and, after R18, on M4 tracks).
     - The floorplan report of the compact outline (``--memories spine``).
   * - R20
     - Compact outline: a V4 on a rotated macro's 0.024 um pin needs an M4 pad past the
       pin, which lands on the macro's obstruction or near a supply bar end.
     - minor
     - See R18; this is the cause that the router then reported.
     - Record *Compact top outline*.
   * - R21
     - Compact outline: the plan's dimensions did not add up (2 x 105.8 + 84.2 is not
       298.1, strips of 15.1 um do not give 592.3 um), since the core margins and the grid
       snapping were left out.
     - minor
     - The floorplan report prints the strips, the column channel, the core margins of
       1.08 um and the snapped die; the record quotes it.
     - The floorplan report (``build/mfib/floorplan.log``).
   * - R22
     - The clock table gave 610 ps of insertion through the hierarchy, while the text put
       the top's latest register at 629.5 ps, so the margin to 640 ps was 10.5 ps, not 30.
     - minor
     - The table gives the planned split; the measured insertion and skew stand in the run
       records, against the limit.
     - The own clock report (``make clock-report``) at every run.
   * - R23
     - A reset from one synchronizer reaches the far corner of the north-east partition
       about 429 um away, about 450 ps with its buffer tree against 420 ps.
     - minor
     - None needed: one reset register stands at each partition's reset pin (Reset
       section of the specification), and each partition distributes its own reset.
     - Sign-off timing of both levels and flat timing across the hierarchy.
   * - R24
     - The floorplan section as reviewed did not derive the partition outline or its 62%
       utilization.
     - minor
     - The partition outline is derived in the Partition layout section, which the
       compact outline leaves unchanged.
     - The floorplan check's routed utilization of the partition (62.6%).

The reviews recomputed the following and found them sound: the field and port widths, the
4,112 entries and 44 macros, write ordering through the idle slot, the tie and RPF rules,
the read-modify-write slack, the die shape, the pin counts, the spine wiring, the IR split,
the scan chain lengths and the level sizes against what the sign-off command fits.
The review of the compact outline found sound its area and shape (176,544 um\ :sup:`2` at
1.99:1, columns 11.7 um apart), the cells of the macro channels (0.8 um of rows at 55%), five
hold buffers a macro input (about 39 ps of hold needed at FF), the clock trunk (about 315 ps
to the farthest partition tap, 69.5 ps of flat skew), the grid over rotated macros (about 0.5
mV), the scan chains (1,172 flops at the longest) and the scan and reset wires to the south
edge.
