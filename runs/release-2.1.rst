.. ------------------------------------------------------------------
.. release-2.1.rst      Release 2.1: metal-only change, build and sign-off
.. ------------------------------------------------------------------

==================================================
Release 2.1: metal-only change, build and sign-off
==================================================

1 Build
=======

Release 2.1 is the first metal-only change on release 2.0's layout
(Phenakite-CDR specification, Section 17): bit 2 of ``COUNT_CLEAR``
clears the lost-alignment flags alone, and the metal revision reads 0x01.
It is made from release 2.0's spare cells and revision ties, with no cell
added, removed, moved or resized.

The release run is ``make signoff NUM_CORES=8 JOBS=6`` in a clean clone
of the release commit, 0ab2d89, with an empty build folder and an empty
HOME, in an environment that held only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE``, ``LANG`` and ``TMPDIR``. It ran once, from
07:24:49 to 09:52:29 UTC on 2026-12-23, without a stop or a resume, and
ended with exit status 0 after 8,860 s. The clone stood where the
sign-off command finds the locked limits, so the change's sign-off judged
them (lock: 1 of 1 passed).

The run is made of four runs of the run table:

- route-21: release 2.0's layout, built by ``make base`` in an archive of
  release 2.0's commit, ae115cb, under the clone's build folder. Its
  databases after fill and at the end matched route-19's checksums, which
  the target checks before anything reads them:

  .. code-block:: text

     .../release-2.0/build/flow/results/ihp-sg13g2/phenakite/base/6_1_fill.odb: OK
     .../release-2.0/build/flow/results/ihp-sg13g2/phenakite/base/6_final.odb: OK

  (``acbc6c089d01b44efc0cb6bbf2fe952f43ee2949`` and
  ``27a15dcef17d13f7319d93c6a8a3f596e10b2600``).
- signoff-24: release 2.0's own ``make signoff`` in that archive, with
  release 2.0's configuration, checks and hand-off. Its record of 18
  figures came out equal to the one that release 2.0's commit holds, and
  so did its mode reports, chain map and spare map.
- metal-09: the change's stages (``make metal``) on route-21's final
  database.
- signoff-25: the change's sign-off with its own configuration
  (``signoff/phenakite_metal.toml``), then the project's checks with the
  change's plan, their failure demonstrations, the mask comparison and its
  failure demonstration, the views, the spare map and the mode reports.

Stage times of route-21, on eight threads:

==================================  =======
Stage                               Seconds
==================================  =======
Synthesis                           42
Floorplan and its checks            32
Placement                           286
Placement checks                    115
Placement repair                    64
Clock tree and trial-route repair   1,270
Global route                        252
Detailed route                      1,110
Routed repair                       2,148
Fill and final database             49
Timing reports, four stages         72
GDS with seal ring and fill         572
Layout in all                       6,012
==================================  =======

Stage times of metal-09, which started when route-21's GDS was written:

======================================  =======
Stage                                   Seconds
======================================  =======
Synthesis of release 2.1's RTL          34
Edit (pins of the plan, wires removed)  2
Route of the changed nets               40
Splice                                  3
Final database and extraction           46
Timing reports                          30
GDS with seal ring and fill             564
Change in all                           719
======================================  =======

signoff-24 ran beside metal-09 and took 1,177 s (its longest check, the RTL
check). signoff-25 took 1,153 s (also the RTL check), and the checks,
demonstrations, mask comparison, views, spare map and mode reports after
it about 16 minutes. From 09:17 to 09:56 the machine also ran the kit's
extra-rule decks on one thread, on a copy of the change's GDS taken before
its GDS stage had written the seal ring and fill; that run was stopped and
is not counted (Section 6).

The route stage of metal-09 read, in its log:

.. code-block:: text

   held 53487 nets as special wiring, 905503 shapes, 17 s
   routed in 38 s
   0 violations, 0 held nets beside them: []
   0 nets over the antenna ratio

Its global route found one antenna violation and put one jumper into it
(``GRT-0302 Inserted 1 jumpers for 1 nets``), as in the trials from
metal-03 on.

2 Verdict
=========

