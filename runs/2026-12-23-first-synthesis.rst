First synthesis and the size of a bucket
========================================

Both levels were synthesized at full size from the RTL of commit cf017bf, with the LVT
libraries at the SS corner, registers kept by name and polarity, and the instantiated clock
gates held. The netlists are built against 740.7 ps, so that revision B needs no new
netlist, and reported at both periods.

============================ ============= ====================
Figure                       ``mfib_part`` ``mfib`` (own logic)
============================ ============= ====================
logic cells                  18,841        10,701
flip-flops                   9,366         7,042
clock gates                  85            50
buffers and ties             9             11
macros                       10            4 (and 4 partitions)
total                        28,311        17,812
planned                      72,000        31,000
============================ ============= ====================

``ENTRIES_PER_BUCKET`` stays at 16, the top of its range, which is the size nearest the
planned count. The partition is            39% of its planned size and the top's own logic 57%; neither
was padded. The plan's estimate counted the 2,560-bit bucket compare as far more logic than
synthesis makes of it: 16 masked compares of 72 bits come to about 5,000 cells. With four
partitions the block has 131,000 synthesized cells, against the plan's 320,000, and each level
is far below the 110,000 cells that the sign-off command fits in one level.

Worst stages by the synthesis estimate, which counts wires by fan-out and the port budgets:

============================================================ ============= =============
Path                                                         769.2 ps      740.7 ps
============================================================ ============= =============
partition, pivot read select to stage-3 register             +29.3         +0.8
partition, bucket data register to entry match               +30.9         +2.4
top, overflow entry body to error register                   +29.8         +1.3
top, overflow result select to result data register          +41.1         +12.6
============================================================ ============= =============

With ideal clocks and fan-out not yet buffered, the pivot key's 129 loads on one inverter
read -124.5 ps in the partition; layout buffers them. No RTL change was needed at this step.
