.. ------------------------------------------------------------------
.. route-25.rst      Release 3.0 base layout with the core ring at 5 um
.. ------------------------------------------------------------------

===============================================================
route-25: release 3.0 base layout, core ring lines 5 um apart
===============================================================

1 Run
=====

route-25 is the release 3.0 base laid out once more with a core ring of
8.5 um lines 5 um apart (commit e15ac72), in place of route-24's 10 um
lines 2 um apart, which broke the kit's rule TM2.bR (5 um beside a
TopMetal2 line wider than 5 um over a parallel run of more than 50 um)
at two places, (2012.64, 336.04) and (2012.64, 1474.58) um, the middles
of the gaps along the south and north edges. The ring's part of the
floorplan margin is 31 um as before, so the core outline, the rows and
the placement inputs are route-24's (specification, Section 11.1). It
was built and judged by one command, on eight threads for the flow and
five for each sign-off, from an empty build folder:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_JOBS=5

The command was started at commit e15ac72 and ran to its end without a
stop. The project's wide-space check (``scripts/wide_space.py``, commit
64a3e8c) was committed while placement ran and so ran with the
command's checks. Commit 686c53e reworded the comment above the ring's
settings in ``flow/config.mk`` while detailed routing ran, before the
sign-offs and checks started. The comment is
the only change, so that commit rebuilds the same layout, but the
floorplan stage's key hashes the comment, and ``make signoff`` in this
build folder would lay out again from the floorplan.

2 Ring
======

The floorplan's supply straps (``flow/supply_pads.tcl``) join the six
VDD pads to the outer ring on TopMetal2 (3 fingers 20.3 um wide) and the
six VSS pads to the inner ring on TopMetal1 (2 fingers, 68 to 72 TopVia2
cuts), as in route-24. The ring's TopMetal2 lines lie at y 325.04 to
333.54 and 338.54 to 347.04 um along the south edge, and 1463.58 to
1472.08 and 1477.08 to 1485.58 um along the north edge.