signoff-25, the change's sign-off:

.. code-block:: text

   SIGNOFF OPEN phenakite_metal (not signed off): 29 passed; open: routing;
     not applicable: rebuilt, levels, faults, record

The open item is the command's count of the 54 ports on the bond pads'
TopMetal2 (``phenakite_metal:routing:top_layer``, ``signoff/pending``),
tried again in this run and counted as in every release since 1.0:

.. code-block:: text

   fail top_layer: 54 nets above Metal5: core_clk on TopMetal2 at
     105.000 904.000 um, rst_n on TopMetal2 at 105.000 748.000 um,
     rx_data[0] on TopMetal2 at 391.000 105.000 um, ... and 49 more

The project's ``make check-top-layer`` stands in and passed on the
change's database: 0 wire segments and 0 vias above Metal5 on 53,561
signal and clock nets, 53,507 of them routed. Every other check of the
command passed: lock, design, bench (16 of 16), coverage, mutants,
gate-level runs (24 of 24), size, equivalence (6 of 6), RTL (7 of 7),
structure, crossings, frozen (12 of 12), placement, macros, grid, antenna,
power, IR, DRC of the main and density decks, LVS (25 of 25), corners,
parasitics, slack (60 of 60), clocks (20 of 20), electrical (37 of 37),
SDC, constrained, exceptions and the goals (8 of 8).

The ``[frozen]`` check starts from route-21's final database and passed
on every item it names: ports, pins, pin order, outline, placement, clock
tree and base layers, and the layers Cont, TopVia1, TopMetal1, TopVia2
and TopMetal2 shape for shape. Its goals read:

================  ======  =====
Figure            Value   Bound
================  ======  =====
cells_added       1       1
cells_removed     1       1
cells_resized     0       0
cells_moved       0       0
nets_rerouted     20      20
================  ======  =====

``cells_added`` and ``cells_removed`` are revision bit 0's ``u_high``,
connected now, and ``u_low``, left open: the command counts a cell only
while one of its pins is connected, and ``base_layers`` kept proves that
no cell was added, removed or moved (specification, Section 17.9).

Equivalence and the RTL check compared the layout with release 2.1's RTL
synthesized by release 2.0's script (51,538 cells); ``flag_clear`` paired
with ``spare_config_unit_b_flop_0`` by its next-state function. The
gate-level runs include ``test=status`` on the final netlist, which clears
with bit 2 and with bits 0 and 2 round losses on the same lane, checks
the lane counts after a bit-2 clear and reads the revision ID 0x20 / 0x01
in the first page 0 after each reset, and ``test=bist``.

signoff-24, release 2.0's sign-off in its archive:

.. code-block:: text

   SIGNOFF OPEN phenakite (not signed off): 27 passed; open: routing;
     not applicable: lock, frozen, rebuilt, levels, faults, record

This is release 2.0's verdict as its own release run gave it
(signoff-21): the archive stands where the command finds no locked
limits, so its lock check had nothing to judge.

3 Figures
=========

