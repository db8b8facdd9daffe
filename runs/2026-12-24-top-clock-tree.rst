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
BUFx16f every 80 um, on M6 and M7 with double spacing, runs north through the west strip and
east along the spine's centre line to the east region (776 um, 0.34 ps/um at SS). M6 and M7
have no double width (their width tables go from 0.032 to 0.16 um): a rule of double width was
written by the router as taper, without its spacing, and one of 0.16 um made the trunk faster
than the estimates that the balance goes by, which left the western partitions 43 ps early.
Each partition clock pin has a buffer beside it, and the west strip, the spine and the east
region each have a tap below which the builder grows the tree. After the tree, each partition
(clock pin plus the latest clock tree path of its view) and each group is padded up to the
mean arrival at the top's registers. The latest path is taken because the earliest one leads
to the bucket macros' own branch, and the routed partition's registers have a mean of 249 ps.

The flat figures come from ``make clock-report``, which links both final netlists, reads each
level's parasitics (the partitions' by instance) and measures every register and macro clock
pin, nominal, from the clock port. The first column was measured before the port's driver was
counted, which adds about 20 ps of insertion at SS. Its timing is the old layout's, read with
wires and with the corrected views. The report was seen to fail with the insertion limit
lowered to 560 ps (``FAIL clock tree: SS corner, insertion 590.7 ps over 560 ps``) and with
the partition's results missing (``FAIL clock tree: cannot read ...``).

================================ ================== ==================
Figure                           builder alone      trunk and taps
================================ ================== ==================
hold buffers, tree / global rte  7,258 / 10,072     4,439 / 3,261
partition clock pins, SS         343 to 397 ps      308 to 316 ps
flat insertion, SS / FF          675 / 421 ps       591 / 386 ps
flat skew, SS / FF               152 / 91 ps        89 / 77 ps
top registers' skew, SS / FF     54 / 32 ps         50 / 28 ps
setup WNS, SS / FF               -160.7 / +40.6 ps  -25.7 / +125.8 ps
hold WNS, SS / FF                -18.0 / -25.6 ps   -2.9 / -2.3 ps
================================ ================== ==================

Setup now misses only at the partitions' scan outputs on their way to the top's ports
(``scan_out[0]`` -25.7 ps at SS, five ports in all). Hold misses by 2.9 ps at SS on a request
input (``u_request.request_q[174]``) and by 2.3 ps at FF on one overflow scan input. Both
follow the difference between the global route's estimate and extraction, since the flow has
no hold repair after routing and a positive margin brings the padding back. The partition's
own skew (81 ps at SS) is over its 50 ps share, and sets most of the flat skew.

A layout of the same scripts with ``test_mode`` and ``scan_en`` timed as inputs at 45% of the
period (since taken back) kept its clock figures (590 ps, 75 ps), but ``test_mode`` then meets
the clock mux's clock-gating check at 19 ps of clock latency (setup -584.8 ps at SS) and
``scan_en`` every scan enable (-309.9 ps).
