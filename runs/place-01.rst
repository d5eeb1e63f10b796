.. ------------------------------------------------------------------
.. place-01.rst      First placement of the full design
.. ------------------------------------------------------------------

==============================
place-01: first full placement
==============================

1 Run
=====

``make place`` took the full RTL through synthesis, the floorplan with pads,
macros, power grid and scan swap, and global placement with scan stitching,
at ``NUM_CORES=8``. The flow's database checks passed on both databases, yet
two faults came to light, and place-02 is the same flow after their fixes.

2 Supply pads not joined to the grid
====================================

A query of the supply nets found the core rails of the pad ring on nets of
their own, which no grid shape reached:

.. code-block:: text

   IO_CORNER_NORTH_WEST_INST.vdd_RING POWER iterms 384 bterms 1 swires 0
   IO_CORNER_NORTH_WEST_INST.vss_RING GROUND iterms 384 bterms 1 swires 0
   VDD POWER iterms 47883 bterms 0 swires 1

``connect_by_abutment`` had made these nets, since the pad pins were still
unconnected when it ran, and ``global_connect`` later left them there. The
checks passed because ``check_power_grid -dont_require_terminals`` only
proves that the grid's own shapes are joined.

The pad pins are now put on ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` before
abutment. The ring then still did not reach any pad: ``add_pdn_ring
-connect_to_pads`` finds no pin, because the kit's pads carry their supply
bars through the ring below the core edge, under their own obstructions.
Each of the twelve core supply pads now gets a strap from its bar to its
ring segment after ``pdngen``, on TopMetal2 for ``VDD`` and on TopMetal1
with vias into the ring for ``VSS``, which lies inside the ``VDD`` ring.

Two checks were added. The first holds every supply net to the four above
and every supply pin to the net of its kind, and failed on the place-01
floorplan with 1,512 pins off their net. The second requires a grid shape
on the core-side supply bar of every ``VDD`` and ``VSS`` pad, and failed for
all twelve pads on the next floorplan, before the straps. The points where
the straps meet the pads are written to the floorplan report as feed
points.

3 Placement time
================

Global placement took 568 s, most of it in 48 iterations of the
routability loop, which ended with this line:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed
   routing congestion, could not reach target.

The placer's estimate flagged about 12% of its tiles throughout, but a
global route of the legalized placement had no overflow anywhere:

=======  ==========  =======  ==========
Layer    Resource    Demand   Usage (%)
=======  ==========  =======  ==========
Metal2   1,291,650   134,475  10.41
Metal3   1,175,186   218,057  18.56
Metal4   1,307,759    17,465   1.34
Metal5   1,188,080    65,378   5.50
=======  ==========  =======  ==========

Routability-driven placement is therefore off. Global placement then took
217 to 248 s, and the final density overflow was 0.099.

4 Before and after
==================

The figures of both runs are compared below. The RTL changed between the
runs, which moved the cell area by 2.5%.

=================================  =============  =============
Figure                             place-01       place-02
=================================  =============  =============
Cell area at floorplan (um2)       805,189        825,380
Core (um)                          3,227 x 1,077  3,252 x 1,081
Utilization at floorplan (%)       52.0           52.0
Global placement (s)               568            217
Supply pins off their net          1,512          0
Supply pads reached by the ring    0 of 12        12 of 12
=================================  =============  =============

5 Checks on a faulty database
=============================

The flow's database checks were run once on a copy of the place-02
database with one macro moved onto its neighbour and left unfixed, three
cells' ``VDD`` pins disconnected, and an SDC without output delays and with
an exception on a pin that does not exist. They failed with eight findings,
among them:

.. code-block:: text

   SDC: [WARNING STA-0363] pin 'no_such_cell/D' not found.
   24 unconstrained endpoints, first: {  tx_data[0]} {  tx_data[10]} ...
   Macro u_core.group[0].u_conn_memory.u_sram is PLACED, not fixed.
   Macros u_core.group[0].u_conn_memory.u_sram and u_core.group[0].u_frame_store.u_sram overlap.
   Supply pin _36213_/VDD is unconnected.

``check_placement`` and ``check_power_grid`` saw neither fault, so the
flow's own queries of macros and supply pins carry these checks.

6 Not checked
=============

Timing is not repaired before the clock tree. The worst setup path at
place-02, -1.66 ns, runs from ``u_output_timer.slot_read`` to the connection
memory address register of group 4 in the east column, through an
unbuffered long net. Global routing was tried on place-01 only, outside the
flow, and IR drop has not been analysed.
