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
fixes and a metal-programmable revision ID. Its layout is run route-16,
built with ``make signoff NUM_CORES=8 JOBS=8`` at commit a2ace25, and its
sign-off run is signoff-18. It is not signed off (Section 2).

The build folder was empty at the start. Synthesis to placement repair
were built by ``make cts`` from the inputs of commit 3e543f6, which commit
a2ace25 keeps unchanged; the tree stage was then built at the flow of
commit ede508f (cts-27, ``runs/cts-26.rst``), and ``make signoff`` at
a2ace25 reported every stage up to detailed routing with its inputs
unchanged and ran the routed repair and everything after it. One run
before it, route-15 at commit ede508f, was stopped during its routed
repair's second round to bring in the repair rounds of a2ace25 (Section
4). The stage times of route-16 at eight cores are below.

=================================  =======
Stage                              Seconds
=================================  =======
Synthesis                          36
Floorplan and its checks           28
Placement                          255
Placement checks                   95
Placement repair                   55
Clock tree and trial-route repair  1,420
Global route                       280
Detailed route                     1,121
Routed repair, four rounds         4,253
Fill and final database            51
Timing reports, four stages        80
GDS with seal ring and fill        602
Layout in all                      8,276
=================================  =======

The sign-off run took about 16 minutes, and the checks, views, chain map,
spare map and mode reports about 12 more. The checks stopped at the clock
check's failure in ``make signoff`` (its ``make checks check-faults``
then stopped at the first failing target). ``check-ir-shift``,
``check-top-layer`` and ``check-faults`` were run afterwards on the same
database with ``make -k``, and the Makefile now runs them with ``-k``.

2 Verdict
=========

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

3 Figures
=========

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.0 (route-16, signoff-18)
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
     - -0.121 ns setup at slow, 4 endpoints (TNS -0.41 ns): missed
     - +0.778 ns
   * - Test clock, capture and shift
     - 20 ns
     - +1.233 ns (capture), +1.924 ns (shift) by the flow's report
     - +0.961, +1.705 ns
   * - Hold, all modes and corners
     - 0 ns
     - +0.047 ns (fast); ``runs/hold-func.rst``, ``runs/hold-shift.rst``
     - +0.074 ns
   * - Skew
     - 0.6 ns
     - 1.22 ns slow, 0.77 ns fast: missed
     - 0.27, 0.15 ns
   * - Clock insertion
     - 3.5 ns
     - 4.16 ns (core), 4.20 ns (test) slow: missed
     - 3.24, 3.29 ns
   * - Hold buffers
     - under 8%
     - 2.90% (1,778 cells, 29,016 um2 of 1,001,347 um2 without spares)
     - 2.32%
   * - Starting utilization
     - 52% (at most 52.5%)
     - 51.68% at global placement after tie sharing (floorplan count
       52.15%; spares 1.15 points)
     - 52.10% at floorplan
   * - Cells
     - 64,000
     - 51,761 after synthesis, 55,405 placed
     - 51,384, 50,666
   * - Scan chains
     - 6, within 5%
     - 6 x 1,563 flops (0.00%), shift simulation passes
     - 1,509 to 1,533 (1.59%)
   * - Static IR, shift
     - 2%
     - VDD 0.16%, VSS 0.14%
     - 0.16%, 0.15%
   * - Static IR, functional
     - 1.6%
     - VDD 0.536%, VSS 0.615% at 1.25 times the workload
     - 0.51%
   * - Power at the workload
     - core 87 mW (aim)
     - 127.52 mW, 111.11 mW on the core grid (``runs/power-05.rst``)
     - 120.88, 104.47 mW
   * - DRC, LVS, antenna
     - no marker
     - none; LVS 25 of 25; no router violation
     - the same
   * - Electrical
     - the kit's limits
     - 31 slew and 4 capacitance violations at slow: missed
     - none
   * - Spare cells
     - Section 16
     - 1,790 gates, 298 flops, 634 ties at 112 of 112 sites; 16
       revision ties; every connection as planned (``doc/spare_map.csv``)
     - --

Wire length is 3,790,947 um with 401,310 vias, against 3,236,820 um in
release 1.2. The cell area is 1,043,728 um2 with the spares.

4 Routed repair
===============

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

5 Clock
=======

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

6 Checks and what was not run
=============================

The project's checks on the final database: four-state simulation,
utilization, chain balance, shift simulation, hold share, IR in shift,
top layer, spare check and views passed; the clock check failed
(Section 2). Every failure demonstration of ``make check-faults`` failed
as expected except one part of the clock check's: on the copy with one
register's clock delayed, the check failed, but the latest register was
not the delayed one, since the undamaged layout already misses by more.

Not run on release 2.0: the kit's extra-rule decks (``make
extra-rules``, 3 hours 24 minutes on release 1.0), the Murphi models, and
a second build to show that the layout repeats. The views and mode
reports were written from a layout that is not signed off, and are not
for hand-off.

The comment above the buffer move in ``flow/clock_repair.tcl`` (and the
message of commit ede508f) says that about 40 buffers stood across a
macro, from the first 40 lines of a sorted listing. The stage moved 1,222
buffers that stood more than 60 um from their registers, 689 of them more
than 200 um (cts-27, cts-28). The comment is left as it is, since the
tree stage hashes its script whole and a corrected comment would make it
run again.

7 route-17: the platform's tracks
=================================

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
