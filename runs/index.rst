Runs
====

One row for each run that decided something. Slack figures are at SS for setup and the worse
of SS and FF for hold, at 769.2 ps (740.7 ps in the rows marked B), in ps. "flow" figures
come from the layout flow's own timing with extracted wires, "sign-off" figures from the sign-off command. DRC is the
router's own count of violations. Area is the standard-cell area without fill, taps and
macros.

=========== ========= ========== ================ ========== ======== ======== ======== ===== ========= ===================================
Date        Commit    Level      Stage reached    WNS        TNS      Hold     Overflow DRC   Area um2  Record
=========== ========= ========== ================ ========== ======== ======== ======== ===== ========= ===================================
2026-12-23  cf017bf   both       synthesis        +1 (est.)  0        n/a      n/a      n/a   n/a       2026-12-23-first-synthesis.rst
2026-12-23  9cd8e20   mfib_part  placement        +21.9      0        n/a      n/a      n/a   n/a       2026-12-24-partition-signoff.rst
2026-12-23  9cd8e20   mfib       placement        -15.2      -18.1    n/a      n/a      n/a   n/a       2026-12-24-top-clock-tree.rst
2026-12-23  49204d8   mfib_part  sign-off, FAIL   +3.8       0        +18.1    2,883    0     7,674     2026-12-24-partition-signoff.rst
2026-12-23  49204d8   mfib       routed           +65.1      0        -19.5    n/r       0     n/a       2026-12-24-top-clock-tree.rst
2026-12-24  0cb2452   mfib_part  sign-off, PASS   +3.8       0        +18.1    2,883    0     7,674     2026-12-24-partition-signoff.rst
2026-12-24  14141f8   mfib_part  sign-off, PASS   +3.8       0        +18.1    2,883    0     7,674     2026-12-24-partition-signoff.rst
2026-12-24  b7b0e8f   mfib       routed, trunk    -25.7      -79.1    -2.9     n/r       0     n/a       2026-12-24-top-clock-tree.rst
2026-12-24  387fb00   mfib       routed, repair   -16.8      -31.8    +2.4     4        0     n/a       2026-12-24-top-clock-tree.rst
2026-12-24  6d21726   mfib       routed, scan out -0.6       -0.6     +2.3     4        0     n/a       2026-12-24-top-signoff.rst
2026-12-24  fa0c858   mfib       sign-off         +12.0      0        +1.4     4        0     n/a       2026-12-24-top-signoff.rst
2026-12-24  ed262f3   mfib_part  routed           +10.2      0        +3.0     n/r      0     n/a       2026-12-24-revision-a-closure.rst
2026-12-24  85dc845   mfib_part  sign-off, PASS   +7.1       0        +0.6     2,449    0     7,029     2026-12-24-revision-a-closure.rst
2026-12-24  85dc845   mfib       routed           +23.5      0        +2.5     171      0     n/a       2026-12-24-revision-a-closure.rst
2026-12-24  85dc845   mfib       sign-off, OPEN   +60.7      0        +2.9     171      0     4,989     2026-12-24-revision-a-closure.rst
2026-12-24  badfc61   mfib_part  B, sign-off PASS +1.0       0        +0.6     2,449    0     n/a       2026-12-24-revision-b-eco.rst
2026-12-24  badfc61   mfib       B, sign-off OPEN +32.2      0        +2.9     171      0     n/a       2026-12-24-revision-b-eco.rst
2026-12-24  e16d173   mfib_part  sign-off, PASS   +7.1       0        +0.6     2,449    0     7,029     2026-12-24-release.rst
2026-12-24  e16d173   mfib       sign-off, OPEN   +60.7      0        +3.1     184      0     4,987     2026-12-24-release.rst
2026-12-24  e16d173   mfib_part  B, sign-off PASS +1.0       0        +0.6     2,449    0     7,031     2026-12-24-release.rst
2026-12-24  e16d173   mfib       B, sign-off OPEN +39.2      0        +3.1     184      0     4,987     2026-12-24-release.rst
2026-12-24  0d21c48   mfib_part  sign-off, PASS   +7.1       0        +0.6     2,449    0     7,029     2026-12-24-rebuild.rst
2026-12-24  0d21c48   mfib       sign-off, OPEN   +60.7      0        +3.1     184      0     4,987     2026-12-24-rebuild.rst
2026-12-24  0d21c48   mfib_part  B, sign-off PASS +1.0       0        +0.6     2,449    0     7,031     2026-12-24-rebuild.rst
2026-12-24  0d21c48   mfib       B, sign-off OPEN +39.2      0        +3.1     184      0     4,987     2026-12-24-rebuild.rst
2026-12-25  035279f   mfib       routed, grid     +35.7      0        +3.4     145      0     n/a       2026-12-25-top-grid.rst
2026-12-25  c1cb163   mfib_part  sign-off, PASS   +7.1       0        +0.6     2,449    0     7,029     2026-12-25-release.rst
2026-12-25  c1cb163   mfib       sign-off, PASS   +44.7      0        +3.3     145      0     4,999     2026-12-25-release.rst
2026-12-25  8fbba41   mfib       placed, spine    +59.9      0        n/a      n/a      n/a   n/a       2026-12-25-compact-top.rst
2026-12-25  7e51b5e   mfib       routed, column   +15.8      0        +2.2     2        0     n/a       2026-12-25-compact-top.rst
2026-12-25  94e4ac2   mfib       sign-off, column +85.4      0        +2.1     2        0     4,939     2026-12-25-compact-top.rst
2026-12-25  94e4ac2   mfib       B, sign-off, col +56.8      0        +2.1     2        0     4,939     2026-12-25-compact-top.rst
2026-12-25  c1cb163   mfib_part  B, sign-off PASS +1.0       0        +0.6     2,449    0     7,031     2026-12-25-release.rst
2026-12-25  c1cb163   mfib       B, sign-off PASS +16.1      0        +3.3     145      0     4,999     2026-12-25-release.rst
2026-12-26  7ec1523   mfib       routed, derate   +27.4      0        +2.5     n/r      0     n/a       2026-12-26-macro-check-derate.rst
2026-12-26  7ec1523   mfib_part  B, routed        -6.0       -7.0     +2.7     9,216    0     n/a       2026-12-26-macro-check-derate.rst
2026-12-26  none      mfib_part  routed, pins     -5.7       -251.4   +2.9     n/r      0     n/a       2026-12-26-macro-check-derate.rst
2026-12-26  none      mfib_part  B, routed, pins  -30.5      -649.9   +3.0     n/r      0     n/a       2026-12-26-macro-check-derate.rst
2026-12-26  3c2d948   mfib_part  sign-off, PASS   +11.1      0        +4.4     9,216    0     6,818     2026-12-26-macro-check-derate.rst
2026-12-26  161cc18   mfib_part  B, sign-off PASS +3.2       0        +4.4     9,216    0     6,818     2026-12-26-macro-check-derate.rst
2026-12-26  20f82a1   mfib       routed, skew     +67.9      0        +2.5     n/r      0     n/a       2026-12-26-macro-check-derate.rst
2026-12-26  5be9a79   mfib       sign-off, OPEN   +56.4      0        +2.6     7        0     5,103     2026-12-26-macro-check-derate.rst
2026-12-26  5be9a79   mfib       B, sign-off OPEN +27.9      0        +2.6     7        0     5,103     2026-12-26-macro-check-derate.rst
2026-12-26  75cbfb1   flat       flat timing      +6.2       0        +2.5     n/a      n/a   n/a       2026-12-26-flat-timing-derate.rst
2026-12-26  75cbfb1   flat       B, flat timing   +5.9       0        +2.5     n/a      n/a   n/a       2026-12-26-flat-timing-derate.rst
=========== ========= ========== ================ ========== ======== ======== ======== ===== ========= ===================================

