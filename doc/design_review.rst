Crossbill-MFIB design review
============================

The architecture was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across the boundaries and
corners, the clock and power plans, and the design's own hazards. Findings DR1 to DR9 came
from the first review and R10 to R12 from a second review of the corrected architecture. Each fix
is part of *Crossbill-MFIB specification* or *Crossbill-MFIB interface*. A check marked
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

The reviews recomputed the following and found them sound: the field and port widths, the
4,112 entries and 44 macros, write ordering through the idle slot, the tie and RPF rules,
the read-modify-write slack, the die shape, the pin counts, the spine wiring, the IR split,
the scan chain lengths and the level sizes against what the sign-off command fits.
