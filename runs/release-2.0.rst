.. ------------------------------------------------------------------
.. release-2.0.rst      Release 2.0: build, sign-off and checks
.. ------------------------------------------------------------------

=======================================
Release 2.0: build, sign-off and checks
=======================================

1 Build
=======

Release 2.0 is the new base of Phenakite-CDR specification, Section 16:
release 1.2's function in the RTL, 112 spare clusters for metal-only
fixes and a metal-programmable revision ID. Its layout is built by commit
36bba27.

The release run, route-20, is ``make signoff NUM_CORES=8 JOBS=8`` in a
clean clone of commit 36bba27 with an empty build folder and an empty
HOME. Its stages ran from synthesis to the final database, which came
out identical to route-19's (checksum acbc6c089d01b44efc0c in the logs of
the fill and final stages of both runs). The GDS stage then stopped: in
the empty environment, with no locale, the seal ring and fill script read
the kit's seal ring script as ASCII and ended with UnicodeDecodeError at
its first non-ASCII byte. Commit d623b44 reads it as UTF-8 and sets
Python's UTF-8 mode in the Makefile. The clone was brought to d623b44 by
``git pull`` (still a clean checkout; the commits between change the
clock check's failure demonstration, records, the Makefile and the seal
ring script, and nothing else that a stage reads) and ``make signoff
NUM_CORES=8 JOBS=8`` was run again in it, in the same empty environment.
Every stage up to the final timing reports reported its inputs
unchanged, and the GDS stage, the sign-off run signoff-21, the checks,
their failure demonstrations, the views, the chain map, the spare map and
the mode reports ran; it ended with exit status 0 after 2,319 s. The
generated files that it writes into the checkout (``runs/signoff.csv``,
the mode reports, ``doc/pinout.rst``, ``doc/spare_map.csv``) came out
equal to those committed from route-19.

The same commit was built first in the development build folder as
route-19, from route-17's detailed route (every stage up to detailed
routing reported unchanged, the routed repair and everything after it run
again), and its sign-off run is signoff-20. The figures below are
route-19's and signoff-20's. signoff-21's 111 figures equal
signoff-20's except the RTL simulation's run time (7.29 s against
7.36 s).

Stage times of the release run, on eight threads, with the run of the
kit's extra-rule decks and, for its first 40 minutes, route-19 on the
same machine:

==================================  =======
Stage                               Seconds
==================================  =======
Synthesis                           39
Floorplan and its checks            30
Placement                           344
Placement checks                    100
Placement repair                    63
Clock tree and trial-route repair   1,355
Global route                        309
Detailed route                      1,212
Routed repair, two rounds           2,565
Fill and final database             53
Timing reports, four stages         88
GDS with seal ring and fill         588
Layout in all                       6,746
==================================  =======

The sign-off run signoff-21 took about 16 minutes (its DRC check ended at
916 s), and the checks, failure demonstrations, views, chain map, spare
map and mode reports about 22 more.

2 Verdict
=========

.. code-block:: text

   SIGNOFF OPEN phenakite (not signed off): 28 passed; open: routing;
     not applicable: frozen, rebuilt, levels, faults, record

signoff-21, in the release run's clone, ended ``SIGNOFF OPEN phenakite
(not signed off): 27 passed; open: routing; not applicable: lock, frozen,
rebuilt, levels, faults, record``: the clone stands where the command
finds no locked limits to compare, so its lock check had nothing to
judge. signoff-20, in the project's own checkout, passed it.

The open item is the command's count of the 54 ports on the bond pads'
TopMetal2 (``routing:top_layer``, ``signoff/pending``), tried again in
signoff-20 and still counted, as in every release since 1.0:

.. code-block:: text

   fail top_layer: 54 nets above Metal5: core_clk on TopMetal2 at
     105.000 904.000 um, rst_n on TopMetal2 at 105.000 748.000 um, ...

The project's ``make check-top-layer`` stands in and passed: 0 wire
segments and 0 vias above Metal5 on 53,556 signal and clock nets. Every
other check of the command passed: lock, design, size, structure,
placement, antenna, equivalence (with ``scan_en`` at 0), crossings, grid,
bench (16 of 16), electrical (37 of 37), parasitics, corners, slack (60
of 60), coverage, constrained, exceptions, clocks (20 of 20), SDC, power,
macros, gate-level runs (24 of 24), IR, mutants, RTL, LVS (25 of 25), DRC
of the main and density decks (0 markers), and the goals. This is release
1.2's verdict: only the tool row open.