Release 2.1's figures are signoff-25's and those of the project's checks
on metal-09's database; release 2.0's are signoff-20's and route-19's, as
the README gives them, and signoff-24 repeated them.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.1 (metal-09, signoff-25)
     - Release 2.0 (route-19, signoff-20)
   * - Throughput, each way
     - 800 Mb/s
     - 800 Mb/s in, 800 Mb/s out
     - the same
   * - Testbench, mutants
     - 26 of 30, 14 of 20
     - 16 bench items pass; 29 of 30 and 19 of 20 caught
     - 16 items; 29 of 30, 19 of 20
   * - Gate-level runs
     - all runs on both netlists
     - 24 of 24, the new tests of ``test=status`` among them
     - 24 of 24
   * - Coverage, lines and branches
     - 90%
     - 99.23% of lines, 98.98% of branches
     - 99.22%, 98.97%
   * - Core clock, func and bist
     - 7.5 ns
     - +0.2085 ns setup at slow
     - +0.2085 ns
   * - Test clock, capture and shift
     - 20 ns
     - +1.222 ns (capture), +2.008 ns (shift) at slow
     - +1.222, +2.014 ns
   * - Hold, all modes and corners
     - 0 ns
     - +0.0425 ns (fast, func); capture and shift +0.0788 ns
     - +0.0425 ns; +0.0786 ns
   * - Skew within a domain and across shift groups
     - 0.6 ns
     - 0.44 ns slow, 0.23 ns fast (registers, ``make check-clock-skew``)
     - the same
   * - Clock insertion from pad
     - 3.5 ns
     - 3.37 ns (core), 3.42 ns (test) at slow
     - the same
   * - Clock port skew (sign-off)
     - 0.5 ns
     - 0.209 ns (clocks 20 of 20)
     - 0.208 ns
   * - Hold buffers
     - under 8% of cell area
     - 2.65% (1,620 cells, 26,436 um2 of 995,743 um2 without spares)
     - the same
   * - Die area
     - at most 7,290,000 um2
     - 7,288,252 um2
     - the same
   * - Starting utilization
     - 52%
     - 51.68% at global placement (floorplan count 52.15%), placement
       unchanged
     - the same
   * - Cells
     - 64,000
     - 55,015 placed, as in release 2.0; 51,538 in release 2.1's RTL
       synthesized by release 2.0's script, for equivalence
     - 51,761 after synthesis, 55,015 placed
   * - Scan chains
     - 6, lengths within 5%
     - 6 x 1,563 flops (0.00%), shift simulation passes
     - the same
   * - Static IR drop, shift
     - 2% per rail
     - VDD 0.18%, VSS 0.18% (2.17 and 2.16 mV)
     - the same
   * - Static IR drop, functional
     - 1.6% at the workload's power
     - VDD 0.532%, VSS 0.635% at 1.25 times the workload
     - the same
   * - Power at the workload
     - core at most 87 mW, aim
     - 126.13 mW, core 109.71 mW (``runs/power-07.rst``): aim missed
     - 126.12, 109.71 mW
   * - DRC, LVS, density, antenna
     - no marker
     - 0 markers of the main and density decks; LVS 25 of 25; no antenna
       net; no router violation
     - the same
   * - Metal density after fill
     - the kit's density rules
     - Metal1 35.5%, Metal2 34.7%, Metal3 43.1%, Metal4 43.2%, Metal5
       48.7% (macros' own shapes left out on Metal1 to Metal4)
     - the same to 0.1 point
   * - Electrical
     - the kit's limits
     - none over (37 of 37 items)
     - the same
   * - Signal routing layers
     - Metal5 at most
     - 0 segments and 0 vias above Metal5 on 53,561 nets
       (``make check-top-layer``); the command's count of the 54 bond-pad
       ports stays open
     - 53,556 nets; the same
   * - Spare cells and revision ID
     - specification, Sections 16 and 17
     - 5 gates, 1 flop and revision bit 0 used as planned; 1,785 gates and
       297 flops left (``make check-spares`` with the plan)
     - 1,790 gates, 298 flops, 16 revision ties, none used
   * - Four-state simulation
     - no unknown output
     - func known for 14,000 cycles, bist for 22,000
     - the same
   * - Views
     - read back
     - 14 of 14
     - 14 of 14

Wire length is 3,612,077 um with 399,550 vias, against 3,609,969 um and
399,486 vias in release 2.0: 2,108 um and 64 vias more. The wire
capacitance at slow is 649.46 pF against 649.03 pF. The power check's
clock network reads 33.82 mW, sequential 51.63 mW, combinational 3.89 mW,
macros 20.36 mW and pads 16.41 mW, each within 0.01 mW of release 2.0's.

Setup in shift moves by 2 to 5 ps and hold in capture and shift at slow
by 2 ps; func and bist move by less than 1 ps. The worst shift path, from
``receive_packet[63]`` to ``tx_data[8]``, has the same cells as in
release 2.0, and its launching clock arrives 5.4 ps later on group 1's
north feed, whose nets the change did not route; which new wire's
capacitance in the extraction adds the delay was not traced.

The new register's own paths were read in func mode with OpenSTA on
signoff-25's final database and extraction, with the project's
constraints (a diagnostic session, not a sign-off check). They equal
trial metal-06's (specification, Section 17.4):

====================================================  =========  =========
Path                                                  Slow (ns)  Fast (ns)
====================================================  =========  =========
Setup into the register                               +2.712     +5.588
Setup from the register (to ``lost_flag[13]``)        +4.998     +6.409
Hold into the register (from ``current_packet[78]``)  +1.249     +0.402
Hold into ``count_clear``, for comparison             +1.391     +0.424
Hold from the register (its scan load)                +0.590     +0.216
====================================================  =========  =========

The shortest path into the register runs from ``current_packet[78]``
through the first nor2, the ``buf_4`` of the 762 um net and the second
nor2, 0.474 ns at fast. No path of the change crosses between shift
groups, so no delay cell was used.

4 Spare cells
=============

The spare check with the change's plan (``make checks
CHECK_SPARE_PLAN=eco/release-2.1.csv``) on metal-09's database:

