Top clock tree: trunk, taps and balance against the partitions
===============================================================

The top was laid out with the tree builder alone, from the clock mux to 7,047 sinks. It built
15 levels and balanced the top's registers against each partition's clock pin plus the
insertion delay in the partition's slow view::

  [INFO CTS-0017]     Max level of the clock tree: 15.
  [INFO CTS-0901]  Latency 74.9 - 690.4 ps, skew 615.5 ps, largest slew at a register 32.8 ps
  [INFO RSZ-0046] Found 3443 endpoints with hold violations.
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 7258 buffers

Two faults lay under it. First, the partition's views and both levels' final timing reports
were written without wires: ``extract_parasitics`` hands its result to the timer only with
``-for_timing``. The slow view gave 166 to 182 ps of clock tree path, against 194 to 275 ps
in the routed partition, so the top placed the partition pins about 90 ps too late, and the
final report's hold of -16 ps (SS) and -19.5 ps (FF) was read without parasitics. Second, the
repair at a hold margin of +10 ps pads every end that meets hold by less than the margin, and
that, not the tree, took most of the 17,330 hold buffers: at global route 1,292 ends with a
total of -177 ps took 10,072 buffers. At -1 ps the padding stops; any positive margin brought
it back (+3 ps gave 17,167 buffers).

The tree is now built in three parts. The mux stands at the spine's southwest corner in SLVT,
since its two clk arcs differ by 43 ps at SS and port paths pay that in full. A trunk of
BUFx16f every 80 um, with double width and spacing on M6 and M7, runs north through the west
strip and east along the spine's centre line to the east region (776 um, 0.34 ps/um at SS).
Each partition clock pin has a buffer beside it, and the west strip, the spine and the east
region each have a tap below which the builder grows the tree. After the tree, each partition
(clock pin plus the latest clock tree path of its view) and each group is padded up to the
mean arrival at the top's registers. The latest path is taken because the earliest one leads
to the bucket macros' own branch, and the routed partition's registers have a mean of 249 ps.

The flat figures come from ``make clock-report``, which links both final netlists, reads each
level's parasitics (the partitions' by instance) and measures every register and macro clock
pin, nominal, from the clock port. The first row was measured before the port's driver was
counted, which adds about 20 ps of insertion at SS.

================================ ============== ============== ===============
Figure                           builder alone  trunk, taps    trunk, taps,
                                 (old views)    (same netlist) new constraints
================================ ============== ============== ===============
hold buffers, tree / global rte  7,258 / 10,072 4,214 / 3,095  4,898 / 3,408
partition clock pins, SS         343 to 397 ps  307 to 314 ps  290 to 315 ps
flat insertion, SS / FF          675 / 421 ps   589 / 385 ps   590 / 384 ps
flat skew, SS / FF               152 / 91 ps    88 / 76 ps     75 / 68 ps
top registers' skew, SS          54 ps          50 ps          47 ps
setup WNS, SS / FF               -161 / +41 ps  -17 / +130 ps  see below
hold WNS, SS / FF                -18 / -26 ps   -6.1 / -4.2 ps see below
================================ ============== ============== ===============

The old layout's timing in the first column is read with wires and with the corrected views.
In the second column setup misses only at the partitions' scan outputs (``scan_out[0]``
-17.4 ps), and hold misses by a few ps on three ends at SS (a request input and two overflow
scan inputs) and on twelve overflow and result scan inputs at FF. These follow the difference
between the global route's estimate and extraction, since the flow has no hold repair after
routing.

The third column is the layout of the same scripts after the layout constraints started to
time ``test_mode`` and ``scan_en`` as inputs at 45% of the period. Its clock figures held,
but its timing is set by those inputs: ``test_mode`` reaches the clock mux's clock-gating
check at 19 ps of clock latency (setup -584.8 ps at SS, hold -76.6 ps at FF), and ``scan_en``
reaches every scan enable (-309.9 ps at SS into ``u_part1/scan_en``). With both left out, SS
setup misses by -276.2 ps at ``scan_out[8]`` and hold passes at both corners (+10.1 and
+2.2 ps). That layout's final report was cut short, so its figures were taken by hand with
``flow/routed_timing.tcl``.
