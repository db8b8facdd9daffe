Release 1.1
===========

Commit c1cb163 was built by one ``make signoff SIGNOFF_FLAGS=--record`` of a clean clone into
an empty build folder. The run built both levels, judged the partition and then the top with
the sign-off command, ran the own checks of revision A, built revision B by the ECO rules,
judged its partition and top, and ran the own checks of revision B. It started at 05:14 and
ended at 08:56 (UTC), 3 hours 42 minutes. Commit c1cb163 differs from release 1.0, commit
e16d173, in the top's supply grid (commit 035279f, record *Top grid at the partitions' supply
pins*), the removal of the two ``tool:`` rows that it mends (commit 8fb461a), comments of the
own IR check, and the documents and records of release 1.0's rebuild.

Verdicts
--------

::

  SIGNOFF PASS mfib_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mfib: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mfib_part_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mfib_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``signoff/pending`` holds no row. ``lock`` is not applicable, in this run and in CI, since no
lock folder stands beside the checkout; ``signoff lock`` on the working copy compares the
limits files with the locked ones and passes. ``record`` wrote the figures into
``runs/signoff.csv``, whose changes against release 1.0 are the top's rows alone.

The tops' ``ir`` items::

  drop/VDD: 0.75471 % (at most 1), 5.28 mV at u_part0 (153.36, 304.203)
  drop/VSS: 0.75471 % (at most 1), 5.28 mV at u_part0 (153.36, 304.587)
  drop/VDD: 0.772 % (at most 1), 5.4 mV at u_part0 (153.36, 304.203)     (revision B)
  drop/VSS: 0.772 % (at most 1), 5.4 mV at u_part0 (153.36, 304.587)     (revision B)

Figures
-------

========================================= ============ ============ ============ ============
Figure                                    A mfib_part  A mfib       B mfib_part  B mfib
========================================= ============ ============ ============ ============
setup slack, func, SS                     +7.1 ps      +44.7 ps     +1.0 ps      +16.1 ps
hold slack, worst mode and corner         +0.6 ps      +3.3 ps      +0.6 ps      +3.3 ps
clock skew at the level's registers       64.6 ps      57.1 ps      62.3 ps      57.1 ps
static IR drop, sign-off command          0.78%        0.75%        0.81%        0.77%
power, workload                           95.0 mW      418.5 mW     97.2 mW      428.2 mW
placed cells                              45,156       32,477       45,156       32,477
========================================= ============ ============ ============ ============

The top's setup slack at SS fell from +60.7 to +44.7 ps at revision A and from +39.2 to
+16.1 ps at revision B against release 1.0, since the grid change laid the top's cells and
wires out anew (record *Top grid at the partitions' supply pins*); its hold slack rose from
+3.1 to +3.3 ps. The top's ECO changed no instance at revision B, as in release 1.0.

The own checks passed at both revisions::

  PASS clock tree: SS corner      insertion 634.7 ps, skew 78.3 ps   (B: insertion 633.0 ps, skew 76.1 ps)
  PASS flat timing                func SS setup +3.3 ps, worst hold +3.2 ps (shift FF)
                                  (B: func SS setup +4.9 ps, worst hold +3.0 ps, shift FF)
  PASS IR drop: 0.614% within the 1.0% limit                          (B: 0.638%)
  SLVT 14.0% / 12.4% (A), 14.2% / 12.4% (B); ECO 196 of 45,166 and 0 of 32,485 instances
  XCHECK PASS (RTL and netlists), ENABLE CHECK PASS, SCAN SHIFT PASS, floorplan 31 and 45 passed

Files
-----

The release build and CI's clean build of the same commit gave the same files (sha256, first
16 digits). The partition's files of both revisions are those of release 1.0, since nothing
that builds them changed:

=========================================== ================ ================ ================
File                                        release 1.0      this run         CI's build
=========================================== ================ ================ ================
``mfib_part/final.gds``                     fc96f53aa382530a fc96f53aa382530a fc96f53aa382530a
``mfib_part/final.def``                     40d7290b9f7c2792 40d7290b9f7c2792 40d7290b9f7c2792
``mfib_part/views/mfib_part_SS.lib``        c00313056b471831 c00313056b471831 c00313056b471831
``mfib/final.gds``                          3c8597b8d6e7ab80 70da6bc46bc0dc83 70da6bc46bc0dc83
``mfib/final.def``                          aee78d994c19764c 2cb0ae83d6f8ad91 2cb0ae83d6f8ad91
``mfib_part_b/final.gds``                   8699c46cb67d2b14 8699c46cb67d2b14 8699c46cb67d2b14
``mfib_b/final.gds``                        ae8185f153dc8473 071d7b366d26c9cb 071d7b366d26c9cb
=========================================== ================ ================ ================

``make handoff`` on a build of the same files (the grid change's working build, same
checksums) built the views of both revisions and levels, and every view passed its checks
(62 passed, none failed).

What was not run
----------------

The release run does not include the hand-off views, nor CI's early sign-off runs and the
flow gate, which CI ran on the same commit (23 of 23 steps passed in 15 minutes 47 seconds).
