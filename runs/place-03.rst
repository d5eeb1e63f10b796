.. ------------------------------------------------------------------
.. place-03.rst      Placed timing after repair_design
.. ------------------------------------------------------------------

=================================
place-03: placed timing in func
=================================

1 Run
=====

``make place`` now ends with ``repair_design`` and detailed placement
(ORFS steps ``3_4_place_resized`` and ``3_5_place_dp``) and writes the worst
20 paths of each sign-off mode to ``build/flow/reports``, setup at the slow
corner and hold at the fast one, with ideal clocks and placement
parasitics. The run took the RTL of place-02 unchanged.

2 Figures
=========

``repair_design`` found little to do:

.. code-block:: text

   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0035] Found 33 fanout violations.
   [INFO RSZ-0038] Inserted 60 buffers in 58 nets.

The summaries of the four modes were as follows.

=========  ==============  ==============  ==============  ==========
Mode       Setup, slow     Hold, fast      Hold, slow      TNS
=========  ==============  ==============  ==============  ==========
func       -1.50           -0.23           -0.57           -143.42
bist       -1.50           -0.23           -0.57           -143.42
capture    4.56            0.08            0.27            0.00
shift      4.51            0.08            0.27            0.00
=========  ==============  ==============  ==============  ==========

3 Diagnosis
===========

The worst func paths start at ``u_config_unit.map_write`` and end at the
``write_lane`` registers of the map ports in all six groups. The register is
a ``sg13g2_sdfrbpq_1`` that drives eight loads at a slew of 1.47 ns, and
three ``inv_1`` and ``nor2`` stages behind it take 1.1 to 1.6 ns each:

.. code-block:: text

   8  0.23  1.47  1.26  1.26 ^ u_core.u_config_unit.map_write$_SDFF_PN0_/Q (sg13g2_sdfrbpq_1)
   2  0.15  1.07  1.54  2.80 v _56475_/Y (sg13g2_inv_1)
   5  0.21  1.47  1.56  4.36 ^ _56485_/Y (sg13g2_nor2_2)
   ...
                         -1.50   slack (VIOLATED)

``repair_design`` leaves these slews, since they are inside the
library's limit. The first setup repair after the tree (cts-01) lifted the
same endpoints from -1.77 ns to -0.24 ns with two buffers and one resized
gate. A placed slack taken after ``repair_design`` alone therefore reads
drive strength, not logic depth, and says nothing about the RTL.

4 Fix
=====

The placement stage runs ``repair_timing -setup`` after ``repair_design``
(``place_repair.tcl``, margin 0.05 ns), so that the placed func figure is
that of a repaired netlist with ideal clocks. Hold waits for the tree.

5 place-04: with setup repair
=============================

place-04 ran the new stage on the RTL of 07:01, in which the broadcasts were
pipelined. Setup repair at placement took the worst endpoint from -0.366 ns
to 0.051 ns with two resized gates. The mode reports after detailed
placement read as follows.

=========  ==============  ==============  ==============  ==========
Mode       Setup, slow     Hold, fast      Hold, slow      TNS
=========  ==============  ==============  ==============  ==========
func       -0.53           -0.21           -0.52           -0.76
bist       -0.53           -0.21           -0.52           -0.76
capture    3.78            0.08            0.27            0.00
shift      4.18            0.08            0.27            0.00
=========  ==============  ==============  ==============  ==========

The worst func path runs from ``group[3].u_slot_reader.lane_select[2]`` to
``bit_valid_read`` of the same reader. A ``nor2_1`` drives 0.13 pF at a slew of
1.68 ns into a chain of four ``buf_1`` repeaters that placement inserted, and
ten gates follow. Repair after the tree met the same path at 0.20 ns
(cts-03), so it is a sizing loss of the placed netlist rather than a path
that needs a pipeline stage.

6 Not checked
=============

The reports are placement-based; no global route was run at this stage.
