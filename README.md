# Crossbill-MFIB

Crossbill-MFIB is the multicast route lookup engine with RPF check of one ingress pipeline.
Every clock it takes a lookup from the parser, finds the highest-priority match of a
72-bit key {VRF, IPv4 source, IPv4 group} among the bucket that each partition's pivots
select and the 16 overflow entries (4,112 ternary entries in all), reads the winner's
result word, checks the ingress interface against the result's accepted RPF interfaces and
sends the response to the replication engine 14 cycles later. Configuration reads and writes
travel in-band on the same 192-bit buses. The design is built in ASAP7: a top level (`mfib`)
with the decoder, a 16-entry overflow table, the merge and a 4,096-word result table in four
2048x39 macros, and four copies of one hardened search partition (`mfib_part`) that hold 64
pivots and 64 buckets of 16 entries in ten 64x256 macros each. Revision A runs at 1.30 GHz;
revision B reaches 1.35 GHz by timing ECO on revision A's routed layouts.

![Top level, standard cells by unit](runs/mfib_units.png)

## Targets and results

Release 1.1 stays the release and the default of `make`. A compact top of at most
200,000 um2 at 2:1 was tried in three outlines after it (record *Compact top outline* in
`runs/`), and none reaches that size: with the result macros rotated in the spine (176,544
um2) no router reaches their pins, and upright the best outline, the two macro pairs one above
the other east of the partitions (`make TOP_MEMORIES=column`, 223,951 um2), misses the goal by
12% and is no better than release 1.1 on the clock's insertion delay. The goal is open in
`signoff/pending` at both revisions. No whole sign-off run was made of this commit, whose
default build gives release 1.1's top byte for byte (its final DEF and GDS by checksum) and
whose partition is release 1.1's; release 1.1, at its commit, is signed off as below.

Release 1.1 is commit c1cb163. It differs from release 1.0 (commit e16d173) in the top's
supply grid (commit 035279f), which mends the top's static IR drop as the sign-off command
reads it, and in the comments, records and documents around it; the partitions' layouts are
the same bytes. The figures come from the release run, one
`make signoff SIGNOFF_FLAGS=--record` of a clean checkout of commit c1cb163 into an empty
build folder (record *Release 1.1* in `runs/`). It holds the whole sign-off runs (`signoff
run`, 4 jobs) of both levels and revisions, `build/signoff/mfib_part`, `build/signoff/mfib`,
`build/signoff/mfib_part_b` and `build/signoff/mfib_b`, recorded in `runs/signoff.csv`, and
the own checks `make own-checks` and `make own-checks-b` on the same layouts. Release 1.0 and
a rebuild of it on another machine (records *Release 1.0* and *Rebuild on another machine*)
were open on that IR drop.

