.. ------------------------------------------------------------------
.. cts-15.rst      Leaf buffer size and register clock gates
.. ------------------------------------------------------------------

================================================
cts-15 to cts-20: leaf buffers and clock gates
================================================

1 Runs
======

cts-15 to cts-19 built the tree stage again from the placed database of
the release 1.0 build (``3_place.odb`` of the base variant), each in a
folder of its own, at ``NUM_CORES`` of 2 or 4. cts-20 took RTL with
register clock gates from a working copy ahead of its commit (903 gates in
front of 6,599 of the 9,058 scan flops) through synthesis, floorplan,
placement and the tree stage. cts-19 was run again after the last changes
to the gate steps and the flow's constraints, with the same figures. No
run went on to routing. The changes are listed below.

=======  ===================================================================
Run      Change against release 1.0
=======  ===================================================================
cts-15   Leaf buffers ``sg13g2_buf_4`` (``-sink_clustering_buffer``)
cts-16   As cts-15, tree buffers ``sg13g2_buf_8`` (``-tree_buf``) and split
         buffers ``sg13g2_buf_8``
cts-17   Leaf buffers ``sg13g2_buf_2``
cts-18   As cts-15, tree buffers that clock registers directly resized to
         ``sg13g2_buf_4``, fanout split by copies of the driver
cts-19   As cts-15, with the register clock gate steps, which find no gate
cts-20   Gated RTL, with the flow of cts-19
=======  ===================================================================

2 Reading the tree
==================

The tree builder chose ``sg13g2_buf_16`` for every level, its leaves
included. Its own report and a walk of the release tree at the slow corner
show where that cost lies:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   LEVEL 5:leaf:sg13g2_buf_16   n 341 fanout 7.95 slew 0.039 delay 0.133
   LEVEL 6:leaf:sg13g2_buf_16   n 416 fanout 7.94 slew 0.039 delay 0.136

The 1,192 leaf buffers drive eight registers within 100 um each, at a slew
of 40 ps where the limit is 150 ps at typical. Clock power was split by
cell at the typical corner in the func mode, with every clock toggling and
inputs at an activity of 0.1 (placement parasitics). Of 13.5 mW, the leaf
buffers took 8.4 mW, 6.0 mW of it their own internal power. The trunk
buffers took 3.6 mW, half of it in switching their wires and the leaves'
inputs. The spine, feeds and roots took 0.6 mW. On the four taps under
about 200 registers the tree builder skips sink clustering, and 128 of its
trunk buffers clock five or six registers each directly.

3 Results
=========

The census below counts every buffer, inverter and delay cell reached from
the clock pads, dummy loads included, with their area.

=============  ========  =======  =======  =======  ==========  ===========  ===========
Run            buf_16    buf_8    buf_4    buf_2    Cells       Area (um2)   Power (mW)
=============  ========  =======  =======  =======  ==========  ===========  ===========
release 1.0    1,664     3        0        52       1,800       76,604       13.5
cts-15         524       3        1,140    45       1,795       41,406       7.86
cts-16         298       229      1,140    47       1,799       36,533       7.50
cts-17         524       3        0        1,203    1,805       35,321       7.05
cts-18         391       3        1,268    53       1,797       37,290       7.73
cts-19         523       3        1,140    47       1,795       41,365       7.86
=============  ========  =======  =======  =======  ==========  ===========  ===========

Insertion and skew are given below at the slow and fast corners, in ns. The
check is the project's clock skew check on the tree's database, which
estimates wires from placement. The global-route figures come from the
same arrivals after a trial global route with the flow's layer settings
and wire model, in the func mode. Setup is the flow's own after the tree's
repair.

=============  ============  ============  ============  ============  =========  ========
Run            Check slow    Check fast    Route slow    Route fast    Slew (ps)  Setup
=============  ============  ============  ============  ============  =========  ========
release 1.0    3.41 / 0.35   1.81 / 0.44   3.40 / 0.37   1.57 / 0.23   115        +0.52
cts-15         3.45 / 0.48   1.83 / 0.49   3.33 / 0.25   1.55 / 0.18   115        +0.49
cts-16         3.47 / 0.49   1.81 / 0.47   3.41 / 0.31   1.54 / 0.18   115        +0.36
cts-17         3.49 / 0.41   1.85 / 0.46   3.50 / 0.41   1.58 / 0.18   162        +0.45
cts-18         3.46 / 0.38   1.83 / 0.45   3.48 / 0.43   1.63 / 0.27   115        +0.37
cts-19         3.45 / 0.48   1.83 / 0.49   3.33 / 0.20   1.52 / 0.14   115        +0.49
=============  ============  ============  ============  ============  =========  ========

