# Crossbill-MFIB

Crossbill-MFIB is the multicast route lookup engine with RPF check of one ingress pipeline.
Every clock it takes a lookup from the parser, finds the highest-priority match of a
72-bit key {VRF, IPv4 source, IPv4 group} among 4,112 ternary entries, reads the winner's
result word, checks the ingress interface against the result's accepted RPF interfaces and
sends the response to the replication engine 14 cycles later. Configuration reads and writes
travel in-band on the same 192-bit buses. The design is built in ASAP7: a top level (`mfib`)
with the decoder, a 16-entry overflow table, the merge and a 4,096-word result table in four
2048x39 macros, and four copies of one hardened search partition (`mfib_part`) that hold 64
pivots and 64 buckets of 16 entries in ten 64x256 macros each.

![Routed top level](runs/mfib_routed.png)

## Targets and results

Revision A, 1.30 GHz. The figures come from the whole sign-off runs of 24 December on the
layouts that commit fa0c858 builds (`build/signoff/mfib_part`, SIGNOFF PASS, and
`build/signoff/mfib`, see below), and from the project's own checks on the same layouts
(`make own-checks`). The records in `runs/` give the details.

| Target | Limit | Partition `mfib_part` | Top `mfib` |
|---|---|---|---|
| setup slack at 769.2 ps, SS | >= 0 | +3.8 ps | +12.0 ps |
| hold slack, worst corner | >= 0 | +18.1 ps (FF) | +1.4 ps (FF) |
| shift mode, scan_clk 100 MHz | slack >= 0 | met | met |
| throughput | one lookup a clock | 100% (bench, workload run) | same |
| latency | <= 16 cycles | 14 (bench) | same |
| clock insertion, flat, SS | <= 640 ps | | 607 ps (`make clock-report`) |
| clock skew, flat, SS | <= 120 ps | 81 ps within a partition | 108 ps |
| SLVT share of cells | <= 32% | 8.9% | 10.0% (`scripts/vt_share.py`) |
| static IR drop | 2% partition, 1% top | 0.58% | 0.60% |
| partition utilization, routed | 62% | 64.9% | |
| channel between partition columns | <= 12 um, no cells | | 11.7 um, blocked |
| outline | about 2:1 | 273.9 x 108.0 um | 715.8 x 358.6 um (2.0:1) |
| routing layers | M1-M6 / M1-M7 | M1-M6 | M1-M7 |
| router and DRC violations | 0 | 0 / 0 | 0 / 0 |
| mutants caught, all / control | 85% / 70% | 93% / 90% | 100% / 95% |
| coverage, lines and branches | 90% | 100% / 100% | 100% / 100% |
| synthesized cells | planned 72,000 / 31,000 | 28,311 | 17,812 (own logic) |

Revision B (1.35 GHz by timing ECO on the routed revision A databases) has not been started.
At 740.7 ps the layout flow's own timing reads -23.8 ps at the partition and -16.3 ps at the
top, so revision B needs its ECO rounds.

## What is closed and what is open

RTL freeze is declared at commit cf017bf, the last commit that changed `rtl/`: no sign-off
report, review or failing test has called for an RTL change since, and every later change is
in constraints, scripts, tests and documents. From here an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

Closed for revision A:

- the specification, the interface specification, the design review table and the
  integration notes in `doc/`;
- the RTL of both levels at full size, with `ENTRIES_PER_BUCKET` = 16;
- the testbench (11 runs), line and branch coverage of 100%, and mutants at both levels;
- the partition `mfib_part`: SIGNOFF PASS, recorded in `runs/signoff.csv`;
- the top `mfib`: the whole sign-off run passed 28 checks and failed only `levels`, because
  the partition's GDS was written again by a later, identical rebuild after the partition's
  own passing run; the top is therefore not signed off until the partition's run is repeated
  on the current file (`mfib:levels` in `signoff/pending`, `runs/2026-12-24-top-signoff.rst`);
- the project's own checks: reset X-check, scan shift through all 40 chains, flat clock
  insertion and skew, SLVT share, and the floorplan check;
- CI from a clean checkout through routing and GDS at both levels, with the flow's gate and
  equivalence of each level's final netlist with its RTL (20 steps, about 11 minutes).

Open:

- revision B at 1.35 GHz: the ECO rounds have not been started;
- flat timing across the hierarchy misses setup by 1.2 ps at SS in func mode, on a scan
  input into a partition's first chain flop (`flat_timing` in `signoff/pending`);
- the layout constraints leave the scan enables untimed, and the flow's own timing of the
  top reads -0.6 ps where sign-off passes (`flow_*` rows in `signoff/pending`);
- the die keeps its 2:1 outline with a spine of 139.6 um, where the wires need about 35 um,
  because the partitions came out flat; the partition's own clock skew (81 ps) is over its
  50 ps share of the 120 ps budget, which the whole tree still meets.

The run records in `runs/` give the paths, causes and figures behind each of these.

## Building

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`) with
its ASAP7 platform, and the synthesis, layout, simulation and equivalence programs that
[tools/README.rst](tools/README.rst) names, with the step that each of them runs.

| Command | What it does |
|---|---|
| `make` | synthesis and layout of both levels to GDS, with the partition's views for the top |
| `make ci` | the test command, run by `.ci/run`: bench, mutants, synthesis, layout through routing and GDS, the flow's gate, equivalence, early sign-off, floorplan check, reset X-check, scan shift, clock tree and SLVT share; it ends with a line `N passed, N failed` |
| `make signoff` | every level rebuilt to GDS, the sign-off command on the partition and then the top, then `make own-checks` |

Build results go to `build/`, which is never committed. The items that are not met yet stand
in `signoff/pending`, each with its figure and cause.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/`, `model/`, `tests/cases/` | the testbenches, the Python reference model, and the generated vectors with their generator |
| `constraints/` | SDC by level and mode (`func`, `shift`), and the layout flow's own SDC |
| `flow/` | floorplan generation, layout hooks and settings of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table (`runs/index.rst`), run records, layout pictures and report excerpts |
| `tools/` | everything that names the tools, with their versions |
