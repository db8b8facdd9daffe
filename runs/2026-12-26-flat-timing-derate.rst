Flat timing with the bucket macros derated
==========================================

Flat timing (``make flat-timing``, ``make flat-timing-b``) links the final netlists of both
levels and reads the top's mode constraints. Those derate only the result macros
(``fakeram7_2048x39``), so the 40 bucket macros inside the partitions had the general 5% on
their delays and no derate on their setup and hold checks. The partition's own constraints
give the bucket macros 10% on their delays and 1.10 on both sides of their checks in both
modes, as the specification's timing budget asks.

Commit 75cbfb1 makes the flat timing script read the library cell derates
(``set_timing_derate`` lines on ``get_lib_cells``) of the partition's constraints for the same
mode (``constraints/mfib_part_func.sdc``, ``constraints/mfib_part_shift.sdc``) after the top's
constraints. The rest of those constraints names partition ports, which the flat design does
not have. The script fails when the file holds no such derate, and when a derate names a
library cell that is not loaded, since an empty cell list would make the derate global. Both
were seen to fail::

  FAIL flat timing: no library cell derate in /tmp/part_func_noderate.sdc
  FAIL flat timing: no library cell */fakeram7_64x999 for 'set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x999]'

Results
-------

The layouts are those of release 1.2 (commit 5be9a79 and later, unchanged by this commit).
Each session reports the four derates it applied::

  func SS corner: 4 library cell derates from constraints/mfib_part_func.sdc
  shift FF corner: 4 library cell derates from constraints/mfib_part_shift.sdc

Worst slacks of each session, in ps (revision A at 769.2 ps, revision B at 740.7 ps):

==================== ============ ============ ============ ============
Session              A setup      A hold       B setup      B hold
==================== ============ ============ ============ ============
func, SS             +6.2         +30.2        +5.9         +30.2
func, FF             +193.2       +5.4         +178.9       +5.4
shift, SS            +4,380.1     +9.8         +4,380.1     +9.8
shift, FF            +4,510.6     +2.5         +4,510.6     +2.5
==================== ============ ============ ============ ============

The functional SS setup and the worst hold (shift, FF) are those of the earlier runs without
the bucket macros' derates (record *Derated macro checks*), since no worst path of a session
ends at a bucket macro. At the macros the derate takes 5 ps off each check. The
worst bucket macro input of each kind in functional mode, read in the same session with the
derates and then with the macros set back to the general 5% and no check derate
(``report_checks -to`` the macros' input pins):

=========================================================================== ========= ========= =========
Revision, corner, endpoint                                                  check     derated   without
=========================================================================== ========= ========= =========
A SS setup, ``u_part1/u_buckets.g_macro[0].u_ram.u_macro/wd_in[145]``       -55.00    +15.02    +20.02
A FF hold, ``u_part0/u_buckets.g_macro[5].u_ram.u_macro/wd_in[170]``        55.00     +8.83     +13.83
B SS setup, ``u_part0/u_buckets.g_macro[0].u_ram.u_macro/wd_in[145]``       -55.00    +6.99     +11.99
B FF hold, ``u_part0/u_buckets.g_macro[5].u_ram.u_macro/wd_in[170]``        55.00     +8.82     +13.82
=========================================================================== ========= ========= =========

The setup paths start at ``s3_high[64]`` and the hold paths at ``u_buckets.write_select[9]``.
The derated figures match those that the layout flow's timer reads in the partition alone
(record *Derated macro checks*): +15.0 and +7.0 ps of setup, +8.8 ps of hold.

Not checked
-----------

The flat timing runs used the layouts of the build that was signed off, whose final DEF and
GDS files have the checksums of release 1.2. The macro path comparison was read with a probe
script outside the repository, in functional mode only. No layout, ECO round or sign-off run
was made, since the constraints of both levels and the layouts are unchanged.
