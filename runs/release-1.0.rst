.. ------------------------------------------------------------------
.. release-1.0.rst      Release 1.0: build, sign-off and checks
.. ------------------------------------------------------------------

=======================================
Release 1.0: build, sign-off and checks
=======================================

1 Build
=======

Release 1.0 is the layout of run route-06 and the sign-off run signoff-07
on it (``runs/route-05.rst``). They were made from a clean checkout with an
empty build folder, at eight cores: ``make gds`` from commit 3c02a31 up to
detailed routing, then ``make signoff`` at commit 90f1268 from the routed
repair on, and the sign-off run, checks, views and reports of ``make
signoff`` at commit e0faf9e, and the GDS stage and signoff-08 at commit
870b01f. Commits pulled into the checkout between
these steps changed no input of a stage that had already run. The stage
times are those of section 1 of the run record, about 3 hours 10 minutes
of layout in all, with one routed repair.

2 Verdict
=========

The whole sign-off run signoff-07 ended SIGNOFF FAIL on one Metal3 density
window (M3Fil.h) in the east end region. The fill step was extended to
Metal3 (commit 870b01f), the GDS stage ran again, and the whole run
signoff-08 on the same database ended as below.

.. code-block:: text

   SIGNOFF OPEN phenakite (not signed off): 28 passed; open: routing;
     not applicable: frozen, rebuilt, levels, faults, record

The open item is the command's count of the ports on the bond pads'
TopMetal2, listed in ``signoff/pending`` with a reason that starts with
``tool:``, for which the project's ``make check-top-layer`` stands in and
passed. Release 1.0 is therefore not signed off by the command, and no
other item stays open. Every figure below is unchanged between the two
runs except the DRC count.

3 Figures
=========

Every figure of the README's table is listed below with its source.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Run
   * - Throughput, each way
     - 800 Mb/s
     - 800 Mb/s in, 800 Mb/s out
     - testbench ``test=workload``, signoff-07
   * - Testbench, mutants
     - 26 of 30, 14 of 20
     - 12 runs pass on the RTL; 29 of 30 and 19 of 20 caught
     - signoff-07
   * - Gate-level runs
     - all runs on both netlists
     - 24 of 24 pass, BIST and the staggered shift among them
     - signoff-07
   * - Coverage, lines and branches
     - 90%
     - 99.2% of lines, 99.0% of branches
     - signoff-07
   * - Core clock, func and bist
     - 7.5 ns
     - +0.531 ns setup at slow (func), +0.531 ns (bist)
     - signoff-07
   * - Test clock, capture and shift
     - 20 ns
     - +1.481 ns (capture), +1.720 ns (shift) setup at slow
     - signoff-07
   * - Hold, all modes and corners
     - 0 ns
     - +0.021 ns at worst (fast corner); func (runs/hold-func.rst), shift (runs/hold-shift.rst)
     - signoff-07, ``make mode-reports``
   * - Setup / hold uncertainty
     - 225 (core), 400 (test) / 50 ps
     - in the constraints
     - ``constraints/``
   * - Skew within a domain and across shift groups
     - 0.6 ns
     - 0.45 ns slow, 0.26 ns fast
     - route-06, ``make check-clock-skew``
   * - Clock insertion from pad
     - 3.5 ns
     - 3.35 ns (core), 3.39 ns (test) slow
     - route-06, ``make check-clock-skew``
   * - Hold buffers
     - under 8% of cell area
     - 2.28% (1,489 cells)
     - route-06, ``make check-hold-share``
   * - Die area
     - at most 7,290,000 um2
     - 7,288,252 um2 (4,025.28 x 1,810.62 um)
     - signoff-07
   * - Starting utilization
     - 52%
     - 52.10% at floorplan
     - route-06, ``make check-utilization``
   * - Cells
     - 64,000
     - 51,362 after synthesis, 58,757 placed
     - signoff-07
   * - Scan chains
     - 6, lengths within 5%
     - 6 chains of 1,509 and 1,510 flops in 3 groups, shift simulation passes
     - route-06, ``make check-chain-balance check-scan-shift``
   * - Static IR drop, shift
     - 2% per rail
     - VDD 0.17%, VSS 0.18%; report (runs/ir-shift.rst)
     - route-06, ``make check-ir-shift``
   * - Static IR drop, functional
     - 1.6% at the workload's power
     - 0.56% (6.77 mV) at 140.4 mW; report (runs/ir-func.rst)
     - signoff-07
   * - DRC, LVS, density, antenna
     - no marker
     - none from the kit's main and density decks (signoff-08); LVS 25 of 25; no antenna net
     - signoff-07
   * - Electrical
     - the kit's limits
     - every slew, capacitance and fanout within its limit
     - signoff-07
   * - Signal routing layers
     - Metal5 at most
     - no core wire or via above Metal5 (``make check-top-layer``); the command's count of the 54 ports on the bond pads stays open
     - route-06, signoff-07

4 Project checks
================

``make checks check-faults`` passed on the route-06 database: four-state,
utilization, chain balance, scan shift, hold buffers, clock skew, IR in
shift and the top-layer check, and every check failed on its damaged
input. ``make views`` built and read back 14 of 14 views, and ``make
mode-reports`` wrote ``hold-func.rst``, ``hold-shift.rst``,
``ir-func.rst``, ``ir-shift.rst`` and ``worst-paths.rst`` in ``runs/``.
The checks, views and reports were run with the same commands beside the
sign-off run, on the same database and sign-off folder; ``make signoff``
runs them again after the sign-off run.

5 Not run
=========

- The kit's extra-rule decks (``decks.extra_rules`` is false for a design
  of over 10,000 cells).
- The stricter antenna deck of the kit's notes, and a gate-level run with
  SDF delays.
- Hand-off views were not checked against another tool's reading beyond
  the one reader each.

