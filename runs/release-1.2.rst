.. ------------------------------------------------------------------
.. release-1.2.rst      Release 1.2: ECO build, sign-off and checks
.. ------------------------------------------------------------------

===========================================
Release 1.2: ECO build, sign-off and checks
===========================================

1 Build
=======

Release 1.2 adds the lost-alignment flags of status page 0 as an ECO on
release 1.1's routed database (Phenakite-CDR specification, Section 15).
It is the design and flow of commit aed3d03. ``make signoff`` builds
release 1.1's layout, then the ECO on it, signs both off and runs the
project's checks on both.

The build was made in a clean checkout of commit 40e4d31 (release 1.1's
records), where ``make gds`` at eight cores built release 1.1's layout
again (run route-12). Its final DEF, netlists and chain map are equal, byte
for byte, to those of route-11. The checkout was then brought forward to
commit 6095fa2, and ``make signoff`` at eight cores ran the ECO (eco-04).
Every stage of release 1.1's layout was reported with its inputs
unchanged, since no file that those stages read had changed. Before the
sign-off runs began, the checkout was brought forward to commit 4963e52,
which changed only the ECO configuration's bound on the nets routed again
(Section 4) and documents, and the run went on through both sign-offs and
the checks. It ended with an error: the project's clock check could not
find the modes, which had moved into ``signoff/phenakite.common.toml``.
Commit aed3d03 fixed the check, and
``make signoff`` ran once more in the same checkout, now a clean checkout
of aed3d03 (``git status`` showed no change), with every layout stage
reported unchanged. Its sign-off runs are signoff-16 (release 1.1's
configuration) and signoff-17 (the ECO's). The stage times are listed
below.

===================================  =======
Stage                                Seconds
===================================  =======
Release 1.1's layout (route-12)      4,401
ECO synthesis                        39
ECO stage (eco-04)                   616
Final database                       36
Timing reports                       24
GDS with seal ring and fill          545
===================================  =======

The ECO took 1,221 s from release 1.1's final database to its GDS, and
1,260 s with its synthesis, against the aim of one hour at eight threads.
The last ``make signoff`` took 50 minutes: the two sign-off runs (about
21 and 12 minutes), the checks with their failure demonstrations on both
databases, the views, the chain map and the mode reports.

The ECO stage logged the lines below.

.. code-block:: text

   eco_diff: 24 registers added, 0 removed, 24 changed input pins, 265 cells in their cones, 204 cone inputs
   [INFO FLW-0988] 24 registers and 265 cells added, 24 ties, 135 cells removed.
   [INFO FLW-0995] Chain 1: 24 registers before u_core.group[0].u_map_port.write_lane[16]$_DFFE_PP_, 54.7 um more wire.
   [INFO FLW-0997] Chain lengths 1509/1509/1509/1510/1509/1510 before, 1509/1533/1509/1510/1509/1510 after.
   [INFO FLW-0972] 6 clock nets changed, 744 nets free for repair, 98177 cells and nets held.
   [INFO FLW-0979] 7 start cells given a wider master by repair restored.
   [INFO FLW-0998] Patch: 635 nets with changed pins to route.
   [INFO FLW-0974] ECO: 389 cells added, 635 nets routed again.
   [INFO FLW-0980] After the ECO: setup 0.778 ns, hold 0.074 ns, tns 0.00 ns, 85 slew, 24 cap violations.

Three new leaf buffers of group 0 each took eight flags, fed beside leaves
16.5 to 53.8 um away.

2 Verdicts
==========

The two sign-off runs of ``make signoff`` ended as below.

.. code-block:: text

   SIGNOFF OPEN phenakite (not signed off): 28 passed; open: routing;
     not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN phenakite_eco (not signed off): 29 passed; open: routing;
     not applicable: rebuilt, levels, faults, record

In both the open item is the command's count of the 54 ports on the bond
pads' TopMetal2, listed in ``signoff/pending`` with a reason that starts
with ``tool:``, for which the project's ``make check-top-layer`` stands in
and passed on both databases. signoff-16 gives every figure of signoff-12,
so release 1.1 stands as released. Release 1.2 is signed off as far as
release 1.1 was, and not by the command.

The ECO's frozen check kept ports, pins, pin order, outline, placement
and clock tree of route-12's final database, with the new registers, the
new leaf buffers and the 135 removed cells listed as exceptions. Its
figures and goals are listed below.

=================  =====  =====
Figure             Value  Goal
=================  =====  =====
``cells_added``    386    450
``cells_removed``  135    --
``cells_resized``  0      --
``cells_moved``    0      --
``nets_rerouted``  917    1,000
=================  =====  =====

The equivalence check proved the ECO's layout against the patched RTL's
netlist (6 of 6 items), and the RTL check matched it to the patched RTL.

3 Figures
=========

Every figure of the README's table is listed below with its source, and
release 1.1's beside it.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - Release 1.1
     - Run
   * - Throughput, each way
     - 800 Mb/s
     - 800 Mb/s in, 800 Mb/s out
     - the same
     - testbench ``test=workload``, signoff-17
   * - Testbench, mutants
     - 26 of 30, 14 of 20
     - 12 runs pass on the patched RTL; 29 of 30 and 19 of 20 caught
     - 12 runs; 29 of 30 and 19 of 20
     - signoff-17
   * - Gate-level runs
     - all runs on both netlists
     - 24 of 24 pass, BIST and the staggered shift among them
     - the same
     - signoff-17
   * - Coverage, lines and branches
     - 90%
     - 99.2% of lines, 99.0% of branches
     - the same
     - signoff-17
   * - Core clock, func and bist
     - 7.5 ns
     - +0.778 ns setup at slow (func), +0.778 ns (bist)
     - the same
     - signoff-17
   * - Test clock, capture and shift
     - 20 ns
     - +0.961 ns (capture), +1.705 ns (shift) setup at slow
     - the same
     - signoff-17
   * - Hold, all modes and corners
     - 0 ns
     - +0.074 ns at worst (fast corner); func (runs/hold-func.rst), shift (runs/hold-shift.rst)
     - the same
     - signoff-17, ``make mode-reports``
   * - Skew within a domain and across shift groups
     - 0.6 ns
     - 0.27 ns slow, 0.15 ns fast
     - 0.27 ns slow, 0.15 ns fast
     - eco-04, ``make eco-checks``
   * - Clock insertion from pad
     - 3.5 ns
     - 3.24 ns (core), 3.29 ns (test) slow
     - 3.24 ns (core), 3.29 ns (test) slow
     - eco-04, ``make eco-checks``
   * - Hold buffers
     - under 8% of cell area
     - 2.32% (1,383 cells)
     - 2.33% (1,385 cells)
     - eco-04, ``make eco-checks``
   * - Die area
     - at most 7,290,000 um2
     - 7,288,252 um2 (4,025.28 x 1,810.62 um)
     - the same
     - signoff-17
   * - Starting utilization
     - 52%
     - 52.10% at floorplan (release 1.1's floorplan); cell area 974,630 um2
     - 52.10%; 971,112 um2
     - eco-04, ``make eco-checks``; signoff-17
   * - Cells
     - 64,000
     - 51,384 after synthesis, 50,666 placed
     - 51,362, 50,412
     - signoff-17
   * - Scan chains
     - 6, lengths within 5%
     - 1,509, 1,533, 1,509, 1,510, 1,509 and 1,510 flops (1.59%), shift simulation passes
     - 1,509 and 1,510 (0.07%)
     - eco-04, ``make eco-checks``
   * - Static IR drop, shift
     - 2% per rail
     - VDD 0.16%, VSS 0.15%; report (runs/ir-shift.rst)
     - VDD 0.16%, VSS 0.15%
     - eco-04, ``make eco-checks``
   * - Static IR drop, functional
     - 1.6% at the workload's power
     - 0.51% (6.13 mV) at 120.9 mW; report (runs/ir-func.rst)
     - 0.51% (6.12 mV) at 120.7 mW
     - signoff-17
   * - Power at the workload
     - core at most 87 mW (aim)
     - 120.88 mW, 104.47 mW of it on the core grid; aim missed
     - 120.67 mW, 104.25 mW
     - signoff-17
   * - DRC, LVS, density, antenna
     - no marker
     - none from the kit's main and density decks; LVS 25 of 25; no antenna net; no router violation
     - the same
     - signoff-17
   * - Electrical
     - the kit's limits
     - every slew, capacitance and fanout within its limit
     - the same
     - signoff-17
   * - Signal routing layers
     - Metal5 at most
     - no core wire or via above Metal5 (``make check-top-layer``); the command's count of the 54 ports on the bond pads stays open
     - the same
     - eco-04, signoff-17

The power of the ECO by group (``runs/power-04.rst``, generated by
``make power-record`` from signoff-17) is listed below beside release
1.1's (signoff-12, equal in signoff-16).

=================  ===========  ===========
Group              Release 1.2  Release 1.1
=================  ===========  ===========
Clock network      30.33 mW     30.25 mW
Sequential         50.02 mW     49.89 mW
Combinational      3.76 mW      3.76 mW
Macros             20.36 mW     20.36 mW
Pads               16.41 mW     16.41 mW
Total              120.88 mW    120.67 mW
=================  ===========  ===========

The 24 flags add 0.22 mW, most of it in their clock pins and three leaf
buffers.

4 Trials
========

The ECO stage was tried four times on route-11's database before the
release build, each time to the GDS and then through the ECO's sign-off.
What each run found and the fix that followed are listed below.

=======  ===============================================  ===============================================
Run      Found                                            Fix
=======  ===============================================  ===============================================
Two      The fill check failed after routing. Fill        Fill cells come back under their own names
stopped  placement does not see fill cells that are put   where no new cell stands, and the freed sites
runs     back, and repair had widened new cells that      are filled from the spans that fill and removed
         were locked in place.                            cells held. A cell that repair resizes is
                                                          legalized again.
eco-01   signoff-13: equivalence found 414 registers      Old nets are reused only where their cone has
         whose next states differ, and the RTL check      the same structure, and buffers of the new
         16 frame bits. Old nets had been reused by       netlist are not copied (446 copied cells down
         their value under 1,024 random patterns, and     to 265).
         one frame bit's cone took logic of lane 19's
         aligner that agreed on every pattern.
         LVS found 19 open nets: a resize had taken       Nets without wires are routed again, and the
         their wires, and the start cells got their own   stage stops on any left.
         masters back without a new route.
eco-02   signoff-14: equivalence, LVS, frozen and         The database is written before the extraction,
         timing passed. The routing rules found 9,911     as the routed repair of release 1.1 does.
         Min_Area markers and eight notches, and DRC
         three M2.b and one M3.b notch, because the
         stage's extraction had dropped the router's
         patches before the database was written. The
         goal counted 36,549 nets routed again.
eco-03   signoff-15 (layout checks and goals): frozen,    The bound was set from this count (review row
         routing (only the tool row), DRC, LVS and        E5): 1,000.
         antenna passed. 917 nets routed again against
         the plan's bound of 800: 635 with changed pins
         and about 280 neighbours that the router moved.
=======  ===============================================  ===============================================


5 Checks and what was not run
=============================

``make signoff`` also ran the project's checks with their failure
demonstrations on both databases (``make checks check-faults`` and
``make eco-checks``), wrote release 1.2's views into ``build/views`` and
read each back (14 of 14), wrote the pinout and chain map of the ECO's
database (``doc/pinout.rst`` is that file), and wrote the mode reports of
func and shift from signoff-17 into ``runs/``. The four-state simulation
ran on the patched RTL. CI (``.ci/run``) on a clean clone of commit aed3d03
with an empty HOME ended ``ci: 12 passed, 0 failed`` in 682 s, while
signoff-16 ran on the same machine.

The kit's extra-rule decks were not run on release 1.2's GDS. The ECO was
not tried with a held-wire route (the router's neighbours stay free), so
about 280 nets outside the patch were routed again.
