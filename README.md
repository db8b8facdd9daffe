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

Release 1.2 is the layout that commit 5be9a79 and every later commit build. The bucket and
result macros, which have only a typical timing view, carry the specification's 10% derate on
their delays and on their setup and hold checks at both levels and in flat timing. The
sign-off figures come from four whole sign-off runs (`signoff run --record`, 4 jobs, 8 for the
revision B top) of one build, `build/signoff/mfib_part`, `build/signoff/mfib`,
`build/signoff/mfib_part_b` and `build/signoff/mfib_b`, recorded in `runs/signoff.csv`, and the
own checks' figures from `make own-checks` and `make own-checks-b` on the same layouts (flat
timing from its run of commit 75cbfb1, record *Flat timing with the bucket macros derated*
in `runs/`). They were made level by level, not by one `make signoff` of a clean checkout; a
clean clone of commit 5be9a79 builds the same layout files. Setup and hold slacks are
estimates: the paths into and out of the 44 macros, some within a few picoseconds of the
worst, rest on their typical-only view, and the top reads the partitions through their
timing views.

| Target | Limit | Rev. A `mfib_part` | Rev. A `mfib` | Rev. B `mfib_part` | Rev. B `mfib` |
|---|---|---|---|---|---|
| clock period | 769.2 ps (A), 740.7 ps (B) | 769.2 ps | 769.2 ps | 740.7 ps | 740.7 ps |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN (goal) | SIGNOFF PASS | SIGNOFF OPEN (goal) |
| setup slack, func, SS (estimate) | >= 0 | +11.1 ps | +56.4 ps | +3.2 ps | +27.9 ps |
| hold slack, worst mode and corner (estimate) | >= 0 | +4.4 ps | +2.6 ps | +4.4 ps | +2.6 ps |
| static IR drop, worst rail, sign-off command | 2% partition, 1% top | 0.70% | 0.76% | 0.73% | 0.77% |
| static IR drop of the top, own check (`make ir-check`) | 1% | | 0.599% | | 0.623% |
| clock skew at the level's own registers (sign-off) | 120 ps through the hierarchy | 58.5 ps | 49.4 ps | 58.6 ps | 49.4 ps |
| bus port registers from the mean clock arrival, SS (sign-off) | 5% of the period | 34.8 ps | 36.2 ps | 35.0 ps | 36.2 ps |
| flat clock insertion, SS | <= 640 ps | | 615.3 ps | | 615.3 ps |
| flat clock skew, SS | <= 120 ps | | 83.5 ps | | 83.4 ps |
| flat timing, both modes, SS and FF | slack >= 0 | | met (setup +6.2 ps, hold +2.5 ps) | | met (setup +5.9 ps, hold +2.5 ps) |
| SLVT share of cells | <= 32% | 15.2% | 10.5% | 15.3% | 10.5% |
| instances changed by the ECO | <= 3% | | | 73 of 43,161 (0.17%) | 0 of 33,543 |
| throughput, latency | 1 a clock, <= 16 | 100%, 14 cycles (bench) | same | same | same |
| partition utilization, routed | 62% | 60.7% | | 60.7% | |
| outline | about 2:1 | 273.888 x 105.840 um | 715.824 x 358.560 um (2.0:1) | same | same |
| die area goal | 31,000 / 260,000 um2 | 28,988 um2 | 256,666 um2 | same | same |
| die area goal of the compact top (open) | 200,000 um2 | | 256,666 um2; best compact outline 223,951 um2 | | same |
| synthesized cells | 57,000 / 36,000 planned at most | 28,276 | 17,827 (own logic) | same | same |
| mutants caught, all / control | 85% / 70% | 93% / 95% | 100% / 95% | 93% / 95% | 100% / 95% |
| coverage, lines and branches | 90% | 100% / 100% | 100% / 100% | same | same |
| DRC and LVS | clean | clean | clean | clean | clean |

## What is closed and what is open

