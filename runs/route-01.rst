.. ------------------------------------------------------------------
.. route-01.rst      First route of the full chip to GDS
.. ------------------------------------------------------------------

====================================
route-01: first route to GDS
====================================

1 Run
=====

``make gds`` took the database of cts-05 through global routing with repair
and pad diodes, detailed routing, fill cells, extraction and the GDS with
seal ring and fill, at ``NUM_CORES=8``. The RTL was a copy of the tree of
07:41, given as ``FLOW_RTL``, so that later edits of the RTL did not restart
the run.

2 Global route
==============

The router needed its congestion iterations but ended without overflow.
The layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 and
the tracks on the cells' grid (0.48 um across, 0.42 um upright) were in
force.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          365601         95576           26.14%             0 /  0 /  0
   Metal3          644487        166081           25.77%             0 /  0 /  0
   Metal4          906415         57010            6.29%             0 /  0 /  0
   Metal5         1108108        127803           11.53%             0 /  0 /  0

Repair against the global route's parasitics inserted 128 buffers for
slew and capacitance and 26 hold buffers, and antenna repair 66 diodes
beside the 67 at the pads:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO GRT-0015] Inserted 66 diodes.
   [INFO ANT-0002] Found 0 net violations.

One func endpoint stayed at -0.18 ns, ``group[1].u_mbist_agent.fail``. Its
path starts at ``map_q[24]`` of the same agent and runs through two
``nand4_1`` gates that drive 0.11 and 0.13 pF of wire at slews of 2.0 and
2.3 ns, the compare of a word that spans the macro's 600 um pin edge.
Detailed routing went ahead, since global-route slack reads low here.

3 Detailed route
================

The router's violations fell as follows.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13143.
   [INFO DRT-0199]   Number of violations = 2333.
   [INFO DRT-0199]   Number of violations = 1793.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.

Antenna repair after routing found 11 violations, inserted 21 diodes and
routed again, then found 4 more and inserted 8. The third route ended
with no violation and no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 2046572 um^2 56% utilization.

Global routing took 892 s and detailed routing with its two antenna rounds
3,365 s. The first pass alone took 29 minutes, and each antenna round
about 9.

4 Extracted timing
==================

``final_report`` extracted the routed database with the platform's RCX
rules. The mode reports read that SPEF at both corners:

=========  ==============  ==============  ==============  ==========
Mode       Setup, slow     Hold, fast      Hold, slow      TNS
=========  ==============  ==============  ==============  ==========
func       -3.86           -0.06           -0.28           -46.75
bist       -3.86           -0.06           -0.28           -46.75
capture    1.25            -0.01           0.12            0.00
shift      1.25            -0.01           0.12            0.00
=========  ==============  ==============  ==============  ==========

The worst func paths fall into two kinds. The compare of each BIST agent
(``group[1]``, ``[5]``, ``[4]`` and ``[3]``, -3.86 to -1.27 ns) ends at its
``fail`` register, through ``nand4_1`` gates whose nets the router made
longer than the global route did:

.. code-block:: text

   1  0.20  3.58  2.89  7.09 v _79734_/Y (sg13g2_nand4_1)
   1  0.00  0.59  0.72  7.81 ^ _79735_/Y (sg13g2_nor4_1)
   1  0.21  3.79  3.23 11.04 v _79750_/Y (sg13g2_nand4_1)
   ...
                        -3.86   slack (VIOLATED)

The same two nets had 0.13 and 0.11 pF at global route and 0.20 and 0.21 pF
once extracted. The second kind is ``u_map_port.index_load`` of groups 0 and
4, the lower connection memories, which fans out to the ``write_lane`` and
``write_slot`` registers (-1.06 to -0.88 ns). Both are single weak drivers
on long nets. Their slews of 2 to 3.8 ns stay inside the library's limit,
so neither ``repair_design`` nor the global-route repair buffered them.

5 Figures
=========

Area is the standard-cell area without fill cells. Hold buffers are those
that repair inserted, by their names.

=================================  ==============
Figure                             route-01
=================================  ==============
Overflow at global route           0
Router violations                  0
Antenna violations                 0
Standard-cell area (um2)           1,043,873
Utilization (%)                    56
Hold buffers (um2)                 25,311 (2.4%)
Setup, func, slow (ns)             -3.86
Hold, func, fast (ns)              -0.06
=================================  ==============

6 Seal ring and fill
====================

The GDS stage adds the kit's seal ring at the die edge and fills the area
inside it from the top cell, front-end fill outside every cell outline.
The script's own count gives Activ 34.7% and GatPoly 13.2% over the area
inside the seal ring, below the kit's global minimums of 35% and 15%. The
row gaps are taken by filler cells, which carry neither layer, and the fill
outside the cells adds less than a point, so larger fill blocks (4.0 by
3.6 um in place of 3.4 um squares) changed nothing.

7 Fix
=====

Four changes follow, none of them made in this run. The flow is to bound
the slew below the library's limit for repair (1 ns), so that placement
and global-route repair buffer a weak gate on a long net. A post-route
step is to repair against the extracted parasitics and route the changed
nets incrementally. The BIST compare is to register each slice's result
before the ``fail`` register, which is a change to the RTL. The front-end
density needs Activ and GatPoly in the rows: fill in the row gaps in place
of part of the filler cells, or a filler cell that carries both layers.

8 Not checked
=============

A sign-off run follows the GDS stage on this database and had not ended
when this record was written. The RTL in ``rtl/`` changed after the copy that this
run used (``lane_handoff.sv`` and ``output_timer.sv``), so sign-off compares
that RTL against a netlist of the earlier one.
