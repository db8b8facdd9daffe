Crossbill-MFIB integration notes
================================

Crossbill-MFIB (``mfib``) is delivered as a hard block of about 640 x 330 um, one for each
ingress pipeline. Its west edge abuts the parser and its east edge faces the replication
engine across a channel. Revision A runs at 1.30 GHz for the first stepping and revision B
at 1.35 GHz for the second. Both have the same outline, pins, latency and function, which
*Crossbill-MFIB interface* specifies.

Views
-----

=========== ========================================================= =========================
View        Contents                                                  One for each
=========== ========================================================= =========================
GDS         the block with its four partitions merged                 revision
LEF         outline, pins and obstructions                            (same in both revisions)
Liberty     timing and power at SS (0.63 V, 100 C), TT and FF          revision and corner
netlist     Verilog of the top, with the partitions and macros as     revision
            cells
SPEF        extracted parasitics of the top                           revision and corner
SDC         constraints of the modes ``func`` and ``shift``           revision
pin order   edge, layer and position of every pin                     (same in both revisions)
=========== ========================================================= =========================

The partition (``mfib_part``) is delivered with its own GDS, LEF, Liberty, netlist and
SPEF, since the top's views refer to it. The 44 SRAM macros are the kit's
``fakeram7_64x256`` and ``fakeram7_2048x39``, which have no layout, so the GDS holds them
as empty cells. Figures that rest on their typical-only timing view are estimates.

Pins
----

========= ================================================================ =====
Edge      Pins                                                             Layer
========= ================================================================ =====
west      ``req_valid``, ``req_data``                                      M4
east      ``rsp_valid``, ``rsp_data``                                      M4
south     ``clk`` and ``scan_clk`` at the west end, then ``rst_n``,        M5
          ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
========= ================================================================ =====

The pin order file is written by the flow from the routed layout and gives the exact
position of every pin. The neighbours' facing pins should follow it, so that the request
and response buses cross the boundary without turning.

Clock
-----

``clk`` enters at the southwest corner. At SS the insertion delay from the pin to every
register and macro clock pin in the hierarchy is at most 640 ps, and the skew among them
at most 120 ps. The figures measured on the routed layout are kept in the table of runs.
The block's port budgets count from the mean clock arrival at its registers, so the chip's
clock spine should balance the parser's and the replication engine's registers to that
mean. ``scan_clk`` is a 100 MHz shift clock on its own pin, asynchronous to ``clk`` and
used only in shift mode.

Port timing
-----------

============================ ============ ===== =========== ===========
Bus                          Delay        Share 1.30 GHz    1.35 GHz
============================ ============ ===== =========== ===========
``req_valid``, ``req_data``  input        45%   346.2 ps    333.3 ps
``rsp_valid``, ``rsp_data``  output       50%   384.6 ps    370.4 ps
============================ ============ ===== =========== ===========

The delays are the time that the parser and the path to the replication engine may take
outside the block. They are shares of the clock period in force, so revision B keeps them.
Both buses are registered at the pins. The SDC drives inputs from a ``BUFx4_ASAP7_75t_L``
and loads outputs with 10 fF, and it checks hold with no delay outside the block.

Reset and test mode
-------------------

``rst_n`` is asynchronous at the pin and synchronized inside. It must be held low for at
least 8 cycles with ``clk`` running. The Reset section of the interface specification
gives the edges at which the block stops and starts answering.

``test_mode`` and ``scan_en`` are held low in functional operation. For scan shift both
are raised and ``scan_clk`` runs. The 40 chains are on ``scan_in`` and ``scan_out``, and a
chain with an odd number of flops returns its data inverted. To leave shift mode,
``scan_en`` and ``test_mode`` are lowered and then a reset is applied. Shift leaves every
table undefined, so software writes the tables again afterwards.

Obligations of the neighbours
-----------------------------

* The parser leaves the cycle after each write empty. A request in that cycle is refused
  with the idle-slot error.
* The parser sends nothing in the first 8 cycles after ``rst_n`` rises.
* Software writes a result word before the entry that points to it, because result words
  are not cleared by reset.

Supplies
--------

``VDD`` and ``VSS`` are on M7 straps that cover the die. The chip's grid connects to them
from above. The block holds its static drop within 3% of each rail measured from these
pins (2% inside a partition and 1% at the top), with each bucket macro taken at 4 mW and
each result macro at 3 mW. The drop of the chip's grid down to the pins is outside that
allowance.

Revisions
---------

Revision B is revision A after timing ECO rounds on its routed database. The LEF and the
pin order file are the same. The GDS, netlist, SPEF and Liberty differ by the ECO cells,
at most 3% of the instances of each level, and the Liberty views are timed at 1.35 GHz.
The first stepping uses the revision A views and the second the revision B views.
