.. ------------------------------------------------------------------
.. release-1.1.rst      Release 1.1: build, sign-off and checks
.. ------------------------------------------------------------------

=======================================
Release 1.1: build, sign-off and checks
=======================================

1 Build
=======

Release 1.1 is the design and flow of commit a351b7a. It was built once
from a clean checkout of that commit with an empty build folder, with
``make signoff`` at eight cores (run route-11, sign-off run signoff-12).
The stage times are listed below.

============================  =======
Stage                         Seconds
============================  =======
Synthesis                     60
Floorplan                     31
Floorplan checks              12
Placement                     379
Placement checks              173
Placement repair              104
Clock tree                    714
Global route                  776
Detailed route                1,285
Routed repair, two rounds     1,822
Fill and final database       50
Timing reports, four stages   101
GDS with seal ring and fill   606
Layout in all                 6,113
============================  =======

The layout took 1 hour 42 minutes, while route-10 and the kit's
extra-rule decks (as ``make extra-rules`` runs them, on release 1.0's GDS)
ran on the same machine. The sign-off run and the checks, views and
reports of ``make signoff`` followed: the sign-off run took 996 s and the checks, their
failure demonstrations, the views and the mode reports about 12 minutes,
2 hours 11 minutes in all from the clean checkout.

Before it, the same changes were laid out in three runs, each from a clean
checkout:

- route-09, commit 840bab4 (register clock gates out of the RTL, smaller
  tree leaves, shared ties). Its sign-off signoff-10 ended SIGNOFF FAIL on
  the electrical check alone: a frame store's ``B_ADDR[2]`` at 0.631 ns of
  slew against 0.595 ns at slow, and a fanout of 9 where the antenna repair
  had added a diode to a net of eight loads. The project's clock check read
  insertion 3.29 ns and skew 0.44 ns on its routed database, and its power
  check 120.63 mW.
- cts-25, commit 8838732 (leaf balance window 0.1 ns), stopped after the
  tree: the same skew as route-09 at the tree stage (0.54 ns), with 490
  more buffers. The chip's earliest register hung on a tree buffer that
  also drove leaf buffers, where the leaf balance did not see it.
- route-10, commit 59e6bfb (the leaf balance sees such registers), with
  commit a351b7a (the routed repair's second round) pulled into the
  checkout before its routed repair. It gave the same routed layout as
  route-11 up to that stage (371,013 vias after detailed routing in both)
  and was used to judge the routed repair before route-11 reached it. Its
  sign-off signoff-11 gave every figure of signoff-12 to the last digit,
  and its mode reports are the same files.

2 Verdict
=========

The whole sign-off run signoff-12 of ``make signoff`` ended as below.

.. code-block:: text

   SIGNOFF OPEN phenakite (not signed off): 28 passed; open: routing;
     not applicable: frozen, rebuilt, levels, faults, record

The open item is the command's count of the ports on the bond pads'
TopMetal2, listed in ``signoff/pending`` with a reason that starts with
``tool:``, for which the project's ``make check-top-layer`` stands in and
passed. Release 1.1 is therefore not signed off by the command, and no
other item stays open. The lock check passed (3 of 3 items).

3 Figures
=========

Every figure of the README's table is listed below with its source, and
release 1.0's beside it.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Release 1.0
     - Run
   * - Throughput, each way
     - 800 Mb/s
     - 800 Mb/s in, 800 Mb/s out
     - the same
     - testbench ``test=workload``, signoff-12
   * - Testbench, mutants
     - 26 of 30, 14 of 20
     - 12 runs pass on the RTL; 29 of 30 and 19 of 20 caught
     - the same
     - signoff-12
   * - Gate-level runs
     - all runs on both netlists
     - 24 of 24 pass, BIST and the staggered shift among them
     - the same
     - signoff-12
   * - Coverage, lines and branches
     - 90%
     - 99.2% of lines, 99.0% of branches
     - the same
     - signoff-12
   * - Core clock, func and bist
     - 7.5 ns
     - +0.778 ns setup at slow (func), +0.778 ns (bist)
     - +0.531 ns, +0.531 ns
     - signoff-12
   * - Test clock, capture and shift
     - 20 ns
     - +0.961 ns (capture), +1.705 ns (shift) setup at slow
     - +1.481 ns, +1.720 ns
     - signoff-12
   * - Hold, all modes and corners
     - 0 ns
     - +0.074 ns at worst (fast corner); func (runs/hold-func.rst), shift (runs/hold-shift.rst)
     - +0.021 ns
     - signoff-12, ``make mode-reports``
   * - Setup / hold uncertainty
     - 225 (core), 400 (test) / 50 ps
     - in the constraints
     - the same
     - ``constraints/``
   * - Skew within a domain and across shift groups
     - 0.6 ns
     - 0.27 ns slow, 0.15 ns fast
     - 0.45 ns, 0.26 ns
     - route-11, ``make check-clock-skew``
   * - Clock insertion from pad
     - 3.5 ns
     - 3.24 ns (core), 3.29 ns (test) slow
     - 3.35 ns, 3.39 ns
     - route-11, ``make check-clock-skew``
   * - Hold buffers
     - under 8% of cell area
     - 2.33% (1,385 cells)
     - 2.28% (1,489 cells)
     - route-11, ``make check-hold-share``
   * - Die area
     - at most 7,290,000 um2
     - 7,288,252 um2 (4,025.28 x 1,810.62 um)
     - the same
     - signoff-12
   * - Starting utilization
     - 52%
     - 52.10% at floorplan; placed cell area 971,112 um2
     - 52.10%; 1,067,444 um2
     - route-11, ``make check-utilization``
   * - Cells
     - 64,000
     - 51,362 after synthesis, 50,412 placed
     - 51,362, 58,757
     - signoff-12
   * - Scan chains
     - 6, lengths within 5%
     - 6 chains of 1,509 and 1,510 flops in 3 groups, shift simulation passes
     - the same
     - route-11, ``make check-chain-balance check-scan-shift``
   * - Static IR drop, shift
     - 2% per rail
     - VDD 0.16%, VSS 0.15%; report (runs/ir-shift.rst)
     - VDD 0.17%, VSS 0.18%
     - route-11, ``make check-ir-shift``
   * - Static IR drop, functional
     - 1.6% at the workload's power
     - 0.51% (6.12 mV) at 120.7 mW; report (runs/ir-func.rst)
     - 0.56% (6.77 mV) at 140.4 mW
     - signoff-12
   * - Power at the workload
     - core at most 87 mW (aim)
     - 120.67 mW, 104.25 mW of it on the core grid (-15.9%); aim missed
     - 140.38 mW, 123.97 mW
     - signoff-12
   * - DRC, LVS, density, antenna
     - no marker
     - none from the kit's main and density decks; LVS 25 of 25; no antenna net; no router violation
     - the same
     - signoff-12
   * - Electrical
     - the kit's limits
     - every slew, capacitance and fanout within its limit
     - the same
     - signoff-12
   * - Signal routing layers
     - Metal5 at most
     - no core wire or via above Metal5 (``make check-top-layer``); the command's count of the 54 ports on the bond pads stays open
     - the same
     - route-11, signoff-12

4 Power before and after
========================

The power check's groups are listed below in mW, release 1.0's from
signoff-09 and release 1.1's from signoff-12. The split by unit and by cell
is in ``runs/power-03.rst``, which ``make power-record`` writes with
``runs/power-03.intro`` as its opening; release 1.0's is in
``runs/power-01.rst``.

========================  ===========  ===========  ========
Group                     Release 1.0  Release 1.1  Change
========================  ===========  ===========  ========
Clock network             49.49        30.25        -19.24
Sequential                50.31        49.89        -0.42
Combinational             3.82         3.76         -0.06
Macros                    20.36        20.36        0.00
Core (total less pads)    123.97       104.25       -19.72
Pads                      16.41        16.41        0.00
Total                     140.38       120.67       -19.71
========================  ===========  ===========  ========

The core grid takes 15.9% less, short of the aim of 30% (87 mW). The
register clock gates that would cut the sequential group missed the clock
limits in three layouts (route-08, cts-23 and cts-24, ``runs/route-08.rst``)
and are not in the release; a trial estimate put the gated core at
70.20 mW (``runs/power-02.rst``).

5 Project checks
================

``make signoff`` ran ``make checks check-faults`` on the route-11
database after the sign-off run, and each check passed:

.. code-block:: text

   PASS four_state_sim: func known for 14000 cycles, bist known for 22000 cycles
   PASS utilization: 52.10% of the core at floorplan, target 52 +-2
   PASS chain_balance: lengths 1509, 1509, 1509, 1510, 1509, 1510, longest 0.07% over the shortest (limit 5%)
   PASS scan_shift_sim: lengths 1509, 1509, 1509, 1510, 1509, 1510 in group pulses, 1606 pulses of random data per chain
   PASS hold_share: 2.33% of 971112 um2 cell area in 1385 hold buffers (22627 um2), limit under 8%
   PASS clock_skew: core_clk slow insertion 3.24 skew 0.27; test_clk slow insertion 3.29 skew 0.27; core_clk fast insertion 1.42 skew 0.15; test_clk fast insertion 1.44 skew 0.15 (ns, late arrivals, insertion from the pad input, limits 3.5 and 0.6)
   PASS ir_shift: VDD 1.91 mV (0.16%), VSS 1.81 mV (0.15%), limit 2% per rail
   PASS top_layer: 0 wire segments and 0 vias above Metal5 (TopMetal1 TopMetal2 TopVia1 TopVia2) on 0 of 50853 signal and clock nets, 50799 routed; 54 ports and 0 pad joins in top metal not judged

Each check then failed on its damaged input, as ``make check-faults``
requires. ``make views`` built and read back 14 of 14 views, and ``make
mode-reports`` wrote ``hold-func.rst``, ``hold-shift.rst``,
``ir-func.rst``, ``ir-shift.rst`` and ``worst-paths.rst`` in ``runs/``,
which are committed as written.

6 Not run
=========

- The kit's extra-rule decks within ``make signoff`` (``decks.extra_rules``
  is false for a design of over 10,000 cells). ``make extra-rules`` ran on
  release 1.0's GDS beside these runs; its result is in the README.
- The stricter antenna deck of the kit's notes, and a gate-level run with
  SDF delays.
- Hand-off views were not checked against another tool's reading beyond
  the one reader each.
