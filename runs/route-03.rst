.. ------------------------------------------------------------------
.. route-03.rst      Routed run with clock taps, and its sign-off
.. ------------------------------------------------------------------

==========================================
route-03 and signoff-04: the tapped clock
==========================================

1 Run
=====

route-03 ran the whole flow from synthesis at ``NUM_CORES=8`` on commit
a72ab40: the RTL with macros on their column's group gate and the flow
with scan enable from ``scan_shift``, the clock taps of cts-10, the
supply straps as fingers and the denser Metal2 fill. Its placement is
place-07 and its tree cts-12. The stages took 2 h 5 min, of which detailed
routing took 45 minutes and the GDS with seal ring and fill 17. The sign-off
command then ran whole on it with ``--record`` at ``-j 6`` (signoff-04, 62
minutes), and the project's checks ran beside it.

2 Flow figures
==============

The flow's own reports give these figures for func mode.

=====================================  ===========  ===========
Figure                                 route-02     route-03
=====================================  ===========  ===========
Setup after the tree (ns)              +0.64        +0.63
Setup after global routing (ns)        -0.89        +0.07
Hold after global routing (ns)         -0.50        +0.08
Clock skew at global routing (ns)      1.84         1.19
Setup, extracted (ns)                  -2.28        -0.34
Hold, extracted (ns)                   -0.37        +0.02
Router violations                      0            0
=====================================  ===========  ===========

At global routing the west group arrived 0.45 ns after the east one
(group means 3.89, 3.58 and 3.45 ns), because the spine's long wires were
slower in the placement's wire model than once routed. Commit ca8a2ca
balances the tree again on a trial global route for that reason.

3 Sign-off
==========

The verdict of signoff-04 was SIGNOFF FAIL, with 21 checks passing. The
failures are listed below.

=============  ===================================================================
Check          Result
=============  ===================================================================
slack          func and bist setup -0.77 ns at slow, 23 endpoints, 10.5 ns in all;
               hold +0.015 ns, capture and shift setup +1.00 ns, hold +0.07 ns
electrical     fanout 32 and 16 at the first buffer of two tap trees; slew at 4
               macro pins, 0.77 ns against 0.60 ns at slow
clocks         clock slew 440 ps against 150 ps at 2 register pins in lane 6
antenna        one net, ``u_core.lane[18].u_rx_lane.deserialized[3]``, ratio 253
               against 200 on Metal2
routing        54 ports on the bond pads' TopMetal2
gatesim,       nothing fails under their pending rows, which were those of
equiv, drc     route-02: the rows are stale, and were removed
=============  ===================================================================

All 25 gate-level runs passed, BIST among them, so the scan enable fix
holds. The kit's decks found no marker, and LVS passed 25 of 25 items.
The static drop was 0.52% at 139.2 mW. The worst setup path starts at an
output timer register and ends at a lane hand-off register 2 mm away,
with 7.1 ns of logic and wire buffers, launched through six tap balance
buffers:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.77331 ns (at least 0),
        u_core.u_output_timer.lane_frame_start[0]$_DFF_P_/Q to
        u_core.lane[3].u_rx_lane.u_handoff.slip_count[6]$_SDFF_PP0_/D;
        23 of 19714 endpoints miss, by 10.53 ns in all

The fanout misses come from the tree builder, which drives every leaf
buffer of a small tap from its first buffer. Commit bdf08fd splits such
loads into groups of eight after the tree. The clock slew miss is at
registers in the pocket beside the narrower connection memory, which the
tap of the central channel reached around the frame store; commit ca8a2ca
gives such sinks to the band below.

4 Project checks
================

``make checks`` on the route-03 database gave these results.

===================  ===============================================  ======
Check                Figure                                           Result
===================  ===============================================  ======
Four-state           func known for 14,000 cycles, bist for 22,000    PASS
Utilization          52.00% at floorplan                              PASS
Chain balance        1,505 to 1,506 flops                             PASS
Scan shift           6 chains, 1,602 pulses of random data each      PASS
Hold buffers         1.56% of 1,052,416 um2                           PASS
Clock skew           insertion 3.68 ns, skew 0.79 ns at slow          FAIL
IR in shift          0.21% VDD, 0.18% VSS                             PASS
===================  ===============================================  ======
