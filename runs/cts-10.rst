.. ------------------------------------------------------------------
.. cts-10.rst      Clock taps per band
.. ------------------------------------------------------------------

==============================
cts-10 and cts-11: clock taps
==============================

1 Runs
======

Both runs build the tree with the taps of commit c981163. cts-10 starts
from place-06 (RTL c82a08f), as cts-09 did. cts-11 starts from the RTL
of commit 167a286, in which the macros take their column's group gate
and the scan flops take their scan enable from scan_shift, and was run
through synthesis, floorplan and placement again at ``NUM_CORES=4``. Its
floorplan used an intermediate version of the supply straps, so it was
only a trial and did not go on to routing. cts-11 also has the macro
balance without overshoot of commit a72ab40.

=======  ======================================================================
Run      Change against cts-09
=======  ======================================================================
cts-10   A tap for every band, end region and column channel of each group,
         fed from a root buffer beside the gate; taps balanced in a group
cts-11   As cts-10 on the new RTL and placement; macros balanced to just
         below the registers
=======  ======================================================================

2 Structure
===========

The flow splits the sinks of each group gate by area: the receive band
below the macros, the transmit band above them, the central channel, the
end regions beyond the outer macro columns and the channels between the
columns. Sinks in the macros' halos go to the nearest tap. Each area gets a
tap at the mean position of its sinks, reached from a ``sg13g2_buf_16``
root beside the gate through a chain of ``sg13g2_buf_16`` feed buffers at
most 450 um apart. The chain runs along the central channel and, for the
bands, through the nearest corridor between macro columns or beyond the
outer ones, so that no feed and no tree crosses a macro. The tree builder
then builds one tree below each tap. The log of cts-11 shows the taps:

.. code-block:: text

   Group 2 south: 1373 sinks, tap at (2955, 550) um after 2 feed buffers.
   Group 2 east: 1249 sinks, tap at (3398, 879) um after 1 feed buffers.
   Group 2 channel: 237 sinks, tap at (2803, 1001) um after 1 feed buffers.
   Group 2 north: 174 sinks, tap at (2724, 1361) um after 2 feed buffers.

After the tree, buffers go ahead of the earlier taps of a group until
each tap's mean register arrival is within 0.08 ns of the latest, then
ahead of the earlier gates, and delay cells go ahead of each tap's macro
tree. The leaf balance then found only 31 early leaves in cts-10 and 5 in
cts-11, against 2,066 in cts-09.

3 Results
=========

The flow's figures include the SDC's late derate and the board driver on
the clock pad. The check's figures are those of ``scripts/clock_skew.py``
on the tree's database, with placement parasitics.

=======================================  ========  ========  ========
Figure                                   cts-09    cts-10    cts-11
=======================================  ========  ========  ========
Latest register arrival, flow (ns)       4.24      3.85      3.89
Skew over all registers, flow (ns)       0.81      0.29      0.27
Insertion, check, slow (ns)              --        3.50      3.46
Skew, check, slow / fast (ns)            --        0.29/0.41 0.26/0.37
Func setup after the tree's repair (ns)  +0.64     +0.69     +0.63
Func hold after the tree's repair (ns)   +0.08     +0.08     +0.08
=======================================  ========  ========  ========

The insertion of cts-10 was set by a macro tree, whose delay cell of
0.72 ns overshot the registers' mean by 0.2 ns. cts-11 picks cells that
do not overshoot, and the registers set its insertion.

The slowest register sits in the receive band of group 2. Its rising
clock, from the flow's trace at the slow corner of a first trial with feed
buffers 350 um apart, which cts-10 halved to two:

.. code-block:: text

   0.30  0.30  core_clk (in), board driver
   0.14  0.44  u_pad_core_clk/p2c (sg13g2_IOPadIn)
   0.33  0.76  u_clock_mux.u_cell/X (sg13g2_mux2_2)
   1.13  1.89  five spine stages (sg13g2_buf_16), 2.76 mm
   0.30  2.20  group_gate[2] ... GCLK (sg13g2_slgcp_1)
   0.19  2.39  clock_root_2/X
   0.55  2.94  four feed stages
   0.94  3.88  six levels below the tap

4 Open
======

The insertion is within 0.05 ns of the specification's 3.5 ns at these
parasitics. The spine alone takes 1.13 ns to reach the east group, and its
stages sit near the best spacing for the wire model, so a further cut
would have to come from the tree below the largest taps or from wider
wires on the spine.