Release 1.2 gives SIGNOFF PASS at `mfib_part` for both revisions. At `mfib` both revisions
give SIGNOFF OPEN on the compact top's die-area goal alone: every check of the design passed
(28 at revision A, and 29 at revision B, where the frozen-layout check is among them), and the
goal's row in `signoff/pending` is the only item open. Every own check passes at both
revisions.

RTL freeze is at commit cf017bf, and commit 4b1a940 is the one RTL change since (the
partition's `rtn_rd_valid` port removed). Netlist and layout freeze is at commit 5be9a79
(release 1.2). Its layouts are the frozen reference of the revision B ECO, with the RTL, the
latency of 14 cycles, the floorplan, the macro placement, the pins and their order and the
clock tree cells as they stand there. The 3% of revision B is taken against 43,161 instances
of the partition and 33,543 of the top (fill, decap and taps aside).

Closed:

- the specification, the interface specification (with the bucket macros' activity), the
  design review table and the integration notes in `doc/`;
- the RTL of both levels at full size, the testbench (11 runs), coverage of 100%, mutants at
  both levels, and the own check of the bucket macros' activity that catches the survivors no
  port shows;
- a repeatable build: a stage reruns when the content of its inputs changes, the GDS carries
  no time stamps, and CI's clean builds gave the same files as the builds that were signed off;
- the macros' setup and hold checks derated by 10% in every mode of both levels and in flat
  timing, met at both revisions;
- the partition's hold repair (5,990 hold buffers) and its outline at 60.7% routed
  utilization;
- the scan-only paths out of the functional mode, with their proof, and the scan enables
  and scan inputs timed in layout over the shift period; the flow gate passes at both levels
  with no pending row;
- the top's static IR drop at sign-off within its 1% share, by M7 straps that cross every
  partition supply pin within 0.064 um of its middle and V6 arrays of 3 x 7 cuts (record *Top
  grid at the partitions' supply pins*);
- the partition and the top of both revisions, the flat clock tree and flat timing across
  the hierarchy in both modes at SS and FF, the scan shift through all 40 chains, the reset
  X-check and the SLVT share, on both revisions;
- revision B by ECO rounds at the partition (73 instances, 0.17%, of them 24 registers given
  the SLVT or the size 4 flop in place, each round proved equivalent) and none at the top;
- the hand-off views of both revisions and levels (`make handoff`);
- CI from a clean checkout through routing, GDS and the ECO at both levels, 23 steps.

Open: the compact top's die area of at most 200,000 um2 (`mfib:goals:die_area_um2` and
`mfib_b:goals:die_area_um2` in `signoff/pending`). The default outline is 256,666 um2. The
three outlines tried, their figures and what limits them are in the record *Compact top
outline* and in rows R15 to R24 of the design review: no router reaches the result macros'
pins when the macros are rotated, and upright they need at least about 221,300 um2 at 2:1
within 0.1. The best compact outline that routes stays buildable (`make
TOP_MEMORIES=column`); its whole sign-off runs were made under release 1.1's constraints only:
every check of the design passed, the record check failed on the figures that the outline
changes, and the goal stayed open at both revisions.

Noticed and left as they are: the partition's global route ends with a congestion total of
9,216, 6,540 of it on M6, which detailed routing clears; the
partition's own skew (58.5 ps at sign-off) is over its 50 ps share of the 120 ps budget, which
the whole tree meets; the top's bus port registers stand 36.2 ps from the mean clock arrival
at revision B, against the 37.0 ps that its period allows, since the clock tree step balances
the west strip's tap on its placement estimate and the routed tree brings the strip's
registers later; the partition's output registers stand up to 150 um from their pins, which
the ECO's register changes make up for at revision B; the die keeps its 2:1 outline with a
spine of 144.7 um where the wires need about 35 um; the short M7 supply pair at x = 295.6 um
is one that the grid generator adds off the pitch in the channel between the partitions'
halos, and the straps of the pitch are complete.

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
| `make TOP_MEMORIES=column` (or `spine`) | the top with a compact arrangement of its result macros in place of the default row (record *Compact top outline*); `spine` stops at global routing |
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