The project's checks (``make checks``) passed on route-19's database:

.. code-block:: text

   PASS four_state_sim: func known for 14000 cycles, bist known for 22000 cycles
   PASS utilization: 51.68% of the core at global placement, limit 50 to
     52.5% (floorplan count 52.15%, spares 1.15 points in 2722 cells,
     placement buffers 1.02 points more, 52.71% with them)
   PASS chain_balance: lengths 1563 x 6, longest 0.00% over the shortest
   PASS scan_shift_sim: lengths 1563 x 6 in group pulses, 1659 pulses of
     random data per chain
   PASS hold_share: 2.65% of 995743 um2 cell area in 1620 hold buffers
     (26436 um2), limit under 8%
   PASS clock_skew: core_clk slow insertion 3.37 skew 0.44; test_clk slow
     insertion 3.42 skew 0.44; core_clk fast insertion 1.48 skew 0.23;
     test_clk fast insertion 1.50 skew 0.23
   PASS ir_shift: VDD 2.17 mV (0.18%), VSS 2.16 mV (0.18%), limit 2% per rail
   PASS top_layer: 0 wire segments and 0 vias above Metal5 on 0 of 53556
     signal and clock nets
   PASS spare_check: 1790 gates, 298 flops and 634 ties at 112 of 112
     sites, 16 revision ties, every connection as planned
   PASS views: 14 of 14 views read back

Every failure demonstration of ``make check-faults`` failed as expected
after one fix. In route-19's ``make signoff`` the clock check's
demonstration passed the damaged copy: its damage script searched the
tree below group 1's gate through any cell, reached a macro's data
outputs, and delayed a register's D pin rather than its clock pin.
Commit 173ab24 makes it go down through tree cells only to a CLK pin;
``make check-fault-clock-skew`` then failed the damaged copy (insertion
6.76 ns, skew 3.83 ns) with the delayed register latest, as it expects. In the release run at d623b44 every failure demonstration
failed as expected, the clock check's with the delayed register latest.

3 Figures
=========

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.0 (route-19, signoff-20)
     - Release 1.2
   * - Throughput, each way
     - 800 Mb/s
     - 800 Mb/s in, 800 Mb/s out
     - the same
   * - Testbench, mutants
     - 26 of 30, 14 of 20
     - 16 bench items pass; 29 of 30 and 19 of 20 caught
     - 12 runs; 29 of 30, 19 of 20
   * - Gate-level runs
     - all
     - 24 of 24
     - 24 of 24
   * - Coverage
     - 90%
     - 99.2% of lines, 99.0% of branches
     - the same
   * - Core clock, func and bist
     - 7.5 ns
     - +0.209 ns setup at slow
     - +0.778 ns
   * - Test clock, capture and shift
     - 20 ns
     - +1.222 ns (capture), +2.014 ns (shift) at slow
     - +0.961, +1.705 ns
   * - Hold, all modes and corners
     - 0 ns
     - +0.043 ns (fast); ``runs/hold-func.rst``, ``runs/hold-shift.rst``
     - +0.074 ns
   * - Skew
     - 0.6 ns
     - 0.44 ns slow, 0.23 ns fast (registers)
     - 0.27, 0.15 ns
   * - Clock insertion
     - 3.5 ns
     - 3.37 ns (core), 3.42 ns (test) slow
     - 3.24, 3.29 ns
   * - Clock port skew (sign-off)
     - 0.5 ns
     - 0.208 ns
     - met
   * - Hold buffers
     - under 8%
     - 2.65% (1,620 cells, 26,436 um2 of 995,743 um2 without spares)
     - 2.32%
   * - Starting utilization
     - 52% (at most 52.5%)
     - 51.68% at global placement after tie sharing (floorplan count
       52.15%; spares 1.15 points)
     - 52.10% at floorplan
   * - Cells
     - 64,000
     - 51,761 after synthesis, 55,015 placed
     - 51,384, 50,666
   * - Scan chains
     - 6, within 5%
     - 6 x 1,563 flops (0.00%), shift simulation passes
     - 1,509 to 1,533 (1.59%)
   * - Static IR, shift
     - 2%
     - VDD 0.18%, VSS 0.18%
     - 0.16%, 0.15%
   * - Static IR, functional
     - 1.6%
     - VDD 0.532%, VSS 0.635% at 1.25 times the workload
       (``runs/ir-func.rst``)
     - 0.51%
   * - Power at the workload
     - core 87 mW (aim)
     - 126.12 mW, 109.71 mW on the core grid (``runs/power-06.rst``): aim
       missed
     - 120.88, 104.47 mW
   * - DRC, LVS, antenna
     - no marker
     - none; LVS 25 of 25; no antenna net; no router violation
     - the same
   * - Electrical
     - the kit's limits
     - none over (37 of 37 items)
     - none
   * - Spare cells
     - Section 16
     - 1,790 gates, 298 flops, 634 ties at 112 of 112 sites; 16
       revision ties; every connection as planned (``doc/spare_map.csv``)
     - --

