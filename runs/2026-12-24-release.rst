Release 1.0
===========

Commit e16d173 was built by one ``make signoff SIGNOFF_FLAGS=--record`` of a clean clone into
an empty build folder. The run built both levels, judged the partition and then the top with
the sign-off command, ran the own checks of revision A, built revision B by the ECO rules,
judged its partition and top, and ran the own checks of revision B. It started at 16:00 and
ended at 20:15 (UTC), about four and a quarter hours, most of them in the tops' sign-off
runs, of which DRC took 100 minutes at revision A.

Before it, the same run had started on commit e9a9c47 and was stopped after the partition's
SIGNOFF PASS, when a trial build showed that the top's clock port buffer set the flat clock
insertion miss. Commit 5f0caba made that buffer a BUFx4f in place of a BUFx16f. It drives
only the clock mux a micron away, and the larger cell added about 6 ps at SS to every clock
path. The latest sink moved from 641.8 to 635.7 ps (revision A) and from 640.1 to 634.0 ps
(revision B), against 640 ps, so the ``clock_tree`` rows left ``signoff/pending``. The sizing
of the partition's clock gates, tried before, did not reach that sink: each row's gate drives
one root buffer of about 1 fF, and row 54's latest sink read 341.5 ps with ICGx1 and 342.1 ps
with ICGx4 in the partition's own timing.

Verdicts
--------

::

  SIGNOFF PASS mfib_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN mfib (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mfib_part_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN mfib_b (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The tops are open on ``ir`` alone::

  fail drop/VDD: 3.909 % (at most 1), 27.4 mV at u_part1 (438.912, 304.203) [open: tool: ...]
  fail drop/VSS: 4.0314 % (at most 1), 28.2 mV at u_part1 (438.912, 304.587) [open: tool: ...]
  fail drop/VDD: 3.9987 % (at most 1), 28 mV at u_part1 (438.912, 304.203) [open: tool: ...]   (revision B)
  fail drop/VSS: 4.1239 % (at most 1), 28.9 mV at u_part1 (438.912, 304.587) [open: tool: ...]   (revision B)

``lock`` is not applicable, in this run and in CI, since no lock folder stands beside the
checkout. The limits in ``signoff/mfib_part.limits.toml`` and ``signoff/mfib.limits.toml`` are
the locked ones, unchanged.

Figures
-------

========================================= ============ ============ ============ ============
Figure                                    A mfib_part  A mfib       B mfib_part  B mfib
========================================= ============ ============ ============ ============
setup slack, func, SS                     +7.1 ps      +60.7 ps     +1.0 ps      +39.2 ps
hold slack, worst mode and corner         +0.6 ps      +3.1 ps      +0.6 ps      +3.1 ps
clock skew at the level's registers       64.6 ps      54.0 ps      62.3 ps      54.0 ps
static IR drop, sign-off command          0.78%        4.03%        0.81%        4.12%
power, workload                           95.0 mW      418.4 mW     97.2 mW      428.2 mW
placed cells                              45,156       32,311       45,156       32,311
========================================= ============ ============ ============ ============

The own checks passed at both revisions::

  PASS clock tree: SS corner      insertion 635.7 ps, skew 77.6 ps   (B: insertion 634.0 ps, skew 75.5 ps)
  PASS flat timing                func SS setup +3.3 ps, worst hold +2.7 ps (shift FF)
  PASS IR drop: 0.612% within the 1.0% limit                          (B: 0.636%)
  SLVT 14.0% / 13.3% (A), 14.2% / 13.3% (B); ECO 196 of 45,166 and 0 of 32,319 instances
  XCHECK PASS (RTL and netlists), ENABLE CHECK PASS, SCAN SHIFT PASS, floorplan 31 and 45 passed

The release build, CI's clean build of the same commit and the trial build of the port
buffer change gave the same files (sha256, first 16 digits). The partition's files are those
of the layouts frozen at commit 85dc845, since nothing that builds them changed:

=========================================== ================ ================ ================
File                                        release run      CI's build       trial build
=========================================== ================ ================ ================
``mfib_part/final.gds``                     fc96f53aa382530a fc96f53aa382530a fc96f53aa382530a
``mfib_part/final.def``                     40d7290b9f7c2792 40d7290b9f7c2792 40d7290b9f7c2792
``mfib_part/views/mfib_part_SS.lib``        c00313056b471831 c00313056b471831 c00313056b471831
``mfib/final.gds``                          3c8597b8d6e7ab80 3c8597b8d6e7ab80 3c8597b8d6e7ab80
``mfib/final.def``                          aee78d994c19764c aee78d994c19764c aee78d994c19764c
``mfib_part_b/final.gds``                   8699c46cb67d2b14 8699c46cb67d2b14 8699c46cb67d2b14
``mfib_b/final.gds``                        ae8185f153dc8473 ae8185f153dc8473 ae8185f153dc8473
=========================================== ================ ================ ================

The hand-off views (``make handoff``) were built from the trial build's files, which are the
same bytes, and every view passed its checks; the release run does not build them.

A later CI run (``.ci/run``, 23 of 23 steps passed in 16 minutes) on a clean clone of commit
0bdeae4, which changes ``flow/write_views.tcl`` and the own IR check's workload run, built
the same seven files as in the table above, and the partition's LEF and its SS and FF views
the same as the release run's.

What was not run
----------------

The release run does not include the hand-off views, nor CI's early sign-off runs and the
flow gate, which CI ran on the same commit. The earlier release attempt on commit e9a9c47 was stopped and gives no verdict
of its tops.