.. code-block:: text

   PASS spare_check: 1790 gates, 298 flops and 634 ties at 112 of 112
     sites, 16 revision ties, 5 gates, 1 flop and 1 revision bit used by
     release-2.1.csv, 1785 gates and 297 flops left, every connection as
     planned

Its failure demonstration (``check-fault-spare-plan``) put
``spare_g06_5_nor2_1_0/A`` back on its tie and failed as expected:

.. code-block:: text

   FAIL spare_check: 1 finding: spare_g06_5_nor2_1_0/A is still on
     spare_g06_5_tie_0_net, the plan moves it to
     u_core.u_config_unit.current_packet[76]

The spares used, by kind, and those left:

=====================  ====  ====  =========================================
Kind                   Used  Left  Cells used
=====================  ====  ====  =========================================
``sg13g2_nor2_1``      2           ``spare_g06_5_nor2_1_0``,
                                   ``spare_config_unit_b_nor2_1_1``
``sg13g2_buf_4``       2           ``spare_g06_5_buf_4_0``,
                                   ``spare_output_timer_b_buf_4_0``
``sg13g2_inv_1``       1           ``spare_config_unit_b_inv_1_1``
Gates in all           5     1785
``sg13g2_sdfrbpq_1``   1     297   ``spare_config_unit_b_flop_0``
Revision bit 0         1           ``u_high`` drives ``value``, ``u_low``
                                   left open
=====================  ====  ====  =========================================

The map of every spare after the change, with a column that marks each
used spare and its new connections, is ``doc/spare_map.csv``, written by
the run from metal-09's database: the input of the next metal-only change.
The 634 ties stay; the six whose spare inputs moved keep their other pins.

5 Masks
=======

``make metal-xor`` compared the change's GDS with route-21's layer by
layer (``runs/metal-masks.rst``, generated by ``scripts/gds_xor.py``):

.. code-block:: text

   PASS gds_xor: 12 of 57 layer/datatype pairs differ in 48 s, all within
     --allowed Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5

The masks that change, with the shapes only in release 2.0's GDS and only
in release 2.1's:

======  ==============  ===========  ===========  ======================
Mask    GDS layers      Only in 2.0  Only in 2.1  Fill (only in 2.0/2.1)
======  ==============  ===========  ===========  ======================
Metal1  8/0, 8/22       31           36           0 / 0
Via1    19/0            31           36           --
Metal2  10/0, 10/22     295          414          184 / 111
Via2    29/0            86           136          --
Metal3  30/0, 30/22     195          386          154 / 71
Via3    49/0            24           44           --
Metal4  50/0, 50/22     56           75           16 / 13
Via4    66/0            11           0            --
Metal5  67/0, 67/22     18           0            0 / 0
======  ==============  ===========  ===========  ======================

These nine masks are the list a foundry receives. Every other layer and
datatype is equal, fill included: the base layers, Cont, TopVia1,
TopMetal1, TopVia2, TopMetal2, the pin and label datatypes of every
metal, the seal ring and the text. Via4 and Metal5 lose shapes only, from
``net23604`` and ``net23607``, which ran partly on Metal5 in release 2.0
and are routed again whole on Metal2 to Metal4 (specification, Section
17.6). The fill of Metal1 and Metal5 was made again and came out equal.
The comparison's failure demonstration, with only Metal1 allowed, failed
as expected, naming Metal2.

