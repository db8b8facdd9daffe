Top IR drop, own check
======================

The sign-off readings below, and the ``tool:`` rows that held them, were closed by the top's
grid change of commit 035279f, which puts a crossing of each net within 0.064 um of the middle
of every partition supply pin and fills each crossing with 3 x 7 cuts: the command then reads
0.75% on each rail (record *Top grid at the partitions' supply pins*). The ``tool:`` rows
called the reading a fault of the command's model; it was the top's grid that fell short, with
too few cuts too far from the node where the command takes each pin's current in. The own
check stays as a second reading: on the new grid it reads 0.598% on VDD and 0.614% on VSS with
the workload, and 0.991% and 0.972% with 0.2 on every net (PASS, at clock leaf buffers beside
the result macros). The figures below are those of the earlier grid.

The sign-off command reads the top's static drop at about 4% on each rail against the top's
1% share (``mfib:ir`` and ``mfib_b:ir`` in ``signoff/pending``). It sets each partition's
whole power (95 mW, from the partition's own run) on the partition instance, and its solver
takes that current in at one node in the middle of each of the partition's 21 M6 supply pin
straps (x = 153.360 um in the western partitions, 438.912 um in the eastern). Each strap's
share then flows along M6 to the nearest M6-M7 via, 0.6 um away in the western partitions and
3.9 um in the eastern ones, and the eastern pins read the worst drop. In the layout the
current enters those straps from the partition's own grid along their whole length, where the
partition's own run reads 0.78% against its 2% share. Away from the partitions the top's
worst node reads 3.8 mV (0.54%) in the same run. Run again on the release build with the same
signoff 1.6d (``--only ir``, 1,013 s), it reads 3.909% on VDD and 4.031% on VSS, as before.
The whole run of commit 0d21c48 on another machine with signoff 1.6d newly installed reads
3.91% and 4.03% again (4.00% and 4.12% at revision B), and the solver's script there sets
the partitions' power on their instances as before (record *Rebuild on another machine*).
Run once more on that rebuild's files with the same install (``--only ir``, 924 s), it reads
3.909% and 4.031% again.

Own check
---------

``make ir-check`` (``scripts/ir_spread.tcl`` and ``scripts/workload_vcd.py``) solves the top's
grid with the layout program's solver, with the same resistances per square and per cut as
the kit's extraction settings. Each partition draws its sign-off power, which that solver
spreads over the partition's supply pin shapes. The top's own cells draw the power of the
workload run of the final netlists, as the specification asks, with the SPEF of the final
layout at TT, and each result macro its 3 mW. The net is fed every 5.4 um along the M7
supply pins. A second solve with only the partitions' current gives their share, since the
drop adds up linearly. ``make ir-check-b`` runs the same on the revision B layouts at 740.7 ps.

The workload run dumps the 33,920 nets of the top's own netlist (4,122,139 value changes in
the lookup window of 515.13 to 1438.36 ns). On the revision A layouts of commit e16d173 (the
release run's build) it reads::

  activity: the workload's dump, 515130 to 1438360
  VDD: 4356 sources, worst 0.595% at memory_clock_buffer_3 (674.4600, 260.5500)
  VSS: 4356 sources, worst 0.612% at memory_clock_buffer_3 (674.4600, 260.8200)
  VDD, the partitions' current alone: worst 0.437% at u_part1 (438.9120, 304.2030)
  VSS, the partitions' current alone: worst 0.246% at u_part0 (153.3600, 304.5870)
  PASS IR drop: 0.612% within the 1.0% limit

==================================== ========== ========== ======================
Case                                 VDD        VSS        Verdict against 1%
==================================== ========== ========== ======================
sign-off command                     3.9%       4.0%       FAIL (tool row)
own check, workload                  0.595%     0.612%     PASS
own check, partitions' current alone 0.437%     0.246%
own check, 0.2 on every net          0.995%     1.143%     FAIL
==================================== ========== ========== ======================

With 0.2 activity on every net and no dump (``IR_VCD=none``), the worst nodes are the root
buffers of the top's gated clocks in the spine (``clkbuf_0__07974_`` and
``clkbuf_0__07975_``, near x = 419 um, y = 140 um), whose gates the workload never opens. That
case is not the specification's, and it is kept here because it fails. On the layouts of
commit e9a9c47, with the larger clock port buffer, the same cases read 0.613% and 1.074%.

Start state
-----------

The workload run first started the design from X, and 7,482 of the dumped signals were X at
some time in the lookup window, where an X counts as no toggle. Since commit 7f5ebef the
design under test starts from random two-state values (seed 1), and the dump's reader fails
on any signal left X after such a start. On the release build no signal is X, the window
holds 4,133,727 value changes against 4,122,139, and the drop reads as before: 0.595% and
0.612% on revision A, 0.619% and 0.636% on revision B. The reader fails the earlier dump
under the new rule (``FAIL workload VCD: 7482 signals X in the window ... after a random
start``).

The check was seen to fail on bad inputs: a missing partition report (``FAIL IR drop: no
partition power``), a missing netlist (``FAIL workload VCD: cannot read ...``), an unknown
activity source (``IR_VCD=wrong``) and the vectorless case above. It has no current density
check, and the solver's spreading of a partition's current over its pin shapes is an
approximation of the partition's own grid; the partition's own drop (0.78%, from its run)
adds to the top's.
