.. ------------------------------------------------------------------
.. route-23.rst      Release 3.0 base layout with the settled-lane timer
.. ------------------------------------------------------------------

=============================================================
route-23: release 3.0 base layout, settled-lane output timer
=============================================================

1 Run
=====

route-23 is the release 3.0 base laid out once more, with the output
timer that follows settled lanes (commit 8ed96cc) and the flow as it
stands, which keeps every flop that a group's gate clocks in that group's
chain (commits 379aa5f and d6f0ebc). It was built and judged by one
command, on eight threads for the flow and five for each sign-off:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_JOBS=5

``make signoff`` runs the two sign-offs and the project's checks side by
side once the GDS is written, and then the hand-off.

A first run of the command, started at commit 8ed96cc, wrote the GDS and
had printed most sign-off checks when its machine was shut down, before
the verdicts, the mutants and the hand-off; its build folder was lost. The
command was run again, whole, from an empty build folder at commit
60eba83, whose RTL and flow equal 8ed96cc's (the commits between change
the bench and the documents). Its placement, tree and routed-repair
figures equal the first run's, and so does the final database's SHA-1.
All figures below are the second run's. Its sign-offs and checks read
the checkout of commit 1a8cfff.

2 Output timer
==============

References that were lost and found in turn walked the output frames. A
lane that aligned again took its kept distance against output frames that
followed another lane that had itself just aligned again, so each round
added that lane's drift. The timer now follows the reference only once the
reference has a kept distance, and the lowest-numbered settled lane until
then. A lane takes its kept distance only while a settled lane is
followed and the output frames have reached its offset (interface
specification, Section 6). Three earlier forms were tried on the bench:

===========  ==================================================  ==========================================
Commit       Rule                                                Result
===========  ==================================================  ==========================================
9077904      Sound and settled flags, distances taken again       Bench passes, floorplan count 53.22%
266db2c      Distances only under a settled lane                  Floorplan count 53.14%, starting
                                                                 utilization 52.51% with ties within 50 um
8ed96cc      Also seven output frames after the change of lane    Lost-and-found case 0 cycles after each
                                                                 of ten rounds (test plan, Section 3.6)
===========  ==================================================  ==========================================

On 266db2c the lost-and-found case still walked 4 cycles a round. A lane
took its distance 56 cycles after the timer had moved to lane 2's offset,
before any output frame had moved:

.. code-block:: text

   DBG 7286381000 capture lane 2 cycles_to_start=78 kept_valid=1 kept=10 residue=6
   DBG 7286389000 adjust offset 78 -> 82 gap=20
   DBG 7286794000 kept lane 0 residue 23 F=2 Fsettled=1

The layout runs of 9077904 and 266db2c were stopped in the tree stage
and after placement. Ties are now shared within 60 um (commit 23b3511),
which takes the starting utilization from 52.51% to 52.47%.

3 Placement and tree
====================

==================================  ==================================
Figure                              route-23
==================================  ==================================
Cells after synthesis               54,178
Floorplan count                     53.15%
Starting utilization                52.47% (limit 52.5%)
Ties after sharing within 60 um     1,619 high and 632 low, 16,337 um2
Chains                              1,616 to 1,625 flops (0.56%)
Tree, trial route after repair      setup -0.177 ns, hold +0.150 ns
Global route                        no overflow, setup -0.665 ns slow
==================================  ==================================

The chain lengths come from the placement log:

.. code-block:: text

   [INFO FLW-0930] Chain 2: group 1, 1616 flops, rx_data[8] to tx_data[8].
   [INFO FLW-0930] Chain 5: group 2, 1625 flops, rx_data[20] to tx_data[20].

At global route the worst setup path ran inside the output timer's
averager (``average_first[1]`` to ``average_sum``), as on route-22.

4 Routed repair
===============

.. code-block:: text

   [INFO FLW-1051] Before repair: setup -0.735 ns, hold 0.001 ns, tns -1.56 ns, slew/cap violations slow 16/2, fast 12/2
   [INFO FLW-1051] After repair and routing: setup -0.343 ns, hold 0.045 ns, tns -1.98 ns, slew/cap violations slow 0/0, fast 0/0
   [INFO FLW-1051] After round 2: setup 0.071 ns, hold 0.052 ns, tns 0.00 ns, slew/cap violations slow 10/1, fast 0/1
   [INFO FLW-1051] After round 3: setup 0.072 ns, hold 0.052 ns, tns 0.00 ns, slew/cap violations slow 0/0, fast 0/0
   [INFO FLW-1063] Leaf balance: 114 cells ahead of leaf buffers more than 0.45 ns before the latest register at 3.624 ns
   [INFO FLW-1160] After hold repair: 1407 delay cells of hold repair, 22972 um2

==================================  =======
Stage                               Seconds
==================================  =======
Synthesis                           45
Floorplan and its checks            40
Placement                           372
Placement checks                    121
Placement repair and timing         80
Clock tree and trial-route repair   1,039
Global route                        297
Detailed route and antenna repair   1,111
Routed repair, three rounds         4,212
Fill, final database, reports       52
GDS with seal ring and fill         704
==================================  =======

The stage times are the flow's ``stage_times.txt``. The project's CI ran
on the same machine during the routed repair.

