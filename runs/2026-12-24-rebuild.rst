Rebuild on another machine
==========================

Commit 0d21c48 was built by one ``make signoff SIGNOFF_FLAGS=--record`` of a clean clone into
an empty build folder, on another machine with the same program versions as listed in
``tools/README.rst`` (synthesis 0.19.0, layout 0.25.0, simulator 2026-12-14, equivalence
0.14.0, Verilator 5.046, KLayout 0.30.8 and its Python module 0.30.12, signoff 1.6d). Commit
0d21c48 differs from the release, commit e16d173, in documents, run records, the own IR
check's workload start state and the partition's Liberty cell name. None of these changes a
layout, and the cell name leaves the partition's views byte-identical (commit f920a84). The
run started at 22:08 and ended at 02:26 on the next day (UTC), 4 hours 18 minutes.

Verdicts
--------

::

  SIGNOFF PASS mfib_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN mfib (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mfib_part_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN mfib_b (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The verdicts are the release run's. The tops are open on ``ir`` alone, with the same readings
(VDD and VSS, percent of the supply): 3.91 and 4.03 at revision A, 4.00 and 4.12 at
revision B. The solver's script in ``build/signoff/mfib/ir/`` sets each partition's power on
its instance and feeds the net at the M7 supply pins, as before, so the ``tool:`` rows of
``signoff/pending`` stand as they were.

``runs/signoff.csv`` as written by this run (``--record``) is byte for byte the committed one,
which the release run wrote: every figure of the four runs is the same.

Files
-----

The layouts and views are the release's (sha256, first 16 digits). CI's run (``.ci/run``
with an empty HOME, 23 of 23 steps passed in 15 minutes 13 seconds) on another clean clone
of the same commit on the rebuild's machine built the same files:

=========================================== ================ ================ ================
File                                        release run      this run         CI's build
=========================================== ================ ================ ================
``mfib_part/final.gds``                     fc96f53aa382530a fc96f53aa382530a fc96f53aa382530a
``mfib_part/final.def``                     40d7290b9f7c2792 40d7290b9f7c2792 40d7290b9f7c2792
``mfib_part/views/mfib_part_SS.lib``        c00313056b471831 c00313056b471831 c00313056b471831
``mfib/final.gds``                          3c8597b8d6e7ab80 3c8597b8d6e7ab80 3c8597b8d6e7ab80
``mfib/final.def``                          aee78d994c19764c aee78d994c19764c aee78d994c19764c
``mfib_part_b/final.gds``                   8699c46cb67d2b14 8699c46cb67d2b14 8699c46cb67d2b14
``mfib_b/final.gds``                        ae8185f153dc8473 ae8185f153dc8473 ae8185f153dc8473
=========================================== ================ ================ ================

Own checks
----------

::

  floorplan: 31 passed, 0 failed (partition), 45 passed, 0 failed (top); ENABLE CHECK PASS
  XCHECK PASS (RTL and netlists), SCAN SHIFT PASS (A and B)
  A: SS corner: insertion 635.7 ps, skew 77.6 ps; FF corner: insertion 415.6 ps, skew 72.1 ps
  A: func SS setup WNS 3.3 ps; worst hold WNS 2.7 ps (shift FF)
  A: SLVT 14.0% (partition), 13.3% (top); PASS IR drop: 0.612% within the 1.0% limit
  B: SS corner: insertion 634.0 ps, skew 75.5 ps; FF corner: insertion 414.2 ps, skew 70.4 ps
  B: func SS setup WNS 4.9 ps; worst hold WNS 2.7 ps (shift FF)
  B: 196 of 45,166 instances changed (0.43%), 0 of 32,319; SLVT 14.2% and 13.3%
  B: PASS IR drop: 0.636% within the 1.0% limit

These are the release run's figures.

Hand-off views
--------------

``make handoff``, run afterwards on the same build folder, built the views of both revisions
and levels and passed every check of its own in 1 minute 46 seconds: the pin order against the
DEF, GDS, LEF, netlist and SPEF, and each Liberty view's pins, arcs and supply, and each
level's views timed against the layout they came from (port slacks within 0.22 ps of the
layout's for the partition and 1.21 ps for the top, at every corner and revision).

What was not run
----------------

CI's early sign-off runs and flow gate are not part of ``make signoff``; CI ran them on the
same commit. The ``lock`` check is not applicable here, as in the release run, since no lock
folder stands beside the clone.