Wire length is 3,609,969 um with 399,486 vias, against 3,236,820 um in
release 1.2. The cell area is 1,038,122 um2 with the spares, by the
command's count.

4 Spare cells and extra-rule decks
==================================

The spare cells and revision ties of route-19: 2,722 spare cells (1,790
gates, 298 flops and 634 ties) and 16 revision ties. Their area is
42,263 um2 for the spares and 116 um2 for the revision ties, 42,379 um2
in all by the cells' outlines in the final database: 1.15 points of the
starting utilization, and 4.08% of the command's cell area of
1,038,122 um2. At the workload they draw 1.72 mW by the power check's
table of instances (1.36% of 126.12 mW), nearly all of it in the spare
flops' clock pins; their leaf clock buffers count in the clock network.
The hold share is counted without them.

The kit's extra-rule decks (``make extra-rules``, the command's drc check
with ``extra_rules = true``, on one thread) were run on route-17's GDS,
whose cells, spares, pads and power grid are route-19's, while route-19
was built; route-19's routed repair changed cells and wires against
route-17's. That run read 863 KLayout rules against 591 without the extra
rules and took 8,469 s. The extra-rule deck (``sg13g2_maximal.drc``)
ended after 6,663 s with ``Number of DRC errors for maximum rule set: 0``;
the check's only marker was route-17's M2.b marker from the main deck,
which route-19 does not have (signoff-20: 0 markers), and it notes, and
does not count, the 914 markers inside the black-boxed pad cells where a
bond pad meets its I/O cell, as on release 1.0. On route-19's GDS, the release GDS, ``make
extra-rules`` at commit d623b44 then passed the drc check (3 of 3 items)
in 8,355 s; its extra-rule deck ended after 6,629 s with ``Number of DRC
errors for maximum rule set: 0``, and the same 914 markers inside the pad
cells were noted and not counted.


5 Routed repair of route-19
===========================

Commits e87436a and 36bba27 change the routed repair (``flow/eco.tcl``)
in four ways, each for a fault read in route-17:

- Insertion trim. The tree stage balances its taps on a trial route with
  buffers ahead of the early leaves, up to eight on one path of group 1's
  column tap. Once routed and extracted, group 1's leaves came out
  latest, and with the test clock's pad 0.05 ns later they set the
  insertion. Every register or macro clock pin more than
  ``ECO_INSERTION_TARGET`` (3.40 ns) from the clock pad at slow now loses
  the balance buffers on its path, nearest the pin first, until the
  buffers taken out add up to its excess. On route-17's detailed route:
  588 pins, 77 buffers removed (through the resizer's
  ``remove_buffers``).
