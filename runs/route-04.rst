.. ------------------------------------------------------------------
.. route-04.rst      Clock balanced on global-route parasitics
.. ------------------------------------------------------------------

=====================================================
route-04 and signoff-05: balance at global routing
=====================================================

1 Run
=====

route-04 started from the placement of route-03 (place-07), copied into
a flow variant of its own, and ran the tree, routing and GDS stages of
commit ca8a2ca at ``NUM_CORES=8``. Its tree, cts-13, ends with a trial
global route on which the tap and group balance is done again, and gives
the sinks in the pockets beside the connection memories to the bands.
The split of wide clock buffers (commit bdf08fd) came after its tree
stage and is not in it. The stages took 1 h 32 min: tree 21 minutes with
the trial route, global routing 12, detailed routing 41, GDS 17. The
sign-off command ran whole on it with ``--record`` at ``-j 9``
(signoff-05), and the project's checks and their failure demonstrations
ran beside it.

2 Flow figures
==============

The flow's own reports give these figures for func mode. Skew and latest
arrival are the flow's clock report, with the SDC's derate and board
driver.

=====================================  ===========  ===========
Figure                                 route-03     route-04
=====================================  ===========  ===========
Setup after the tree (ns)              +0.63        +0.63
Clock skew at global routing (ns)      1.19         0.45
Latest arrival at global routing (ns)  4.45         3.68
Setup after global routing (ns)        +0.07        +0.31
Hold after global routing (ns)         +0.08        -0.06
Setup, extracted (ns)                  -0.34        +0.36
Hold, extracted (ns)                   +0.02        -0.05
Router violations                      0            0
Antenna nets after routing             1            0
=====================================  ===========  ===========

The trial route of cts-13 found the group means at 3.72, 3.50 and
3.28 ns. Taking balance buffers out ahead of the west and middle gates
brought them to 3.28, 3.38 and 3.28 ns. The hold misses of the extracted
layout come from that step, which follows the tree's hold repair; the
global-route repair left 0.06 ns.

3 Project checks
================

``make checks`` on the route-04 database passed every check:

===================  ===============================================  ======
Check                Figure                                           Result
===================  ===============================================  ======
Four-state           func known for 14,000 cycles, bist for 22,000    PASS
Utilization          52.00% at floorplan                              PASS
Chain balance        1,505 to 1,506 flops                             PASS
Scan shift           6 chains, 1,602 pulses of random data each      PASS
Hold buffers         1.75% of 1,053,903 um2                           PASS
Clock skew           insertion 3.25 ns (core), 3.29 ns (test),        PASS
                     skew 0.58 ns slow, 0.41 ns fast
IR in shift          0.21% VDD, 0.16% VSS                             PASS
===================  ===============================================  ======

4 Sign-off
==========

The verdict of signoff-05 was SIGNOFF OPEN: 26 checks passed, among them
drc, lvs, antenna, clocks, gatesim and equiv, and the three that failed
are on the pending list. Its figures are in ``runs/signoff.csv``.

=============  ===================================================================
Check          Result
=============  ===================================================================
slack          func and bist setup -0.094 ns at slow, 6 endpoints, 0.50 ns in all;
               hold -0.015 ns at fast in every mode, 4 endpoints; capture and
               shift setup +1.09 ns
electrical     fanout 32 at the first buffer of three tap trees; slew at 6 macro
               BIST inputs, up to 0.72 ns against 0.60 ns at slow; 317 fF and
               616 fF at two placement buffers against 300 fF and 600 fF
routing        54 ports on the bond pads' TopMetal2
=============  ===================================================================

The static drop was 0.51% at 138.7 mW, of which 48.0 mW is in the clock.
The clock reaches its registers 3.30 ns after the pad at slow, and its
worst slew is 106 ps. Coverage and mutants are unchanged (99.2% of lines,
99.0% of branches, 27 of 30 and 19 of 20 mutants caught).

The worst setup path is the one of route-03, now short by 0.09 ns:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.094497 ns (at least 0),
        u_core.u_output_timer.lane_frame_start[0]$_DFF_P_/Q to
        u_core.lane[1].u_rx_lane.u_handoff.slip_count[3]$_SDFF_PP0_/D;
        6 of 19714 endpoints miss, by 0.5045 ns in all
   fail hold/func/fast_1p32V_m40C: -0.015431 ns (at least 0),
        u_core.lane[6].u_rx_lane.u_aligner.predictor_q[2]$_DFFE_PP_/Q to
        u_core.u_config_unit.packets_accepted[2]$_SDFF_PN0_/SCD;
        4 of 19690 endpoints miss, by 0.04785 ns in all

5 Open
======

The remaining misses are small enough for a repair on the routed
database. The project's routed repair (``flow/eco.tcl``) is still off,
because its incremental detailed route did not converge on route-02, and
it was not tried on route-04. The fanout misses need the tree stage again
with commit bdf08fd, which was run to the tree stage only.