Overflow is the global router's final count of tracks over capacity, read from the last
global route log of each level; "n/r" marks a run whose log was not kept. The partition was
detailed-routed with its 2,883 left, and the router finished with no violation.

The top's first routed row (49204d8) was read without extracted wires and with partition
views that missed their clock tree wires; read again with both, its setup was -160.7 ps and
its hold -25.6 ps (see the clock tree record).

The top's own IR-drop check, which stood in for the sign-off command's reading of the top
until the grid change of commit 035279f, has its record in ``2026-12-24-top-ir-drop.rst``;
the change and its readings are in ``2026-12-25-top-grid.rst``. The routed row of commit
035279f gives the layout flow's own timing.

The rows of commit 0d21c48 come from a rebuild of the whole project on another machine with
the same program versions (``2026-12-24-rebuild.rst``): the same seven layout and view files
by checksum, and the same verdicts and figures as the release run.

The spine and column rows are compact outlines of the top (``make TOP_MEMORIES=spine`` and
``column``), which did not replace release 1.1's (``2026-12-25-compact-top.rst``). The spine
outline stopped at pin access in global routing, and its slack is the placed estimate. The
column outline's sign-off run at revision A ended SIGNOFF FAIL on the record check alone,
whose figures are release 1.1's, with its die-area goal open, and its whole run at revision B
ended the same way.
``mfib_column_units.png`` and ``mfib_column_congestion.png`` draw the column outline's layout.

The rows of 2026-12-26 are the layouts under the derated macro checks
(``2026-12-26-macro-check-derate.rst``). The "pins" rows are a trial that put the partition's
output registers next to their pins; it was not kept, and no commit holds it. Their global
route totals were not read. From these rows on, the partition's overflow figure is the
global route's last congestion total.

The "flat" rows are flat timing across the hierarchy on the release 1.2 layouts, with the
bucket macros' derates (``2026-12-26-flat-timing-derate.rst``); they change no layout.

Pictures: ``mfib_part_units.png`` and ``mfib_units.png`` draw the standard cells of the
layouts of commit 5be9a79 (release 1.2) by unit, and ``mfib_part_congestion.png`` and
``mfib_congestion.png`` their global routes' congestion (``make pictures``, by
``scripts/layout_picture.py``).
``signoff.csv`` holds the figures of the last recorded sign-off run of each level.
