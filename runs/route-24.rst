.. ------------------------------------------------------------------
.. route-24.rst      Release 3.0 base layout with timed header starts
.. ------------------------------------------------------------------

===============================================================
route-24: release 3.0 base layout, timed header starts
===============================================================

1 Run
=====

route-24 is the release 3.0 base laid out once more, with the frame
aligner that flags to the output timer only the header starts that the
sender timed (commit dcb0bd1), spare cells fixed once detailed placement
has legalized them (the same commit), soft blockages over the column
channels (commit 1e8d70a) and the revision tie pairs joined in the
routed repair (commit 036ee4c). It was built and judged by one command,
on eight threads for the flow and five for each sign-off, from an empty
build folder:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_JOBS=5

The command was started at commit 1e8d70a. The routed repair's script
gained the revision tie pairs (commit 036ee4c) while detailed routing
ran, before the repair stage started, so the stage read that commit's
script. Every stage's inputs at commit 036ee4c equal the ones that this
run read, so that commit rebuilds the layout.

Once the GDS was written and the command's two sign-offs and checks had
started, a `make routed-picture` given without `SPEED_GRADE=150` started
the flow again from synthesis at the 133 MHz grade in the same build
folder. It was stopped in its tree stage after 15 minutes, but it had
written over the synthesis, floorplan and placement results and the
chain map that the sign-offs (synthesis netlist) and the checks (chain
map) read; the routed and final databases and the GDS were untouched
(``6_final.odb`` SHA-1 as before). The command's sign-offs, checks and
hand-off were stopped, and:

- ``make synth SPEED_GRADE=150 NUM_CORES=8`` wrote a ``1_2_yosys.v``
  byte for byte equal to that of the first run of dcb0bd1, whose RTL and
  synthesis inputs are the same;
- ``make place SPEED_GRADE=150 NUM_CORES=8`` placed again: 45,507 of the
  52,127 cells of the new ``3_place.odb`` stand exactly where route-24's
  tree-stage database has them (the others were moved or added by the
  tree stage), with the same chain lengths and starting utilization;
- the two sign-offs, ``make -k checks check-faults SPEED_GRADE=150`` and
  the hand-off (views, pinout, spare map, mode reports) were then run by
  the commands that ``make signoff`` runs, at commit 8245168, and the
  routed picture by the klayout command of its target.

The tree stage's stamp was lost with that run, so ``make signoff`` in
this build folder would lay out again from the tree stage.

2 Output timer
==============

A reference whose sender stopped stayed aligned for three frames, in
which its frame aligner took a header after each run of four idle zeros,
560 cycles apart. The output timer followed those headers and lengthened
three output frames by a bit, 12 cycles, before the lane left the
aligned state, and the change to the lowest settled lane then read a
12-cycle gap of its kept distance the wrong way: the output frames moved
24 cycles for good. The aligner now flags a header start only after one
to three idle bits, on a lane whose last header passed its checks
(interface specification, Section 6). The bench's stopped reference
(test plan, Section 3.7) fails on commit c657b94 at both grades (24
cycles late for good from round 7 at 7.5 ns, 96 cycles by round 32) and
passes on dcb0bd1 with every output frame at its first distance.

3 Placement and tree
====================

