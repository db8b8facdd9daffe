Top sign-off, revision A
========================

The top ``mfib`` was judged by the whole sign-off run (``signoff run signoff/mfib.toml
--record``, 4 jobs) on the layout that the flow of commit 6d21726 built with the clock
port buffer of commit d9e19ff, from the partition signed off in ``build/signoff/mfib_part``.
A clean checkout of commit fa0c858 rebuilt the same layout in CI, with the same final timing
at both levels.

First run
---------

A first whole run, on the layout before the designed clock tree's naming fix, the clock port
buffer and the scan output flops, failed in four checks::

  ERROR rtl        yosys exited with 1: final.v:85093: ERROR: Cannot add cell `\clock_east'
                   because a signal with the same name was already created
  FAIL  parasitics 17 of 37459 loaded nets have no or partial parasitics: clock_east, clock_spine,
                   clock_trunk_1, clock_trunk_10, clock_trunk_2 and 12 more
  FAIL  electrical fail port_buffers: 1 ports meet logic with no buffer or pad between: clk
  FAIL  slack      output_setup/func/SS: -0.026604 ns, u_part0/scan_out[0] to scan_out[0]
                   hold/func/SS: -0.030712 ns, req_data[34] to u_request.request_q[34]

The clock trunk's buffers drove nets of their own names, which a Verilog netlist cannot hold,
so the netlist checks could not read it and the trunk's nets lost their parasitics. The nets
were renamed. The clock pin drove the clock mux directly; a buffer now stands between them.
The partition scan chains ended inside the partitions, 373 um from the ``scan_out`` ports on
the south edge, and the path missed the 50% output budget; each partition chain now ends on a
top scan flop beside its port, and the worst ``scan_out`` port went from -16.8 ps to +70.4 ps
in the flow's own timing. The input hold misses of the first run do not appear in the final
run, which also had the post-route repair stage; which of the changes removed them was not
isolated.

Final run
---------

================================ ==================================
Figure                           Value
================================ ==================================
setup slack, func, SS            +12.0 ps (scan_in[2] to u_part0)
hold slack, func, SS / FF        +15.1 / +1.4 ps
setup slack, shift, SS           +9,904 ps
static IR drop, worst rail       0.60% (limit 1%)
flat clock insertion, SS / FF    607 / 397 ps (limit 640)
flat clock skew, SS / FF         108 / 89 ps (limit 120)
SLVT share                       10.0%
================================ ==================================

The run took 80 minutes, 78 of them in the DRC deck on 519 of the die's 2,592 windows, and
ended::

  PASS  drc          3 of 3 items passed, 4707 s
          note: 178573 markers lie in 13 rules that stock blocks break too, and are not judged
  FAIL  levels       0 of 1 items passed, 0 s
          fail mfib_part: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL mfib (not signed off): 28 passed; failed: levels

Every other check passed. The partition's passing run had judged its GDS of 00:43; a later
rebuild of the partition, which the top's stitching and clock hooks triggered, wrote the same
layout to a new file. The partition's run has to be repeated on that file, and the top's
levels check after it. This is listed as pending.