The check's insertion is that of ``core_clk``; ``test_clk`` reads 0.04 ns
more at slow, so cts-16 and cts-17 read 3.51 and 3.53 there. Slew is the
worst register clock pin at typical, which in every run but cts-17 is the
shift sequencer's, clocked from the pad. In cts-17, 16 register clock pins
were over 150 ps.

4 Diagnosis
===========

The leaf buffers carried most of the cost, so cts-15 alone took the clock
power from 13.5 to 7.86 mW and the tree's cell area from 76,600 to
41,400 um2, with insertion and skew on the global route below those of
release 1.0. Smaller trunk buffers (cts-16) saved another 0.36 mW but cost
about 0.1 ns of insertion, since the trunk's power is mostly in its wires.
``sg13g2_buf_2`` leaves (cts-17) broke the clock slew limit and raised the
insertion to the limit. Resizing the trunk buffers that clock registers on
the small taps (cts-18) saved 0.13 mW and widened the middle group's
spread, and was dropped. The flow keeps ``sg13g2_buf_4`` leaves.

In every run the check on placement parasitics reads the east group 0.2 to
0.3 ns later than the west, while the global route reads it up to 0.2 ns
earlier. The flow balances the groups on a trial global route, and the
release build's own global route agreed with that reading, so the
placement figures overstate the skew between groups.

5 Register clock gates
======================

A register clock gate (``sg13g2_slgcp_1``) first replaced the leaf buffer
of its flops, on a test netlist with 730 gates put in front of the enable
flops by script. The gate cannot drive its flops within the slew limit,
and the leaf balance had to delay every other leaf by its late arrival:

.. code-block:: text

   clock pin slew at typical: worst 0.319 ns, 2569 pins over 0.150 ns
   kind balance 2070

Each gate now takes the place of a trunk buffer, one level above the leaf
buffers that had its flops, and drives them through a leaf buffer of its
own. The tree builder clusters the gated flops with the rest, and the
gates go back after it (``clock.tcl``, ``clock_repair.tcl``). Trunk nets
that the gates fill past eight loads get copies of their driver, which
keeps the tree's depth. cts-20, on the gated RTL, gave the figures below.

==================================  ==================================
Figure                              cts-20
==================================  ==================================
Register clock gates in the tree    903, 73 of them a level higher
Leaf buffers of the gates           211 of the tree builder, 692 new
Tree cells, area                    2,389 cells, 47,115 um2
Balance cells                       354
Clock power                         7.92 mW
Worst register clock slew, typical  114 ps
Check slow, fast                    3.66 / 0.72, 1.92 / 0.56
Route slow, fast                    3.49 / 0.44, 1.59 / 0.22
Setup after the tree's repair       +0.50 ns
==================================  ==================================

The power figure has every clock toggling, so it takes no credit for the
gating itself. The scan groups and chains of cts-20 passed the floorplan
check (chains of 1,509 and 1,510 flops, groups of 3,019, 3,020 and 3,019),
and no endpoint was unconstrained.

The gates take ``scan_mode`` as their test enable, and only ``test_mode``
drives it. With ``test_mode`` a false path in the flow's constraints, the
placement checks found the 903 gating checks on it unconstrained. Its
paths now get four cycles for setup and no hold check. The clock mux's
select arc is disabled as well, since the arrival from ``test_mode`` then
rose through it into every register clock arrival that the balance reads
(10 ns against 3.6 ns).

6 Open
======

cts-20 meets the insertion on the global route by 0.01 ns, 0.16 ns above
cts-19, and fails the check on placement parasitics in insertion and in
skew. A gate is slower than the trunk buffer that it replaces (0.17 against
0.13 ns on one traced path at slow), and the leaf balance raises the other
leaves to the latest one. No
run was routed, so none of these figures has been confirmed on the
extracted layout, and no hold repair was run.