The kit's deck, run by KLayout 0.30.8 on two TopMetal2 lines 10 um wide
and 2 um apart over 3,375.56 um (route-24's ring), gives no TM2.bR
marker in deep, flat or tiled mode: its separation check shields by
default. The same check with shielding off gives one marker, at
(2012.64, 336.04) um. ``make check-wide-space`` runs the rule that way.

3 Placement, tree and routing
=============================

Up to global routing the flow's figures equal route-24's: starting
utilization 52.49% (floorplan count 53.18%), chains of 1,616 to 1,625
flops, the tree stage's trial route after repair at setup -0.330 ns and
hold +0.150 ns, and the global route at setup -0.299 ns slow and hold
-0.004 ns fast with no overflow, clock skew 0.340 ns and insertion
3.244 ns. Detailed routing then took a different course (setup -0.508 ns
before the routed repair, against -0.522 ns in route-24); the cause was
not traced.

.. code-block:: text

   [INFO FLW-1051] Before repair: setup -0.508 ns, hold 0.024 ns, tns -9.19 ns, slew/cap violations slow 27/1, fast 11/0, 24 board pins left to sign-off.
   [INFO FLW-1051] After repair, before routing: setup 0.031 ns, hold 0.059 ns, tns 0.00 ns, slew/cap violations slow 0/1, fast 0/0, 24 board pins left to sign-off.
   [INFO FLW-1051] After repair and routing: setup -0.051 ns, hold 0.071 ns, tns -0.05 ns, slew/cap violations slow 1/0, fast 0/0, 24 board pins left to sign-off.
   [INFO FLW-1051] After round 2: setup -0.014 ns, hold 0.070 ns, tns -0.01 ns, slew/cap violations slow 7/0, fast 0/0, 24 board pins left to sign-off.
   [INFO FLW-1051] After round 3: setup 0.014 ns, hold 0.053 ns, tns 0.00 ns, slew/cap violations slow 0/0, fast 0/0, 24 board pins left to sign-off.
   [INFO FLW-1160] After hold repair: 1343 delay cells of hold repair, 21916 um2

==================================  =======
Stage                               Seconds
==================================  =======
Synthesis                           66
Floorplan and its checks            49
Placement                           505
Placement checks                    177
Placement repair and timing         142
Clock tree and trial-route repair   1,793
Global route                        389
Detailed route and antenna repair   1,663
Routed repair, three rounds         4,407
Fill, final database, reports       116
GDS with seal ring and fill         831
==================================  =======

The stage times are the flow's ``stage_times.txt``. Synthesis and the
floorplan were run by ``make floorplan SPEED_GRADE=150 NUM_CORES=8``
before the command started, first at commit 35ac644 with route-24's ring,
to read its shapes, and then with the ring of commit e15ac72; the command
found their inputs unchanged. The floorplan row is the second run. The
project's CI ran on the same machine during placement and the tree
stage.

The final database and GDS have the SHA-1 sums
``d9269df212f3897888d2cf50fa530db52fed6a43`` (``6_final.odb``) and
``a24676f6be9c191bee83fb79b73de3a476601365`` (``6_final.gds``, whose bytes
also hold the time of writing). The final database holds 56,215 standard
cells (``scripts/cell_classes.py``): 9,721 scan flops, 27 plain flops, 3
clock gates, 1,908 clock-tree cells, 7,060 buffers, 5,902 inverters, 1,455
delay cells, 2,222 ties, 217 antenna diodes and 27,700 logic gates.

4 Result
========

The sign-offs ran side by side at five threads each, within the command,
at commit 686c53e:

.. code-block:: text

   signoff run signoff/phenakite.toml -j 5 --record --out build/signoff_full       (signoff-36)
   signoff run signoff/phenakite_150.toml -j 5 --record --out build/signoff_150    (signoff-37)

   SIGNOFF OPEN phenakite (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN phenakite_150 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The open item is the tool row ``routing:top_layer`` (54 signal ports on
the bond pads' TopMetal2), tried again here and still counted, which
``make check-top-layer`` stands in for.

==========================================  ======================  ======================
Figure                                      signoff-36              signoff-37
==========================================  ======================  ======================
Core clock period (ns)                      7.5                     6.666
Setup, func and bist, slow (ns)             +0.847                  +0.013
Setup, capture / shift, slow (ns)           +2.104 / +2.104         +2.104 / +2.104
Hold, every mode, fast (ns)                 +0.053                  +0.053
Throughput in / out (Mb/s)                  800 / 800               900 / 900
Power at the workload (mW)                  124.9                   140.5
Functional IR drop, VDD / VSS               0.484% / 0.523%         0.545% / 0.588%
Mutants, all / control                      29 of 30, 19 of 20      29 of 30, 19 of 20
Coverage, lines / branches                  99.15% / 98.92%         99.15% / 98.92%
Bench simulation, twelve runs               34.0 s                  39.0 s
Electrical, corners, slack                  37, 18, 60 of each      the same
DRC, LVS, gate-level runs                   3, 25, 24 of each       the same
Clocks, constraints, SDC, exceptions        20, 33, 43, 3 of each   the same
==========================================  ======================  ======================

The command's DRC ran the kit's deck with TM2.bR among its rules and
found no marker of it, as it found none on route-24 (Section 2). The
surviving mutants are 4 (``!fresh_capture`` stuck at 1 in the output
timer's averager) and 97 (``issue_cycle`` stuck at 1 in the
configuration unit), as in route-24.

The project's checks on the final database and GDS:

.. code-block:: text

   PASS four_state_sim: func known for 14000 cycles, bist known for 22000 cycles
   PASS utilization: 52.49% of the core at global placement, limit 50 to 52.5% (floorplan count 53.18%, ...)
   PASS chain_balance: lengths 1620, 1620, 1616, 1616, 1624, 1625, longest 0.56% over the shortest (limit 5%)
   PASS scan_shift_sim: lengths 1620, 1620, 1616, 1616, 1624, 1625 in group pulses, 1721 pulses of random data per chain
   PASS hold_share: 2.15% of 1026421 um2 cell area in 1356 hold buffers (22108 um2), limit under 8%
   PASS clock_skew: core_clk slow insertion 3.17 skew 0.45; test_clk slow insertion 3.23 skew 0.45; core_clk fast insertion 1.37 skew 0.19; test_clk fast insertion 1.39 skew 0.19 (...)
   PASS ir_shift: VDD 2.14 mV (0.18%), VSS 1.73 mV (0.14%), limit 2% per rail
   PASS top_layer: 0 wire segments and 0 vias above Metal5 (...) on 0 of 54796 signal and clock nets, 54734 routed; 54 ports and 0 pad joins in top metal not judged
   PASS spare_check: 1790 gates, 298 flops and 634 ties at 112 of 112 sites, 16 revision ties, every connection as planned
   PASS scan_enable: scan_en has setup and hold paths, rise and fall, at slow and fast, to 9721 scan flop and 3 group gate enables in capture
   PASS wide_space: 0 places under 5 um beside TopMetal2 wider than 5 um over runs longer than 50 um, unshielded, among 4647 TopMetal2 shapes of phenakite (98 wide)

Every failure demonstration failed on its damaged input, the wide-space
check's among them (``FAIL wide_space: 1 place under 5 um ...`` on
route-24's ring, and ``cannot run: missing input`` on an absent GDS).
The hand-off read back 14 of 14 views and wrote the pinout (unchanged),
the spare map and the mode reports.

5 Not checked
=============

- The kit's extra-rule decks (``make extra-rules``) and the stricter
  antenna deck were not run on route-25's GDS.
- The wide-space check covers TM2.bR alone. Whether other rules of the
  kit's deck that are coded as two-layer separation checks are also
  shielded was not examined.
- The power record and power breakdown were not written for route-25.
- Release 2.1's GDS, whose ring is route-24's, was not rebuilt, so the
  wide-space check has not run on it (releases document, Section 7).
