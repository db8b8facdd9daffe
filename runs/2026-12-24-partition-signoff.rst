Partition sign-off, revision A
==============================

The partition ``mfib_part`` was laid out to GDS by the flow of commit 0cb2452 and judged by
the whole sign-off run (``signoff run signoff/mfib_part.toml``, 4 jobs). The verdict was
SIGNOFF PASS, with 27 checks passed and frozen, antenna, rebuilt, levels, goals and faults
not applicable. The run took 21 minutes. The layout was rebuilt at commit 14141f8 after
changes to the clock tree hooks and the layout constraints that the top needed; it came out
the same, and a second whole run (``build/signoff/mfib_part``) gave SIGNOFF PASS with the
same figures and the record check passing against ``runs/signoff.csv``.

The first whole run, on the layout of commit 49204d8, failed on parasitics, power and IR
drop::

  FAIL  parasitics   0 of 3 items passed
          fail SS: 16 of 54883 loaded nets have no or partial parasitics (unrouted or open?):
          scan_out[4], scan_out[5], scan_out[6], _02860_, _02865_ and 11 more
  ERROR power        the parasitics do not fit the layout (instance scan_out\[4\]_scan_buffer:Y not found)

The scan stitching named the eight output buffers after their ports, brackets included
(``scan_out[4]_scan_buffer``). The layout database keeps such a name unescaped, and the
extracted parasitics could not be matched to it, so the eight port nets and the eight nets
feeding the buffers were left without parasitics. The buffers were renamed without
brackets (``scan_out_4_scan_buffer``); the layout was otherwise unchanged and its timing
identical.

Excerpts of the passing run::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
          note: 41782 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS mfib_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================================== ==================
Figure                                      Value
=========================================== ==================
setup slack, func, SS / TT / FF             +3.8 / +71.2 / +104.7 ps
hold slack, func, SS / TT / FF              +32.1 / +23.0 / +18.1 ps
setup slack, shift, SS                      +2,959 ps
clock arrival at the registers, SS / FF     252 / 147 ps
clock skew                                  45 ps
port skew                                   16 ps
die                                         273.9 x 108.0 um
standard-cell area                          7,673.6 um2
standard-cell utilization (own definition)  64.9%
utilization as sign-off counts it           81.1% (cells, taps and macros)
power on the workload                       95.2 mW (77.4 mW in the macros)
static IR drop                              0.58% (4.1 mV), limit 2%
router violations, DRC violations           0, 0
mutants caught, all / control               93.3% / 90%
coverage, lines / branches                  100% / 100%
=========================================== ==================

The standard-cell utilization counts cells without fill, decap or taps over the core less
the macros and their 2 um halos (11,821 um2). It is 64.9%, against the specification's 62%:
the hold buffers and the scan swap grew the cell area more than the floorplan's estimate.
This is listed as pending; the next partition outline should be about 5% larger in area.

Setup at SS has 3.8 ps to spare at 769.2 ps. The flow's own timing of the same layout reads
16.5 ps there, 12.7 ps more than sign-off, and +6.5 ps at 740.7 ps, so revision B can expect
to start about 6 ps short at the partition. It has not been run at 740.7 ps by sign-off.