``runs/phenakite_metal_change.png`` (``make metal-picture``) draws the
shapes of the table on the die from the same pairing.

6 Extra-rule decks
==================

The kit's extra-rule decks ran on the change's GDS from the release run
(``make extra-rules EXTRA_CONFIG=phenakite_metal``, the command's drc
check with ``extra_rules = true``, on one thread), from 09:57 to 12:08,
after the release run. The drc check passed (3 of 3 items) in 7,849 s and
ran 863 KLayout rules against 591 without the extra rules. The extra-rule
deck (``sg13g2_maximal.drc``) ended after 6,052 s with:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0

The check noted, and did not count, the 914 markers inside the
black-boxed pad cells where a bond pad meets its I/O cell (Pad.fR on
Metal2 to TopMetal2), as on release 2.0.

7 Trials
========

The trials metal-01 to metal-08 ran the change's stages on route-19's
final database in the development build folder, each as a flow variant
of its own, while the plan and the stages were made (run table). Their
slacks are the finish stage's on the extraction.

- metal-01, with the first plan, moved ``_50033_``, the inverter of
  ``count_clear``, onto the new clear. Its sign-off, signoff-22, failed
  equivalence on 267 registers: the inverter feeds the counter clears of
  12 lanes as well. The plan then took an inverted copy of the new
  register to the flags' gates and left ``_50033_`` as it was (design
  review, row W1).
- metal-02 had no antenna step in its route stage and left
  ``flag_clear_far_n`` reaching the gate of ``_69228_`` at a ratio of 216
  against 200 on Metal3. From metal-03 on, the stage inserts jumpers
  alone, one on that net, and no antenna fault was left (specification,
  Section 17.7).
- Before metal-06 the plan's spares changed where
  the router could not reach a spare's pins with every neighbouring wire
  held: first ``config_unit_b``'s ``inv_1_0`` and ``buf_4``, beside scan
  and tie wires, then each of the four nor2 gates of ``config_unit_a``,
  whose tie net could not be routed again past the cluster's other tie
  net (specification, Section 17.2). metal-02, metal-04, metal-05 and
  metal-07 were stopped after their route stage.
- metal-06 took the spares of this release and routed the 20 changed
  nets with no held neighbour. Its sign-off, signoff-23, under the
  configuration before commit a24f55d, passed 25 checks, among them
  equivalence (in a run of its own, after the run's netlist had been
  missing), the RTL check, the gate-level runs, LVS (25 of 25), DRC,
  antenna and the goals, and failed ``[frozen]`` on Metal5 and Via4, which
  that configuration held. The mask comparison of its GDS found the 18
  Metal5 and 11 Via4 shapes gone, and commit a24f55d made Metal5 and Via4
  masks of the change.
- metal-08 is metal-06's plan under commit a24f55d. Its mask comparison
  gave the counts of Section 5, and its failure demonstration failed as
  expected.

metal-09, in the release run, ran metal-08's stages from the release
commit, and its mask counts are metal-08's.

8 What was not done or not run
==============================

- The masks are nine, not the seven of Metal1 to Metal4 and Via1 to Via3.
  A stage that cut only the stubs of a net that loses pins, and kept the
  rest of its wire, would hold Metal5 and Via4; the router routes a net
  whole, and no such stage was written in this release.
- Mutant 18 (a connection memory's read enable held high) survives, as in
  every release. The testbench assertion that a connection memory is read
  only in the cycles when a slot is due reaches inside the design, which
  the sign-off design check rejects for the bench; the test plan
  (Sections 7.3 and 8) gives the reason.
- The power aim (core at most 87 mW) stays missed, at 109.71 mW on the
  core grid; it is not part of this release.
- ``make model`` (the Murphi models) was not run in this release; the
  change touches neither the frame hand-off nor the bank swap.
- The layout picture in the README is release 2.0's (route-19). The
  change's shapes are too small to see at that scale, and
  ``runs/phenakite_metal_change.png`` draws them.