| Target | Limit | Rev. A `mfib_part` | Rev. A `mfib` | Rev. B `mfib_part` | Rev. B `mfib` |
|---|---|---|---|---|---|
| clock period | 769.2 ps (A), 740.7 ps (B) | 769.2 ps | 769.2 ps | 740.7 ps | 740.7 ps |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| setup slack, func, SS | >= 0 | +7.1 ps | +44.7 ps | +1.0 ps | +16.1 ps |
| hold slack, worst mode and corner | >= 0 | +0.6 ps | +3.3 ps | +0.6 ps | +3.3 ps |
| static IR drop, worst rail, sign-off command | 2% partition, 1% top | 0.78% | 0.75% | 0.81% | 0.77% |
| static IR drop of the top, own check (`make ir-check`) | 1% | | 0.614% | | 0.638% |
| clock skew at the level's own registers (sign-off) | 120 ps through the hierarchy | 64.6 ps | 57.1 ps | 62.3 ps | 57.1 ps |
| flat clock insertion, SS | <= 640 ps | | 634.7 ps | | 633.0 ps |
| flat clock skew, SS | <= 120 ps | | 78.3 ps | | 76.1 ps |
| flat timing, both modes, SS and FF | slack >= 0 | | met (setup +3.3 ps, hold +3.2 ps) | | met (setup +4.9 ps, hold +3.0 ps) |
| SLVT share of cells | <= 32% | 14.0% | 12.4% | 14.2% | 12.4% |
| instances changed by the ECO | <= 3% | | | 196 of 45,166 (0.43%) | 0 of 32,485 |
| throughput, latency | 1 a clock, <= 16 | 100%, 14 cycles (bench) | same | same | same |
| partition utilization, routed | 62% | 62.6% | | 62.6% | |
| outline | about 2:1 | 273.888 x 105.840 um | 715.824 x 358.560 um (2.0:1) | same | same |
| die area goal | 31,000 / 260,000 um2 | 28,988 um2 | 256,666 um2 | same | same |
| die area goal of the compact top (open) | 200,000 um2 | | 256,666 um2; best compact outline 223,951 um2 | | same |
| synthesized cells | 57,000 / 36,000 planned at most | 28,281 | 17,860 (own logic) | same | same |
| mutants caught, all / control | 85% / 70% | 93% / 95% | 100% / 95% | 93% / 95% | 100% / 95% |
| coverage, lines and branches | 90% | 100% / 100% | 100% / 100% | same | same |
| DRC and LVS | clean | clean | clean | clean | clean |

## What is closed and what is open

Both revisions are signed off at release 1.1: SIGNOFF PASS at `mfib_part` and `mfib` for
revision A at 1.30 GHz and for revision B at 1.35 GHz, from the one release run, with no row
in `signoff/pending` at that commit, and every own check passes at both revisions.

RTL freeze stands at commit cf017bf; the one RTL change since, commit 4b1a940, dropped the
partition's `rtn_rd_valid` port, whose stuck-at-1 mutant survived because the top left the
pin open. Netlist and layout freeze is declared at commit e16d173, the release: its layouts
are the frozen reference of the revision B ECO, with the RTL, the latency of 14 cycles, the
floorplan, the macro placement, the pins and their order and the clock tree cells as they
stand there. It moved from commit 85dc845 when the top's clock port buffer went from a
BUFx16f to a BUFx4f (commit 5f0caba), which brought the flat clock insertion under its limit,
and the top's part of it moved again to commit c1cb163, release 1.1: the grid change of
commit 035279f, whose reason is the sign-off IR report, laid the top's cells, clock tree and
wires out anew on the same floorplan, macro placement, pins and pin order. The partition's
layouts did not change. The 3% of revision B is taken against 45,166 instances of the
partition and 32,485 of the top (fill, decap and taps aside).

Closed:

