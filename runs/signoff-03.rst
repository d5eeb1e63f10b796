.. ------------------------------------------------------------------
.. signoff-03.rst      Whole sign-off of route-02 with the new fill
.. ------------------------------------------------------------------

==================================================
signoff-03: whole sign-off of route-02, recorded
==================================================

1 Run
=====

The sign-off command ran whole on the final database and netlist of
route-02 (RTL of commit c82a08f), with ``--record`` and ``-j 5``, from a
checkout of commit 27b7509, in about an hour. The GDS was streamed again from
the same database with the fill of commit a72ab40 (strips and squares of
Metal2 between the tiles, GatPoly over both Activ blocks). The extra-rule
decks were left out, as a release of this size does: the flat front-end
deck of signoff-02 had not finished after 100 minutes. The figures are in
``runs/signoff.csv``.

2 Results
=========

The verdict was SIGNOFF OPEN, with 23 checks passing. The open items are
listed below.

=============  ===================================================================
Check          Result
=============  ===================================================================
slack          func and bist setup -2.82 ns at slow, 143 endpoints; hold -0.37 ns;
               capture and shift hold -0.27 ns at fast on scan data
electrical     slew at 17 macro address pins (1.24 ns against 0.60 ns at slow);
               331 fF against 300 fF at two drivers
gatesim        23 of 24 runs pass; ``test=reset`` fails on the final netlist
equiv          24 macro clock pins hang on another group gate than in the
               synthesised netlist
routing        54 ports on the bond pads' TopMetal2
drc            TV2.a at 30 places and TV2.b at 54, at the TopVia2 arrays of the
               supply straps
=============  ===================================================================

The kit's density deck passed on every layer and window. Against
signoff-02, GFil.g (GatPoly 14.90%) and M2Fil.h (six windows) are gone.
LVS passed again, 25 of 25 items.

3 Causes and fixes since
========================

The ``test=reset`` miss is a netlist fault of the flow: every scan flop
took its scan enable from the ``scan_en`` pad, so toggling ``scan_en`` in
func mode loaded the chains. Commit 167a286 takes it from ``scan_shift``,
and the same failing run then passed from every start on a patched copy
of the final netlist, with all 48 gate-level runs. The equiv miss is gone
in the RTL of that commit, which clocks each macro from its column's
group gate. The TopVia2 markers came from the strap via arrays landing on
pdngen's stacks, and the Slt.c markers of signoff-02 from straps wider
than 30 um. Both are fixed in commit a72ab40 and clean on floorplan clips
of the pads. The slack and skew misses are the subject of the clock taps
(``runs/cts-10.rst``).