The first run of dcb0bd1 (started at commit dcb0bd1, without the column
channels' blockages) was stopped in detailed routing. Its global route
read setup -3.886 ns and hold -1.152 ns at fast, against -0.160 and
+0.150 ns on the tree stage's trial route, with a clock skew of 1.774 ns
and an insertion of 4.725 ns. Global placement had put 77 output-timer
registers, buffers and hold cells into the two 57 um column channels
between the frame stores, and the router took 155 nets around them at
over three times their length; one net of the output timer
(``net26143``, a 325 um span) had 4.9 mm of guides. route-23 had 98 such
nets. Soft blockages now keep global placement out of the channels over
the height of each tier of macros (specification, Section 10), and
route-24 has 2 output-timer registers there and 97 such nets.

==================================  ==================================
Figure                              route-24
==================================  ==================================
Cells after synthesis               54,092
Floorplan count                     53.18%
Starting utilization                52.49% (limit 52.5%)
Spare cells fixed after placement   2,722
Chains                              1,616 to 1,625 flops (0.56%)
Tree, trial route after repair      setup -0.330 ns, hold +0.150 ns
Global route                        no overflow, setup -0.299 ns slow,
                                    hold -0.004 ns fast
Clock at global route               skew 0.340 ns, insertion 3.244 ns
==================================  ==================================

The placement put metal bits 1 and 5's high revision ties 31.1 and
30.5 um from their low ties, over the spare check's 25 um, since the
high tie has no net. The routed repair now moves each high tie to the
free site nearest its low tie and fixes both; in route-24 they stand
1.9 to 11.0 um from their low ties.

4 Routed repair
===============

.. code-block:: text

   [INFO FLW-1051] Before repair: setup -0.522 ns, hold 0.022 ns, tns -8.48 ns, slew/cap violations slow 29/1, fast 11/0
   [INFO FLW-1051] After repair, before routing: setup 0.029 ns, hold 0.050 ns, tns 0.00 ns, slew/cap violations slow 0/1, fast 0/0
   [INFO FLW-1051] After repair and routing: setup -0.098 ns, hold 0.043 ns, tns -0.10 ns, slew/cap violations slow 7/0, fast 0/0
   [INFO FLW-1051] After round 2: setup -0.005 ns, hold 0.033 ns, tns -0.00 ns, slew/cap violations slow 3/0, fast 0/0
   [INFO FLW-1051] After round 3: setup -0.033 ns, hold 0.055 ns, tns -0.03 ns, slew/cap violations slow 0/0, fast 0/0
   [INFO FLW-1051] After round 4: setup 0.101 ns, hold 0.053 ns, tns 0.00 ns, slew/cap violations slow 0/0, fast 0/0
   [INFO FLW-1160] After hold repair: 1350 delay cells of hold repair, 22030 um2

==================================  =======
Stage                               Seconds
==================================  =======
Synthesis                           71
Floorplan and its checks            56
Placement                           595
Placement checks                    178
Placement repair and timing         124
Clock tree and trial-route repair   1,552
Global route                        397
Detailed route and antenna repair   1,959
Routed repair, four rounds          6,080
Fill, final database, reports       95
GDS with seal ring and fill         768
==================================  =======

The stage times are the flow's ``stage_times.txt``. The project's CI ran
on the same machine during detailed routing. The routed repair ran all
four of its rounds (ECO_ROUNDS), since rounds 1 to 3 each ended a few
tens of picoseconds short of setup once routed again.

The final database and GDS have the SHA-1 sums
``cf83b14b615981d6a52b44ad3c8899e4b0a562d9`` (``6_final.odb``) and
``37289d957223534a11ac46cc4ffc53e5daa41a9f`` (``6_final.gds``, whose bytes
also hold the time of writing). The final database holds 56,234 standard
cells (``scripts/cell_classes.py``): 9,721 scan flops, 27 plain flops, 3
clock gates, 1,912 clock-tree cells, 7,065 buffers, 5,902 inverters, 1,462
delay cells, 2,222 ties, 220 antenna diodes and 27,700 logic gates.

5 Result
========

The sign-offs were run side by side at five threads each at commit
8245168:

.. code-block:: text

   signoff run signoff/phenakite.toml -j 5 --record --out build/signoff_full       (signoff-34)
   signoff run signoff/phenakite_150.toml -j 5 --record --out build/signoff_150    (signoff-35)

   SIGNOFF OPEN phenakite (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN phenakite_150 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The open item is the tool row ``routing:top_layer`` (54 signal ports on
the bond pads' TopMetal2), which ``make check-top-layer`` stands in for.

==========================================  ======================  ======================
Figure                                      signoff-34              signoff-35
==========================================  ======================  ======================
Core clock period (ns)                      7.5                     6.666
Setup, func and bist, slow (ns)             +0.935                  +0.101
Setup, capture / shift, slow (ns)           +2.114 / +2.114         +2.114 / +2.114
Hold, every mode, fast (ns)                 +0.053                  +0.053
Throughput in / out (Mb/s)                  800 / 800               900 / 900
Power at the workload (mW)                  125.0                   140.6
Functional IR drop, VDD / VSS               0.459% / 0.496%         0.517% / 0.558%
Mutants, all / control                      29 of 30, 19 of 20      29 of 30, 19 of 20
Coverage, lines / branches                  99.15% / 98.92%         99.15% / 98.92%
Bench simulation, twelve runs               31.9 s                  33.4 s
Electrical, corners, slack                  37, 18, 60 of each      the same
DRC, LVS, gate-level runs                   3, 25, 24 of each       the same
Clocks, constraints, SDC, exceptions        20, 33, 43, 3 of each   the same
==========================================  ======================  ======================

The surviving mutants are 4 (``!fresh_capture`` stuck at 1 in the output
timer's averager) and 97 (``issue_cycle`` stuck at 1 in the
configuration unit). Mutant 26, which survived on commit f56c203, is
caught by the lone reference of the test plan, Section 3.8.

The project's checks on the final database:

.. code-block:: text

   PASS four_state_sim: func known for 14000 cycles, bist known for 22000 cycles
   PASS utilization: 52.49% of the core at global placement, limit 50 to 52.5% (floorplan count 53.18%, ...)
   PASS chain_balance: lengths 1620, 1620, 1616, 1616, 1624, 1625, longest 0.56% over the shortest (limit 5%)
   PASS scan_shift_sim: lengths 1620, 1620, 1616, 1616, 1624, 1625 in group pulses, 1721 pulses of random data per chain
   PASS hold_share: 2.17% of 1026798 um2 cell area in 1366 hold buffers (22266 um2), limit under 8%
   PASS clock_skew: core_clk slow insertion 3.16 skew 0.44; test_clk slow insertion 3.21 skew 0.44; core_clk fast insertion 1.38 skew 0.19; test_clk fast insertion 1.40 skew 0.19 (...)
   PASS ir_shift: VDD 2.07 mV (0.17%), VSS 1.68 mV (0.14%), limit 2% per rail
   PASS top_layer: 0 wire segments and 0 vias above Metal5 (...) on 0 of 54812 signal and clock nets, 54750 routed; 54 ports and 0 pad joins in top metal not judged
   PASS spare_check: 1790 gates, 298 flops and 634 ties at 112 of 112 sites, 16 revision ties, every connection as planned
   PASS scan_enable: scan_en has setup and hold paths, rise and fall, at slow and fast, to 9721 scan flop and 3 group gate enables in capture

Every failure demonstration failed on its damaged input. The hand-off
read back 14 of 14 views and wrote the pinout, the spare map and the
mode reports.

6 Not checked
=============

- The kit's extra-rule decks (``make extra-rules``) and the stricter
  antenna deck were not run on route-24's GDS.
- ``make signoff`` was not run to its end in one piece on route-24: its
  sign-offs, checks and hand-off were run again by their own commands
  (Section 1).
- The power record and power breakdown were not written for route-24.
- route-24's core ring (10 um lines 2 um apart) breaks the kit's rule
  TM2.bR at two places, which the command's deck does not show
  (route-25, Section 2). route-25 draws the ring 5 um apart.
