.. ------------------------------------------------------------------
.. signoff-02.rst      Sign-off of the routed layout route-02
.. ------------------------------------------------------------------

======================================
signoff-02: sign-off of route-02
======================================

1 Run
=====

The sign-off command judged the final database, netlist and GDS of
route-02 (RTL of commit c82a08f). Every check but the two decks ran first
(``--only``, 19 minutes at ``-j 10``), while the GDS fill was finished. The
whole run with the decks followed (section 5). The tables below come from
the first run, whose pending rows were those of signoff-01.

2 Results
=========

Twenty checks passed, among them bench, coverage, mutants, rtl, crossings,
placement, antenna, macros, power, clocks, corners, parasitics, sdc,
constrained and exceptions. The failures are listed below.

=============  ===================================================================
Check          Result
=============  ===================================================================
slack          func and bist setup -2.82 ns at slow, 143 endpoints; hold -0.37 ns
               at slow, 103 endpoints at fast; capture and shift setup +0.37 ns,
               hold -0.27 ns at fast on scan data
electrical     slew at 17 macro address pins (1.24 ns against 0.60 ns at slow);
               331 fF against 300 fF at two drivers
gatesim        23 of 24 runs pass; ``test=reset`` fails on the final netlist
equiv          24 macro clock pins hang on another group gate than in the
               synthesised netlist
routing        54 pad nets reach their bond pads on TopMetal2
=============  ===================================================================

BIST passes on the final netlist (``final/test=bist`` from every start).
The static drop at the workload's power is 0.64% on VSS and 0.63% on VDD
against 1.6%, fed from the twelve core supply pads, and the power is
146.9 mW at the typical corner, 55.7 mW of it in the clock.

The worst setup path crosses from group 0 to group 1:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.8223 ns (at least 0),
        u_core.lane[0].u_rx_lane.u_picker.bit_valid$_SDFF_PP0_/Q to
        u_core.lane[0].u_rx_lane.u_aligner.header_error_count[1]$_SDFFE_PP0P_/D;
        143 of 19714 endpoints miss, by 63.56 ns in all
   fail hold/func/fast_1p32V_m40C: -0.32199 ns (at least 0),
        u_core.group[2].u_map_port.memory_address[0]$_DFFE_PP_/Q to
        u_core.group[2].u_conn_memory.u_sram/A_ADDR[0];
        103 of 19690 endpoints miss, by 7.602 ns in all

3 Diagnosis
===========

The slack misses follow the clock skew of route-02 (1.44 ns at slow). Hold
repair at global route put delay cells into paths between groups whose
clocks then moved apart after routing, and the same paths miss setup at
the slow corner.

In the synthesised netlist every register and macro clock pin hangs on
group 0's gate, and the flow moves each pin to the gate of its region, so
the equivalence check finds 24 macro clock pins on another driver. The
same move is the only clock difference between the two netlists that
gatesim runs; ``test=reset`` fails on the final one alone, three cycles
into a bit on output lane 3, 30 cycles after reset. Whether the failure is
the order of clock events through the unequal gate branches in a
simulation without delays, or a fault of the final netlist, was not
settled in this run.

The pad nets reach the bond pads on TopMetal2, the layer of the pads' own
connection; the core's signals stay on Metal2 to Metal5.

4 Next
======

The group gates are to be instantiated per region in the RTL, so that
both netlists have the same clock structure, and the clock is to get a tap
for each band. The pending rows in ``signoff/pending`` give each open item
with its figure.

5 Whole run
===========

The whole run (``signoff run signoff/phenakite.toml -j 14 --record``) on
the finished GDS repeated every result above, with the pending rows then
in force: grid and IR passed, and slack, electrical, gatesim, equiv and the
routing top layer stood open under their rows. LVS passed, 25 of 25 items.
The kit's DRC decks gave the following markers, the bond pads' Pad.fR
markers aside, which the command notes and does not count:

=============  ======  ====================================================
Rule           Count   Where
=============  ======  ====================================================
GFil.g         1       GatPoly 14.90% of the die against 15% (Activ 38.78%)
M2Fil.h        6       Metal2 under 25% in six 800 um windows
Slt.c.TM1      6       supply-pad straps wider than 30 um without slits
Slt.c.TM2      6       supply-pad straps wider than 30 um without slits
TV2.a, TV2.b   114     TopVia2 width and spacing
=============  ======  ====================================================

The other decks (front end, wells, back end and four of the five
extra-rule decks) found nothing. The fifth extra-rule deck had not ended
after 100 minutes, and the run was stopped there, so it gave no verdict and
``runs/signoff.csv`` was not recorded.