The final database and GDS have the SHA-1 sums
``ac33be21f2e85545013e888a7d7a855d27e589f6`` (``6_final.odb``), equal to
the first run's, and ``b792f121b139766737b61656f49f2a88ee87f5a7``
(``6_final.gds``), whose bytes also hold the time of writing. The final
database holds 56,395 standard cells (``scripts/cell_classes.py``): 9,721
scan flops, 27 plain flops, 3 clock gates, 2,155 clock-tree cells, 6,915
buffers, 5,909 inverters, 1,519 delay cells, 2,251 ties, 225 antenna
diodes and 27,670 logic gates.

5 Result
========

``make signoff`` judged route-23 with both sign-off configurations, side
by side at five threads each, at commit 1a8cfff, and ran the project's
checks beside them (``make -k checks check-faults SPEED_GRADE=150``):

.. code-block:: text

   signoff run signoff/phenakite.toml -j 5 --record --out build/signoff_full       (signoff-32)
   signoff run signoff/phenakite_150.toml -j 5 --record --out build/signoff_150    (signoff-33)

   SIGNOFF OPEN phenakite (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN phenakite_150 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The open item is the tool row ``routing:top_layer`` (54 signal ports on
the bond pads' TopMetal2), which ``make check-top-layer`` stands in for.

==========================================  ======================  ======================
Figure                                      signoff-32              signoff-33
==========================================  ======================  ======================
Core clock period (ns)                      7.5                     6.666
Setup, func and bist, slow (ns)             +0.906                  +0.072
Setup, capture / shift, slow (ns)           +2.136 / +2.136         +2.136 / +2.136
Hold, every mode, fast (ns)                 +0.052                  +0.052
Throughput in / out (Mb/s)                  800 / 800               900 / 900
Power at the workload (mW)                  127.9                   143.9
Functional IR drop, VDD / VSS               0.455% / 0.496%         0.512% / 0.558%
Mutants, all / control                      29 of 30, 19 of 20      29 of 30, 19 of 20
Coverage, lines / branches                  99.15% / 98.70%         99.15% / 98.70%
Electrical, corners, slack                  37, 18, 60 of each      the same
DRC, LVS, gate-level runs                   3, 25, 24 of each       the same
Clocks, constraints, SDC, exceptions        20, 33, 43, 3 of each   the same
==========================================  ======================  ======================

The surviving mutants are 4 (``!fresh_capture`` stuck at 1 in the output
timer's averager) and 97 (``issue_cycle`` stuck at 1 in the
configuration unit), as in the test plan, Section 7.1.

The project's checks on the final database:

.. code-block:: text

   PASS four_state_sim: func known for 14000 cycles, bist known for 22000 cycles
   PASS utilization: 52.47% of the core at global placement, limit 50 to 52.5% (floorplan count 53.15%, ...)
   PASS chain_balance: lengths 1620, 1620, 1616, 1616, 1624, 1625, longest 0.56% over the shortest (limit 5%)
   PASS scan_shift_sim: lengths 1620, 1620, 1616, 1616, 1624, 1625 in group pulses, 1721 pulses of random data per chain
   PASS hold_share: 2.48% of 1030381 um2 cell area in 1583 hold buffers (25527 um2), limit under 8%
   PASS clock_skew: core_clk slow insertion 3.26 skew 0.43; test_clk slow insertion 3.30 skew 0.43; core_clk fast insertion 1.41 skew 0.22; test_clk fast insertion 1.43 skew 0.22 (...)
   PASS ir_shift: VDD 2.17 mV (0.18%), VSS 2.65 mV (0.22%), limit 2% per rail
   PASS top_layer: 0 wire segments and 0 vias above Metal5 (...) on 0 of 54976 signal and clock nets, 54914 routed; 54 ports and 0 pad joins in top metal not judged
   FAIL spare_check: 1 finding: spare_aligner_18_a_nor2_1_0 stands 66.9 um from site aligner_18_a, over 60 um
   PASS scan_enable: scan_en has setup and hold paths, rise and fall, at slow and fast, to 9721 scan flop and 3 group gate enables in capture

Every failure demonstration failed on its damaged input. The hand-off
that follows read back 14 of 14 views and wrote the pinout, the mode
reports and the spare map. The spare map is the spare check's output,
written before its finding; ``make spare-map`` stops at the finding, so
the map was copied from ``build/checks/spare_map.csv``. The command
exited with an error, from the spare check alone.

The spare check's miss is a fault of the layout. The gate stood 23.0 um
from its site after placement (``3_place.odb``) and in the tree
stage's first database (``4_1_pre_repair_hold_setup.odb``), and 66.9 um
from it, 25 um east and 19 um south, in ``4_1_cts.odb``: the tree's
legalization moved it. Spare cells are placed, not fixed, so legalization
may move them. The flow was left as it stands, and the miss stands in
``signoff/pending`` under the project's own key ``checks:spares``.

The kit's antenna deck, made stricter so that it counts no driver that
only a higher metal joins (the sign-off command's closing notes give the
edit), ran on the final GDS in 1,596 s on one thread. It found one net
over the ratio of 200: four gate polygons inside group 4's frame-store
SRAM, at x = 2,806 to 2,808 um and y = 934 to 937 um, under the macro's
clock and memory-enable pins, at a cumulative ratio of 203.3 from Metal4
up. The same notes let a ratio of up to 220 stand, and the sign-off's
antenna check passed. The deck is not part of the build.

6 Not checked
=============

- The kit's extra-rule decks (``make extra-rules``) were started on
  route-23's GDS and stopped unfinished after 2 h 39 min on one thread,
  so that the stop could land; their maximum rule set had not ended.
- The power record and power breakdown were not written for route-23.
- The first run's sign-offs were cut off and their verdicts lost; only
  the second run's are recorded.
