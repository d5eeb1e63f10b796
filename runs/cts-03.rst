.. ------------------------------------------------------------------
.. cts-03.rst      Clock mux at the west edge and the spine
.. ------------------------------------------------------------------

=====================================
cts-03 and cts-04: mux and spine
=====================================

1 Runs
======

Both runs took the RTL of 07:01, whose first placement stopped at the
floorplan checks (Section 2). cts-03 fixed the clock mux at the west edge
and left the group gates to the tree builder. cts-04 placed the gates and
a spine of ``sg13g2_buf_16`` stages by script and had the tree built below
the gates only.

2 Rails of a column channel without a strap
===========================================

The new RTL widened the core by 16 um, and the floorplan check failed:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (2368.800um, 808.700um) -
   (2425.440um, 809.140um), layer: Metal1.
   [WARNING FLW-0960] Power grid of VDD: PSM-0069

TopMetal1 is the only layer that joins the Metal1 rails, at a pitch of
75.6 um, and the east column channel leaves 57 um of rows between the macro
keep-outs. The shift of the grid put that channel between two straps. The
TopMetal1 pitch is now 50.4 um, below the channel's width, and the check
passes.

3 cts-03: mux fixed at the west edge
====================================

The mux stood between the clock pads, fixed, and the tree builder moved the
gates to x = 931, 2,007 and 3,101 um. The spine to the gates was then two
long segments of 2.5 mm on average, and the west and middle groups arrived
early. The repair script put delay cells ahead of the earlier gates and
then of the macro trees:

.. code-block:: text

   [INFO FLW-0992] Register mean arrival per group: 4.117 3.790 4.283 ns.
   [INFO FLW-0992] Register mean arrival per group: 4.334 4.403 4.399 ns.
   [INFO FLW-0991] Group 1: registers 4.314 ns, macros 4.291 ns, 1 delay cells.

These arrivals are the flow's, with the SDC's board driver on the clock pad
and the 5% late derate. Setup repair then met in 37 s, with 1,175 hold
buffers.

4 cts-04: spine along the central channel
=========================================

Each gate was placed at the mean x of its registers and macros, on the
central channel, and fed from the mux by five ``sg13g2_buf_16`` stages spaced
evenly along the channel. The gates' nets alone went to
``clock_tree_synthesis -clk_nets``, so the spine was kept as built. Equal
stage counts did not balance the groups, since the east spine's 540 um
segments cost more in wire than the west one's 120 um:

.. code-block:: text

   [INFO FLW-0980] Clock mux at x 356.2 um, group gates at x 931 2007 3101 um on
   y 1001.7 um, 15 spine buffers.
   [INFO FLW-0992] Register mean arrival per group: 3.273 3.296 3.971 ns.
   [INFO FLW-0992] Register mean arrival per group: 3.887 3.909 3.971 ns.

After balancing the groups arrived 0.4 ns earlier than in cts-03.

5 Figures
=========

The clock figures of cts-03 come from the project's clock skew check on its
database (placement parasitics, slow corner, no derate and no board
driver). cts-04 was stopped after the balance, when the RTL changed again,
and was not measured by the check.

=================================  ==============  ==============
Figure                             cts-03          cts-04
=================================  ==============  ==============
Setup, func, slow (ns)             0.20            --
Hold, func, fast (ns)              0.08            --
Hold buffers                       1,175           --
Group means, flow (ns)             4.33 to 4.40    3.89 to 3.97
Group means, check (ns)            3.51 to 3.59    --
Spread within a group (ns)         0.51 to 0.59    --
Insertion, core_clk (ns)           3.94            --
Skew over all registers (ns)       0.66            --
=================================  ==============  ==============

6 Diagnosis
===========

The spread within each group follows the tiers. The registers of the
central channel arrive first (``u_mbist_agent``, 3.28 ns) and those of the
receive and transmit bands last (``u_aligner`` of the lanes 3.84 to 3.87 ns,
``u_serializer`` 3.94 ns), since the tree builder's H-tree starts at the
channel and reaches the bands around the macros. The east group's spine of
2.7 mm costs about 1.2 ns at the flow's clock wire estimate of 2.5 ohm/um.

7 Fix
=====

The spine of cts-04 is the flow's clock structure from now on, since it
gives the lowest insertion. Still open are a tree that feeds the receive
and transmit bands from their own taps, so that the bands do not lag the
channel, and wider or higher spine wires for the east group.