- the specification, the interface specification (with the bucket macros' activity), the
  design review table and the integration notes in `doc/`;
- the RTL of both levels at full size, the testbench (11 runs), coverage of 100%, mutants at
  both levels, and the own check of the bucket macros' activity that catches the survivors no
  port shows;
- a repeatable build: a stage reruns when the content of its inputs changes, the GDS carries
  no time stamps, and the release run, CI's clean build, a trial build and a rebuild on
  another machine gave the same files;
- the partition's hold repair (8,435 hold buffers, from 16,555) and its outline at 62.6%
  routed utilization;
- the scan-only paths out of the functional mode, with their proof, and the scan enables
  timed in layout; the flow gate passes at both levels with no pending row;
- the top's static IR drop at sign-off, 0.75% on each rail at revision A against its 1% share,
  by M7 straps that cross every partition supply pin within 0.064 um of its middle and V6
  arrays of 3 x 7 cuts (record *Top grid at the partitions' supply pins*), where release 1.0
  read about 4% and listed it as a `tool:` row;
- the partition and the top of both revisions, the flat clock tree and flat timing across
  the hierarchy in both modes at SS and FF, the scan shift through all 40 chains, the reset
  X-check and the SLVT share, on both revisions;
- revision B by three ECO rounds at the partition (196 instances, 0.43%, each round proved
  equivalent) and none at the top;
- the hand-off views of both revisions and levels (`make handoff`);
- CI from a clean checkout through routing, GDS and the ECO at both levels, 23 steps.

Open: the compact top's die area of at most 200,000 um2 (`mfib:goals:die_area_um2` and
`mfib_b:goals:die_area_um2` in `signoff/pending`). The default outline is release 1.1's,
256,666 um2. The three outlines tried, their figures and what limits them are in the record
*Compact top outline* and in rows R15 to R24 of the design review: no router reaches the
result macros' pins when the macros are rotated, and upright they need at least about 221,300
um2 at 2:1 within 0.1. The best compact outline that routes stays buildable (`make
TOP_MEMORIES=column`); its revision A top had one whole sign-off run (`make signoff
TOP_MEMORIES=column` of commit 94e4ac2), in which every check of the design passed, setup at
+85.4 ps and hold at +2.1 ps, the record check failed on the figures that the outline changes,
and the goal stayed open. Its revision B was built by the same ECO rounds, which changed none
of the top's instances, and its top's whole sign-off run (`signoff run` of
`signoff/mfib_b.toml` on the same build) ended the same way (setup +56.8 ps,
hold +2.1 ps, IR 0.77%, every check of the design passed, the record check failed and the goal
open); its own checks passed.

Noticed and left as they are: the partition's global route leaves 2,449 tracks of overflow,
over the bucket macros on M6, which detailed routing clears; the partition's own skew (64.6 ps
at sign-off) is over its 50 ps share of the 120 ps budget, which the whole tree meets; the die
keeps its 2:1 outline with a spine of 144.7 um where the wires need about 35 um; the short M7
supply pair at x = 295.6 um is one that the grid generator adds off the pitch in the channel
between the partitions' halos (record *Top grid at the partitions' supply pins*), and the
straps of the pitch are complete; the own IR check with 0.2 activity on every net and no
workload, a case that is not the specification's, reads 0.991% on the new grid (1.143% on
release 1.0's), at clock leaf buffers beside the result macros, within 0.01 point of the top's
1% share.

## Building

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`, by
default `/opt/orfs/flow`) with its ASAP7 platform, a Python with KLayout's module
(`$PYTHON_EXE`), and the synthesis, layout, simulation and equivalence programs that
[tools/README.rst](tools/README.rst) names, with the step that each of them runs.

| Command | What it does |
|---|---|
| `make` | synthesis and layout of both levels to GDS, with the partition's views for the top |
| `make eco-part`, `make eco-top` | revision B: the ECO rounds on copies of the routed revision A databases |
| `make handoff` | the hand-off views of both revisions and levels in `build/handoff/` |
| `make pictures` | the cell and congestion pictures of both levels |
| `make TOP_MEMORIES=column` (or `spine`) | the top with a compact arrangement of its result macros in place of release 1.1's row (record *Compact top outline*); `spine` stops at global routing |
| `make ci` | the test command, run by `.ci/run`: bench, mutants, synthesis, layout through routing and GDS, the flow's gate, equivalence, early sign-off, floorplan check, reset X-check, macro activity check, scan shift, clock tree, flat timing, SLVT share and the ECO of both levels; it ends with a line `N passed, N failed` |
| `make signoff` | both revisions built where their inputs changed, the sign-off command on each partition and then its top, and the own checks of each revision (`make own-checks`, `make own-checks-b`), the top's IR-drop check (`make ir-check`, `make ir-check-b`) among them |

Build results go to `build/`, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/`, `model/`, `tests/cases/` | the testbenches, the Python reference model, and the generated vectors with their generator |
| `constraints/` | SDC by level and mode (`func`, `shift`), and the layout flow's own SDC |
| `flow/` | floorplan generation, layout hooks and settings of both levels, and the hand-off view scripts |
| `eco/` | the revision B ECO round and view scripts |
| `scripts/` | the project's own checks, the change count of the ECO and the pictures |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table (`runs/index.rst`), run records, layout pictures and report excerpts |
| `tools/` | everything that names the tools, with their versions |
