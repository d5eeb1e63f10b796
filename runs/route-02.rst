.. ------------------------------------------------------------------
.. route-02.rst      Routed layout of the present RTL
.. ------------------------------------------------------------------

=====================================
route-02: routed layout of the RTL
=====================================

1 Run
=====

``make gds`` at ``NUM_CORES=8`` took the RTL of commit c82a08f through
place-06 and the tree of cts-09 to global and detailed routing, fill cells,
extraction and the GDS with seal ring and front-end and metal fill. The
flow was that of commit 7815313 with the fill grid of the next commit. The
stage times were 38 minutes for the tree and global route with its repair,
52 minutes for detailed routing with two antenna rounds, and 20 minutes
for extraction and the GDS.

2 Routing
=========

Global routing ended without overflow, at 15.5% of the derated supply.
Its repair buffered 323 nets for slew and capacitance, and then met 1,392
hold misses against the global route's parasitics with 247 buffers, short
of the margin (RSZ-0064). The detailed router's violations fell as
follows, and antenna repair added 42 diodes in two rounds:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14578.
   [INFO DRT-0199]   Number of violations = 2738.
   [INFO DRT-0199]   Number of violations = 1963.
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Design area 2100654 um^2 57% utilization.

3 Extracted timing
==================

The flow's mode reports read the final report's SPEF at both corners:

=========  ==============  ==============  ==============  ==========
Mode       Setup, slow     Hold, fast      Hold, slow      TNS
=========  ==============  ==============  ==============  ==========
func       -2.28           -0.37           -0.34           -33.89
bist       -2.28           -0.37           -0.34           -33.89
capture    0.64            -0.30           -0.11           0.00
shift      0.64            -0.30           -0.11           0.00
=========  ==============  ==============  ==============  ==========

The worst setup path runs from ``lane[0].u_rx_lane.u_picker.bit_valid``,
clocked by group 0, to ``lane[0].u_rx_lane.u_aligner.header_error_count``,
which the placer put in group 1's region. Its data path holds three
``sg13g2_dlygate4sd3_1`` hold cells (2.74 ns) that the repair added against
the clock skew between the two groups. Both misses come from the clock.

4 Clock
=======

The project's clock skew check read the extracted final database:

=================================  ==============  ==============
Figure                             Slow            Fast
=================================  ==============  ==============
Group means, core_clk (ns)         3.79, 3.63,     1.69, 1.76,
                                   3.49            1.60
Spread within a group (ns)         0.84, 1.44,     0.56, 0.97,
                                   0.49            0.24
Insertion, core_clk (ns)           4.34            --
Skew over all registers (ns)       1.44            0.97
=================================  ==============  ==============

The middle group, whose trees reach its bands only through the two column
channels, spreads the most, as at global route in cts-08. The east group,
with the open end region beside it, spreads 0.49 ns.

5 Repair on the extracted layout
================================

The routed-repair stage (``flow/eco.tcl``) extracted the routed database
and repaired it:

.. code-block:: text

   [INFO FLW-0960] Before repair: setup -2.282 ns, hold -0.358 ns, tns -33.89 ns
   [INFO FLW-0960] After repair, before routing: setup -0.759 ns, hold 0.030 ns, tns -6.61 ns

Its incremental detailed route of the 3,959 touched nets then failed. The
first try stopped on wires at macro pins that the router could not read
(DRT-1010). With those nets routed again, it reported 423,765 and then
416,367 violations in its first two passes and was stopped. The stage is
off in this run (``ROUTED_REPAIR = 0``), so these repairs are not in the
layout.

6 Other figures
===============

The project's own checks on the final database gave the following.

=================================  ==========================================
Check                              Result
=================================  ==========================================
Hold buffers                       2,790 cells, 45,654 um2, 4.16% of the cell area
Chain balance                      1,505 to 1,506 flops, 0.07%
Scan shift simulation              six chains in their group pulses, pass
Four-state simulation (RTL)        no unknown output after reset, pass
Static IR in shift                 VDD 0.29%, VSS 0.15%
Activ, GatPoly density             38.78%, 14.90% (kit deck, signoff-02)
=================================  ==========================================

The kit's density deck, in the sign-off run signoff-02, read Activ at
38.78% and GatPoly at 14.90% against its 15% minimum, since it divides by
the whole die and the fill script's own count had divided by the area
inside the seal ring. The fill pattern was changed after this run (GatPoly
over both blocks of each tile pair); on this layout's GDS it counts Activ
37.7% and GatPoly 18.0% over the whole die, and the deck has not read it.

Before this run the front-end fill added nothing. Its tiles abutted, so
the region of tiles merged into one polygon that no free area contained,
and every tile was dropped. The grid is now kept raw.

7 Next
======

The clock needs a tap for each band of each group, reached from the spine
through the end regions and column channels, so that no band is fed
around a macro; the hold cells that the skew forced would then go too. The
routed repair needs an incremental route that keeps the untouched wires.
