Top grid at the partitions' supply pins
=======================================

Until commit 035279f the sign-off command read the top's static drop at 3.909% on ``VDD``
and 4.031% on ``VSS`` against the top's 1% share, at revision A, and 4.00% and 4.12% at
revision B (record *Release 1.0*). Those readings stood in ``signoff/pending`` as ``tool:``
rows. This record finds their cause in the top's grid, mends it there, and removes the rows.

Report lines and cause
----------------------

::

  fail drop/VDD: 3.909 % (at most 1), 27.4 mV at u_part1 (438.912, 304.203)
  fail drop/VSS: 4.0314 % (at most 1), 28.2 mV at u_part1 (438.912, 304.587)

The command sets each partition's power (95 mW, from the partition's own run) on its
instance, and its solver takes that current in at one node in the middle of each of the
partition's 21 M6 supply pin straps: x = 153.360 um in the western partitions and
438.912 um in the eastern ones. Each strap's share, up to 5.96 mA, then flows along the
strap to the nearest crossing with a top M7 strap of its net. The solver's script gives M6
0.38 ohm a square and a V6 cut 8.2 ohm, so a pin strap of 0.288 um has 1.32 ohm a micron,
and a crossing with 3 x 2 cuts at a pitch of 0.34 um has 1.37 ohm. The M7 straps are the
sources. With straps at a pitch of 10.8 um, the crossings lay:

========================= ============== ================ ==================================
Pins                      Nearest strap  Drop at the      Cause
                          edge           middle
========================= ============== ================ ==================================
eastern, both nets        3.9 um         27.4 and 28.2 mV M6 along the pin (about 5 ohm)
western, ``VDD``          0.32 um        12.2 mV          M6 and six cuts (2.0 ohm)
western, ``VSS``          on the middle  7.9 mV           six cuts (1.3 ohm)
========================= ============== ================ ==================================

The last row showed that a crossing on the middle was not enough either: six cuts alone give
more than the 7 mV of the 1% share. The dumps are ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of the top's run.

Fix (commit 035279f, ``flow/mfib/pdn.tcl``)
-------------------------------------------

- M7 straps at a pitch of 10.576 um, which is the distance between the two columns' middles
  (285.552 um) over 27, with the offset 3.88 um, so that the 0.128 um gap of one
  ``VSS``/``VDD`` pair lies on the middle of each partition column. Each net's strap edge is
  then 0.064 um from the node where the solver takes a pin's current in.
- V6 arrays at a cut pitch of 80 nm both ways in place of 0.34 um by 80 nm: a 32 nm cut
  keeps 48 nm of spacing against the deck's 45 nm, and a crossing of a 0.288 um M6 strap and
  a 0.544 um M7 strap gets 3 x 7 cuts. This holds for the top's own M6 straps and for the
  partitions' supply pins.

The straps went from 66 to 69 of each net, 68 on the pitch and one pair at x = 295.6 um that
runs only from the die's edge to the first M6 strap of the spine (y = 110.1 and 244.4 um). The
partitions, the macro placement, the signal pins and their order did not change. The top was
laid out again from its grid stage, so its placement, clock tree and routing are new.

A resistor ladder of the new crossing (an M6 piece of 0.09 um to the first column of three
cuts, then 0.106 ohm and one column a step) gave 0.68 ohm, 4.1 mV or 0.58%, beforehand.

Results
-------

The sign-off command's ``ir`` check alone (``--only ir``) on the new revision A layout, before
the pending rows were removed::

  PASS  ir           2 of 2 items passed, 889 s
        note: static, with ideal supplies: VDD over its 70 pin shapes on M7; VSS over its 70 pin shapes on M7
        note: nothing fails under the pending row mfib:ir in signoff 1.6d: remove the row if its fault is mended

  Worstcase IR drop: 5.28e-03 V, Percentage drop: 0.75 %   (VDD and VSS alike)

The worst nodes are the middles of the partitions' supply pins, 5.28 mV at all four
partitions and on both rails; the largest current in one branch is 6.41 mA. Commit 8fb461a
then removed both rows.

==================================== ================ ================ ============================
Figure                               Before           After            Source
==================================== ================ ================ ============================
sign-off ``ir``, A, VDD and VSS      3.909%, 4.031%   0.75%, 0.75%     the top's run
own check, workload, A, VDD and VSS  0.595%, 0.612%   0.598%, 0.614%   ``make own-checks``
own check, partitions' current alone 0.437%, 0.246%   0.326%, 0.339%   ``make own-checks``
own check, 0.2 on every net, A       0.995%, 1.143%   0.991%, 0.972%   ``IR_VCD=none``
flow timing, SS, 769.2 ps, setup     +34.1 ps         +35.7 ps         ``mfib/final_timing.txt``
flow timing, FF, hold                +2.7 ps          +3.4 ps          ``mfib/final_timing.txt``
global route, overflow left          184              145              the top's route log
revision B ECO at the top            0 changed        0 changed        ``make eco-top``
==================================== ================ ================ ============================

The whole sign-off runs of the change are in record *Release 1.1*.

The short pair at x = 295.6 um
------------------------------

The pair is not a strap of the pitch cut short but one more. The 68 straps of each net on the
pitch all run from y = 1.07 to 357.49 um, with x = 290.9 and 301.5 um (``VDD``) on either
side of the column channel, inside the two partitions' 2 um halos. The grid generator adds a
pair in the 7.7 um between the halos (x = 292.3 to 300.0 um), which no strap of the pitch
crosses, and M6 pieces across it, and ends the pair at the first M6 strap past the halos.
Three grid builds of the floorplan database (``pdngen`` alone, after the tap cells, outside
the flow) showed it: with the partitions' grid left out the pair is gone, with their halo at
0.5 um the straps of the pitch stand at the channel's edges and the pair is gone, and with
untrimmed shapes the pair is as short as before. Every strap of the pitch crosses the spine
whole, and the pair feeds no cell, since the channel is a placement blockage. Nothing
was changed.