- Clock nets over the fanout limit. The global route's antenna repair put
  eight diodes on the net of group 4's frame store clock pins, and the
  fanout split put a buffer in series with them, 0.25 ns later than the
  rest of the design (route-17's insertion of 3.63 ns). Such a net now
  clones its tree buffer, and the clone takes the eastern half of the
  loads.
- Drivers of long routed nets. A net whose routed wire goes round a macro
  stack reads short to the design repair once the repair touches it,
  since the repair judges changed nets by wire load models, which give no
  wire (EST-0027). A slew violator on a signal net now gets a buffer
  beside its driver that takes all its loads.
- Order. The local buffers go in before the design and setup repair, on
  the extraction's parasitics; in route-18 the frame store inputs behind
  the repair's own wire buffers read under their limit after each repair
  and 1.0 to 1.25 ns against 0.595 ns after each routing. Rounds after
  the first repair setup with a 0.2 ns margin.

Placement estimates read in under the extraction would give the changed
nets a wire, but a trial on route-17's database showed that any netlist
edit made through the database then stops the next repair with EST-0104,
so the repair keeps the wire load models for changed nets.

route-19's routed repair (41 minutes):

=====================  =========  ========  =========  ==========
Point                  Setup      Hold      TNS        Slew / cap
=====================  =========  ========  =========  ==========
Before repair          -1.037     -0.013    -1.21      27 / 2
Round 1, repaired      -0.080     +0.054    -0.08      2 / 2
Round 1, routed        +0.118     -0.022    0.00       0 / 0
Round 2, repaired      +0.210     +0.052    0.00       0 / 0
Round 2, routed        +0.209     +0.043    0.00       0 / 0
=====================  =========  ========  =========  ==========

Round 1 put in 79 local buffers and touched 260 nets; round 2 put in 3
and touched 30. With every figure met after round 2, the repair stopped.

6 Checks and what was not run
=============================

``make model`` was run at commit d623b44: the hand-off model (also at a
lane buffer of depth 3 with holding) and the bank-swap model pass
(4,560,364 and 1,318,794 states), and their eight damaged variants fail
with the expected errors. The views and mode reports in
the repository were written by route-19's ``make signoff``, as were the
chain map, the spare map, the hold and IR reports and the routed picture.

The comment above the buffer move in ``flow/clock_repair.tcl`` (and the
message of commit ede508f) says that about 40 buffers stood across a
macro, from the first 40 lines of a sorted listing. The stage moved 1,222
buffers that stood more than 60 um from their registers, 689 of them more
than 200 um (cts-27, cts-28). The comment is left as it is, since the
tree stage hashes its script whole and a corrected comment would make it
run again.

7 Earlier builds
================

7.1 route-16
------------

route-16 is ``make signoff NUM_CORES=8 JOBS=8`` at commit a2ace25, with
synthesis to placement repair built by ``make cts`` from the inputs of
commit 3e543f6 and the tree stage at the flow of commit ede508f (cts-27,
``runs/cts-26.rst``). Stage times: tree stage and trial-route repair
1,420 s, detailed route 1,121 s, routed repair in four rounds 4,253 s,
GDS 602 s, 8,276 s for the layout in all. Its sign-off, signoff-18:

.. code-block:: text

   SIGNOFF FAIL phenakite (not signed off): 25 passed; failed: slack,
     clocks, electrical; open: routing; not applicable: frozen, rebuilt,
     levels, faults, record

The failures, in the command's words:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.12077 ns (at least 0),
     u_core.u_config_unit.packet_ready$_SDFF_PN0_/Q to
     u_core.u_config_unit.queued_packet[26]$_DFFE_PP_/D;
     4 of 20102 endpoints miss, by 0.4098 ns in all
   (the same in bist)
   fail port_skew/bist/slow_1p08V_125C/core_clk: 0.69857 ns (at most 0.5),
     u_core.u_mbist_sequencer.done$_SDFFE_PN0P_/CLK at 4.025, mean 3.327
   fail port_skew/bist/typ_1p20V_25C/core_clk: 0.55342 ns (at most 0.5)
   fail slew/func/slow_1p08V_125C: 31 pins over; worst _45902_/B 3.777 ns
     (at most 2.507), _45953_/B 3.718 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst _45900_/Y
     696.8 fF (at most 600), _45951_/Y 659.9 fF (at most 600)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst _45900_/Y
     622.6 fF (at most 600)
   (the electrical items the same in bist, capture and shift)

The open item is the command's count of the 54 ports on the bond pads'
TopMetal2 (``routing:top_layer``), tried again here and still counted, as
in every release since 1.0; the project's ``make check-top-layer`` stands
in and passed (0 segments and 0 vias above Metal5 on 53,889 nets).

The project's clock check failed as well:

.. code-block:: text

   FAIL clock_skew: core_clk slow insertion 4.16 ns over 3.5 ns;
     core_clk slow skew 1.22 ns over 0.6 ns, from
     u_core.group[2].serializer[2].u_serializer.value_out$_SDFF_PP0_/CLK to
     latest u_core.u_write_merge.g_column[2].data_q[6]$_DFF_P_/CLK;
     test_clk slow insertion 4.20 ns, skew 1.22 ns; fast skew 0.77 ns

Every other check of the command passed: lock, design, size, structure,
antenna, equivalence (with ``scan_en`` at 0), placement, bench (16 of
16), grid, coverage, crossings, macros, power, IR, parasitics, corners,
gate-level runs (24 of 24), exceptions, constraints, SDC, LVS (25 of 25),
mutants, DRC of the main and density decks, RTL, and the goals.


Routed repair of route-16:


The routed repair makes the repair on the extracted layout and routes
every signal net again (``flow/eco.tcl``). route-15 had one repair and a
second round of local buffers only; a2ace25 repeats the whole repair
while anything misses, up to four rounds. Its summaries in route-16 (slew
and capacitance counted against the Liberty limits at slow):

=====================  =========  ========  =========  ==========
Point                  Setup      Hold      TNS        Slew / cap
=====================  =========  ========  =========  ==========
Before repair          -3.080     -0.357    -88.23     198 / 29
Round 1, repaired      +0.032     +0.052    0.00       39 / 8
Round 1, routed        -1.614     -0.055    -4.84      41 / 7
Round 2, repaired      +0.034     +0.052    0.00       31 / 6
Round 2, routed        -0.108     +0.040    -0.38      33 / 5
Round 3, repaired      +0.049     +0.051    0.00       30 / 5
Round 3, routed        -0.192     +0.044    -0.77      30 / 5
Round 4, repaired      +0.033     +0.053    0.00       30 / 4
Round 4, routed        -0.120     +0.047    -0.41      31 / 4
=====================  =========  ========  =========  ==========

Round 1 touched 826 nets, rounds 2 to 4 127, 41 and 34. Routing again
moves setup by 0.1 to 0.2 ns after each later round, more than the
repair's setup margin of 0.03 ns, so setup does not settle. The same 30
or so slew violations stay through every round: they are small drivers
(``sg13g2_nand2_2``) of two-pin nets whose pins lie up to 440 um apart
between a column channel and the central channel, and whose routed wire
reaches 3.8 ns of slew. The design repair does not buffer them. Why it
does not was not traced; the global route of this build took at least one
such net round a whole macro stack (``runs/cts-26.rst``, Section 5).


Clock of route-16:


The tree stage met hold and read 0.525 ns of skew and 3.863 ns of latest
register on its trial route (cts-27), but the routed tree misses both
limits by far. The stored global route already read 1.488 ns of skew and
4.914 ns of latest register (``5_1_grt_clock.rpt``), against 0.525 and
3.863 ns on the trial route of the same database. The worst path of the
final layout starts behind ``clock_delay_538`` (an ``sg13g2_buf_2`` with
0.97 ns of delay), and its launching flop drives 0.42 pF. The clock nets
and the signal nets thus take far longer wires in the flow's global and
detailed routes than on the trial route. The trial route differs from the
flow's global route in its tracks (the platform's, where
``flow/route.tcl`` lays the cells' grid on every layer), the pad diodes
and pin access; which of these makes the difference was not found in
this release.


7.2 route-17: the platform's tracks
-----------------------------------

route-17 is ``make signoff NUM_CORES=8 JOBS=8`` at commit c406003 in the
same build folder, which reported every stage up to the tree unchanged and
routed with the platform's tracks (``runs/cts-26.rst``, Section 6). Its
global route (0 overflow) read 0.456 ns of skew and a latest register of
3.811 ns, against 1.488 and 4.914 ns in route-16, and setup -1.445 ns on
one endpoint (TNS -1.445 ns), where route-16 read -2.492 ns and TNS
-292.6 ns. Its routed repair:

=====================  =========  ========  =========  ==========
Point                  Setup      Hold      TNS        Slew / cap
=====================  =========  ========  =========  ==========
Before repair          -1.037     -0.013    -1.21      27 / 2
Round 1, repaired      -0.520     +0.054    -0.52      2 / 2
Round 1, routed        -1.347     +0.032    -1.35      4 / 0
Round 2, repaired      -0.938     +0.058    -0.94      2 / 0
Round 2, routed        -1.344     +0.055    -1.34      4 / 0
Round 3, repaired      -0.874     +0.055    -0.87      2 / 0
Round 3, routed        -0.648     +0.055    -0.65      4 / 0
Round 4, repaired      -0.356     +0.055    -0.36      2 / 0
Round 4, routed        -0.828     +0.055    -0.83      3 / 0
=====================  =========  ========  =========  ==========

One endpoint misses throughout: ``u_core.group[4].u_mbist_agent.fail``,
reached from ``store_a_q[9]`` through an ``sg13g2_nor4_2`` that drives
0.32 pF at 4.17 ns of slew on the global route; the setup repair does not
recover it in any round.

Its sign-off, signoff-19, ended as below.

.. code-block:: text

   SIGNOFF FAIL phenakite (not signed off): 25 passed; failed: drc, slack,
     electrical; open: routing; not applicable: frozen, rebuilt, levels,
     faults, record
   fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
     at (1217.79, 508.56) in phenakite
   fail setup/func/slow_1p08V_125C: -0.82847 ns (at least 0),
     u_core.group[4].u_mbist_agent.store_a_q[9]$_DFF_P_/Q to
     u_core.group[4].u_mbist_agent.fail$_SDFFE_PN0P_/D;
     1 of 20102 endpoints miss (the same in bist)
   fail slew/func/slow_1p08V_125C: 3 pins over; worst _77115_/A 3.923 ns
     (at most 2.507), _77113_/Y 3.913 ns
   fail slew/func/typ_1p20V_25C: 1 pins over; worst
     u_core.group[1].u_frame_store.u_sram/B_ADDR[1] 0.7474 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst
     u_core.group[1].u_frame_store.u_sram/B_ADDR[1] 0.4314 ns (at most 0.38)
   (the electrical items the same in every mode)

The clock items, failed in signoff-18, all passed (20 of 20), and the
project's clock check now fails on insertion alone: 3.63 ns (core_clk) and
3.68 ns (test_clk) at slow against 3.5 ns, with the skew within 0.6 ns at
both corners. The M2.b marker is new against route-16; whether the
platform's tracks, which are off the cells' grid on Metal2, cause it was
not traced. Other figures of route-17 and signoff-19: hold +0.055 ns
(fast); capture +1.235 ns and shift +2.011 ns at slow by the flow's
report; hold buffers 2.67% (1,627 cells, 26,550 um2 of 995,890 um2
without spares); 51,761 cells after synthesis and 55,074 placed; cell
area 1,038,269 um2; wire 3,612,730 um and 399,879 vias; power 126.37 mW
at the workload (no breakdown was written); IR in shift 0.18% on each
rail. The spare check, chain balance (6 x 1,563), shift simulation,
four-state simulation, utilization (51.68%), top layer, LVS (25 of 25),
equivalence, gate-level runs (24 of 24), mutants, coverage and IR passed
as in route-16. The views, mode reports, chain map and spare map in the
repository were written by route-17's ``make signoff``, as was the
layout picture; ``runs/power-05.rst`` is route-16's.


7.3 route-18
------------

route-18 is ``make signoff NUM_CORES=8 JOBS=8`` at commit e87436a in the
development build folder, from route-17's detailed route, with the
insertion trim, the clock-net clone and the driver buffers of Section 5
placed after the design and setup repair. It was stopped in the routed
repair's third round. After round 2 it read setup +0.197 ns and hold
+0.060 ns, but group 1's frame store ``B_ADDR[1]`` and group 5's
``A_DIN[2]`` read 1.25 and 1.0 ns of slew against 0.595 ns after every
routing, behind wire buffers of the design repair. Its round-2 database,
measured as the clock check does, read insertion 3.37 ns (core) and
3.42 ns (test) and register skew 0.44 ns at slow.
