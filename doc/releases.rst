.. ------------------------------------------------------------------
.. releases.rst      Releases of the chip and how each is built
.. ------------------------------------------------------------------

======================
Phenakite-CDR releases
======================

1 Releases
==========

Phenakite-CDR has had five releases. Release 1.0 is the first layout,
release 1.1 lays the design out again with less clock power, and release
1.2 adds the lost-alignment flags as an engineering change on release
1.1's routed database. Release 2.0 is a new base that carries those flags
in the RTL, with spare cells and a revision ID. Release 2.1 is the first
metal-only change on release 2.0's layout and is the released design.

Each release is built from its own commit with ``make signoff`` in a clean
checkout, at eight cores. The releases and what ``make signoff`` builds at
each commit are listed below, newest first.

=======  =======  ==============================================================  ===================
Release  Commit   What ``make signoff`` builds                                    Record
=======  =======  ==============================================================  ===================
2.1      0ab2d89  Release 2.0's layout from its own commit, its sign-off,         `Release 2.1`_
                  checks and hand-off there, and beside them the metal-only
                  change with its sign-off, checks, mask comparison and
                  hand-off (Section 2.2); 2 hours 28 minutes
2.0      ae115cb  Release 2.0's layout (its design is that of commit 36bba27,     `Release 2.0`_
                  with the GDS stage's UTF-8 fix of d623b44), its sign-off,
                  checks and hand-off; about 2 hours 30 minutes
1.2      aed3d03  Release 1.1's layout, then the ECO of the lost-alignment        `Release 1.2`_
                  flags on it (flow variant ``eco``), both sign-off runs and
                  the checks of both; about 2.5 hours
1.1      a351b7a  Release 1.1's layout, its sign-off and checks; about 2 hours    `Release 1.1`_
                  11 minutes
1.0      870b01f  Release 1.0's layout and sign-off, built from a checkout of     `Release 1.0`_
                  commit 81d0160, whose later commits change only records
=======  =======  ==============================================================  ===================

.. _Release 2.1: ../runs/release-2.1.rst
.. _Release 2.0: ../runs/release-2.0.rst
.. _Release 1.2: ../runs/release-1.2.rst
.. _Release 1.1: ../runs/release-1.1.rst
.. _Release 1.0: ../runs/release-1.0.rst

Release 2.0 is also built by ``make base`` and ``make base-signoff`` from
an archive of its commit (Section 2.2). Release 2.0 and release 1.2 stand
as released. Since the locked limits gained ``phenakite_150.limits.toml``,
a file that the earlier commits do not have, rebuilding an earlier release
from its own commit fails the lock item and no other.

``runs/signoff.csv`` records the figures of three sign-off runs under the
names of their configurations: signoff-25 (release 2.1) as
``phenakite_metal``, signoff-20 (release 2.0) as ``phenakite`` and
signoff-17 (release 1.2) as ``phenakite_eco``.

2 Release 2.1: metal-only change
================================

2.1 Function
------------

The build, verdict and figures of release 2.1 are recorded in `Release
2.1`_. Release 2.1 is the first metal-only change on release 2.0's layout.
Bit 2 of ``COUNT_CLEAR`` clears the lost-alignment flags without the lane
counters, and the metal revision reads 0x01 (interface specification,
Sections 8, 9 and 13, and specification, Section 17). The change uses only
release 2.0's spare cells and revision ties, with every cell in its place,
and changes only the Metal1 to Metal5 and Via1 to Via4 masks.

The RTL, model and testbench changes are commits dcee0ff and 8316134. Bit
2 clears the flags alone, in the same cycle in which a bit-0 clear takes
effect, and a loss in that cycle still wins. The testbench sweeps losses
round bit-2 clears and round clears of bits 0 and 2, checks that the lane
counts are unchanged after a bit-2 clear, and checks the revision after
each reset.

2.2 Build
---------

The targets and files named in this section are those of commit 0ab2d89.
Release 2.0 is built from its own commit, ae115cb, in an archive under
``build/release-2.0`` (``make base``). The target stops unless the
archive's databases match route-19's checksums. Release 2.0 is then
signed off there with its own configuration (``make base-signoff``).

The change itself is ``make metal`` (``flow/metal.mk``, specification,
Section 17). The pins of ``eco/release-2.1.csv`` move, and each is checked
against release 2.0's spare map. The 20 changed nets are routed in a
session of their own, with every other wire held as fixed shapes, on
Metal2 to Metal4, with jumpers for antennas and no cell added. The fill is
made again on the changed masks and copied on the others. Six spares are
used (two nor2, two ``buf_4``, an inverter and a flop), with revision bit
0's tie pair.

The change is signed off with its own configuration,
``signoff/phenakite_metal.toml``. It holds the locked limits and a
``[frozen]`` table that keeps ports, pins, pin order, outline, placement,
clock tree and base layers and holds Cont and the top layers shape for
shape. Equivalence is proved against the 2.1 RTL synthesized again. The
project adds two checks, each with its failure demonstration: the spare
check with the change's plan (``CHECK_SPARE_PLAN``) and the mask
comparison (``make metal-xor``, ``scripts/gds_xor.py``, and ``make
metal-xor-fault`` to see it fail). ``make metal-picture`` draws the shapes
that the change adds and removes into ``runs/phenakite_metal_change.png``.

``make views`` writes the hand-off views into ``build/views`` and reads
each back, and ``make views-fault`` shows that check failing. A sign-off
configuration judges the flow variant ``base`` unless another is named
(``signoff run signoff/phenakite.toml -D variant=NAME``).

At commit 0ab2d89, ``make signoff`` builds release 2.1 from a clean
checkout. It builds release 2.0's layout from its own commit and runs its
sign-off, checks and hand-off there. Beside them it runs the metal-only
change with its sign-off (recorded in ``runs/signoff.csv``), the
project's checks and their failure demonstrations, the mask comparison,
and the hand-off: views, spare map (``doc/spare_map.csv``) and mode
reports. It takes 2 hours 28 minutes at eight cores, of which 1 hour 40
minutes is release 2.0's layout.

The release run was ``make signoff NUM_CORES=8 JOBS=6`` in a clean clone
of commit 0ab2d89 with an empty build folder and an empty HOME, run once
without a stop. It built release 2.0 from its own commit (route-21, with
route-19's databases) and signed it off there (signoff-24), made the
metal-only change on its final database (metal-09) and signed the change
off with its own configuration (signoff-25), with the project's checks.

The commits from 0ab2d89 to c7a04ee change records and documents and add
the read enable check of mutant 18 (``make check-read-enable``), not the
design, the flow or the layout.

The change was reviewed in rows W1 to W14 of the design review. W1 found
that the inverter of ``count_clear``, which the first plan moved, also
feeds the counter clears of 12 lanes.

2.3 Sign-off
------------

Release 2.1 is signed off as far as release 2.0 was, and not by the
command. signoff-25 ended ``SIGNOFF OPEN phenakite_metal (not signed off):
29 passed; open: routing``, with the locked limits compared and passed.
Its ``[frozen]`` check started from release 2.0's final database, kept
ports, pins, pin order, outline, placement, clock tree and base layers,
and held Cont and the top layers shape for shape. The layer-by-layer
comparison with release 2.0's GDS found changes on the nine planned masks
alone. The project's checks and their failure demonstrations pass.

Release 2.0's own configuration still signs release 2.0 as before.
signoff-24, in the archive of its commit, ended ``SIGNOFF OPEN phenakite
(not signed off): 27 passed; open: routing``, with the lock not applicable
there, as in release 2.0's own release run.

The open item of both runs is the command's count of the 54 signal ports
on the bond pads' TopMetal2 against the Metal5 bound. It was tried again
in signoff-24 and signoff-25 and still counts them. The project's ``make
check-top-layer`` (``scripts/check_top_layer.py``) stands in. It fails on
any signal or clock wire or via above Metal5 outside the pad cells, found
none on metal-09's database (53,561 nets), and is seen to fail on a
damaged copy in ``make check-faults``.

The items below were closed in release 2.1 by signoff-25 and the project's
checks on metal-09:

- the bit-2 clear and the metal revision 0x01 in every gate-level run on
  the final netlist
- setup and hold in every mode and corner, and the port budgets
- clock skew, insertion and port skew
- the spares used as planned and the unused ones as before, with revision
  bit 0's ``u_high`` driving its ``value`` and ``u_low`` open
- equivalence with release 2.1's RTL synthesized by release 2.0's script,
  and the RTL check
- DRC, LVS, antenna, density, electrical and the router's checks
- IR drop in both cases
- the bench, the mutant bars and coverage
- chain balance and the shift simulation
- the four-state simulation
- utilization and hold share
- the views, read back
- the masks, by the layer-by-layer comparison
- the kit's extra-rule decks on the change's GDS (Section 2.5)

2.4 Masks
---------

The layer-by-layer comparison with release 2.0's GDS finds shapes changed
on Metal1 to Metal5 and Via1 to Via4 only, 1,101 only in release 2.0 and
1,322 only in release 2.1, with the fill of the changed masks (the
comparison table is ``runs/metal-masks.rst``). Metal5 and Via4 lose 18 and
11 shapes and gain none, because two nets that lose flag gates ran partly
on Metal5 and are routed again whole below it. A stage that cut only the
stubs of such nets would keep those two masks. It was not written.

The picture below draws the changed shapes on the die (``make
metal-picture``). It was drawn again on 2026-12-23, with the GDS files named
relative to the checkout, from the release run's GDS of the change and
from release 2.0 rebuilt by ``make base NUM_CORES=8`` at commit 06a2a78,
whose databases matched route-19's checksums (acbc6c08 after fill,
27a15dce final). Its counts equal those of the mask comparison.

.. image:: ../runs/phenakite_metal_change.png
   :alt: Shapes changed by release 2.1

2.5 Extra-rule decks
--------------------

On release 2.1's GDS from its release run, ``make extra-rules
EXTRA_CONFIG=phenakite_metal`` passed the drc check (3 of 3 items, 863
rules) in 7,849 s. The extra-rule deck's log reads ``Number of DRC errors
for maximum rule set: 0`` after 6,052 s. The same 914 markers inside the
pad cells as on release 2.0 were noted and not counted (release record of
2.1, Section 6).

2.6 Figures against release 2.0 and 1.2
---------------------------------------

Release 2.1's figures come from its release run at commit 0ab2d89
(metal-09 and signoff-25). Release 2.0's are those of route-19 and
signoff-20 at commit 36bba27, which signoff-24 repeated, and release
1.2's those of eco-04 and signoff-17 at commit aed3d03. The targets are
the specification's. The table below gives the three side by side, where
"the same" means the figure of the column to its left.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.1 (metal-09, signoff-25)
     - Release 2.0 (route-19, signoff-20)
     - Release 1.2
   * - Throughput, each way
     - 800 Mb/s
     - 800 Mb/s in, 800 Mb/s out
     - the same
     - the same
   * - Testbench, mutants
     - 26 of 30, 14 of 20
     - 16 bench items pass; 29 of 30 and 19 of 20 caught
     - the same
     - 29 of 30, 19 of 20
   * - Gate-level runs
     - all runs on both netlists
     - 24 of 24 pass, among them the bit-2 clear and the revision 0x20 /
       0x01 on the final netlist
     - 24 of 24
     - 24 of 24
   * - Coverage, lines and branches
     - 90%
     - 99.23% of lines, 98.98% of branches
     - 99.2%, 99.0%
     - the same
   * - Core clock, func and bist
     - 7.5 ns
     - +0.209 ns setup at slow
     - +0.209 ns
     - +0.778 ns
   * - Test clock, capture and shift
     - 20 ns
     - +1.222 ns (capture), +2.008 ns (shift) at slow
     - +1.222, +2.014 ns
     - +0.961, +1.705 ns
   * - Hold, all modes and corners
     - 0 ns
     - +0.043 ns at worst (fast corner)
     - +0.043 ns
     - +0.074 ns
   * - Setup / hold uncertainty
     - 225 (core), 400 (test) / 50 ps
     - in the constraints
     - the same
     - the same
   * - Skew within a domain and across shift groups
     - 0.6 ns
     - 0.44 ns slow, 0.23 ns fast (registers, ``make check-clock-skew``)
     - the same
     - 0.27, 0.15 ns
   * - Clock insertion from pad
     - 3.5 ns
     - 3.37 ns (core), 3.42 ns (test) at slow
     - the same
     - 3.24, 3.29 ns
   * - Clock port skew (sign-off)
     - 0.5 ns
     - 0.209 ns (clocks 20 of 20)
     - 0.208 ns
     - met
   * - Hold buffers
     - under 8% of cell area
     - 2.65% (1,620 cells) of the cell area without spares
     - the same
     - 2.32%
   * - Die area
     - at most 7,290,000 um2
     - 7,288,252 um2 (4,025.28 x 1,810.62 um)
     - the same
     - the same
   * - Starting utilization
     - 52%
     - 51.68% at global placement after tie sharing, with spares
       (specification, Section 16.7); 52.15% by the floorplan's count
     - the same
     - 52.10% at floorplan
   * - Cells
     - 64,000
     - 55,015 placed, every cell where release 2.0 placed it
     - 51,761 after synthesis, 55,015 placed
     - 51,384, 50,666
   * - Scan chains
     - 6, lengths within 5%
     - 6 x 1,563 flops in 3 groups (0.00%), shift simulation passes
     - the same
     - 1,509 to 1,533 (1.59%)
   * - Static IR drop, shift
     - 2% per rail
     - VDD 0.18%, VSS 0.18%
     - the same
     - 0.16%, 0.15%
   * - Static IR drop, functional
     - 1.6% at the workload's power
     - VDD 0.532%, VSS 0.635% at 1.25 times the workload
     - the same
     - 0.51%
   * - Power at the workload
     - core at most 87 mW, aim
     - 126.13 mW, core 109.71 mW; aim missed (power-07)
     - 126.12, 109.71 mW
     - 120.88, 104.47 mW
   * - DRC, LVS, density, antenna
     - no marker
     - none; LVS 25 of 25; no antenna net; no router violation
     - the same
     - the same
   * - Electrical
     - the kit's limits
     - none over (37 of 37 items)
     - the same
     - none
   * - Signal routing layers
     - Metal5 at most
     - no core wire or via above Metal5 (``make check-top-layer``); the
       command's count of the 54 ports on the bond pads stays open
     - the same
     - the same
   * - Spare cells and revision ID
     - specification, Sections 16 and 17
     - 5 gates, 1 flop and revision bit 0 used as planned, 1,785 gates and
       297 flops left (``make check-spares`` with the plan,
       ``doc/spare_map.csv``); metal revision 0x01
     - 1,790 gates, 298 flops and 634 ties at 112 of 112 sites, 16
       revision ties; 42,379 um2, 1.72 mW
     - none
   * - Masks changed against release 2.0
     - the planned masks
     - Metal1 to Metal5 and Via1 to Via4, every other layer equal, fill
       included (``runs/metal-masks.rst``)
     - not applicable
     - not applicable

3 Release 2.0: new base with spare cells
========================================

3.1 Function
------------

The build, verdict and figures of release 2.0 are recorded in `Release
2.0`_. Release 2.0 is the tapeout base. It is a new base with release
1.2's lost-alignment flags in the RTL, 112 clusters of spare cells (1,790
gates, 298 scan flops) and a revision ID in status page 0 (specification,
Section 16).

The RTL, model and testbench changes are commit 75cff33. It takes release
1.2's lost-alignment flags into the RTL as release 1.2 signed them off,
and adds the revision ID in status page 0, slots 80 to 95 (interface
specification, Sections 9 and 13). The base revision 0x20 is in the RTL,
and the metal revision 0x00 comes from eight ``revision_bit`` pairs of tie
cells. The testbench checks the ID after each reset.

3.2 Layout
----------

The flow changed for release 2.0 as listed below.

- Spare cells (``flow/spares.tcl``, ``flow/spare_sites.csv``). One cluster
  stands at each of 75 grid sites and 37 unit sites. The clusters are
  placed after global placement, every input is tied low, the flops sit in
  their group's tree and chain, and the cells are held against repair and
  tie sharing. ``make check-spares`` checks them and writes
  ``doc/spare_map.csv``, the input of the next metal-only release.
- Placement is routability-driven, because without it the new netlist
  overflowed global routing by 89 to 98 tracks where the column channels
  meet the central channel. Those two places are held at 30% density,
  because the tree stage's trial route still overflowed there by 4 to 5
  tracks.
- Clock tree. A tree buffer that clocks registers only is moved to the
  centre of its registers where the tree builder left it more than 60 um
  away. The repair that followed global routing is made at the end of the
  tree stage on a trial route, because global routing's own repair stopped
  release 2.0's first release run with DRT-9419 (run record cts-26).
- Routing uses the platform's tracks in place of the cells' grid (run
  record cts-26, Section 6).
- The routed repair runs up to four rounds of repair and routing again.
  Before the repair, the balance buffers above clock pins more than
  3.40 ns from the clock pad come out (77 in route-19), a clock net over
  the fanout limit clones its tree buffer, the driver of a long routed net
  over its slew limit gets a buffer beside it, and the macro pins over
  their limit get theirs, all on the extraction's parasitics (release
  record of 2.0, Section 5).

The spares and revision ties of route-19 take 42,379 um2 and draw 1.72 mW
at the workload.

The layout picture of the README is release 2.0's routed layout (run
route-19), drawn from its final GDS with seal ring and fill. The change of
release 2.1 is too small to see at that scale.

3.3 Extra-rule decks
--------------------

On route-17's GDS, ``make extra-rules`` ran 863 rules in 8,469 s. That
layout came before route-19, with the same cells, spares and power grid,
and with the routed repair's cells and wires of route-17. The extra-rule
deck's log reads ``Number of DRC errors for maximum rule set: 0`` after
6,663 s, and the only marker was route-17's M2.b marker from the main
deck, which route-19 does not have.

On route-19's GDS, the release GDS, ``make extra-rules`` at commit d623b44
passed the drc check (3 of 3 items) in 8,355 s. The extra-rule deck's log
reads ``Number of DRC errors for maximum rule set: 0`` after 6,629 s, with
the same 914 markers inside the pad cells noted and not counted.

3.4 Continuous integration
--------------------------

On a clean checkout of commit 173ab24 with an empty HOME, ``make test``
ended ``ci: 8 passed, 0 failed`` in 716 s (12 minutes), beside the
release run. On one of commit ced0500, which carries the Makefile's UTF-8
setting, it ended the same way in 589 s, beside the extra-rule run.

4 Release 1.2: lost-alignment flags as an ECO
=============================================

4.1 Function
------------

The build, verdicts and figures of release 1.2 are recorded in `Release
1.2`_. Release 1.2 adds a sticky lost-alignment flag per lane to status
page 0 (slots 56 to 79, interface specification, Sections 9 and 13.5), so
that board bring-up can tell a lane that lost its frame timing from one
that only saw header errors. The change was made as a block owner changes
a signed-off layout, as an engineering change on release 1.1's routed
database, with the layout changed only where the function needs it
(specification, Section 15).

4.2 Build
---------

At commit aed3d03, release 1.1's RTL, model, testbench and flow scripts
stay as they are, and ``make`` builds release 1.1's database first. The
targets and files named in this section are those of that commit.

- The RTL, model and testbench changes are the patches in ``eco/``, which
  ``make eco-source`` applies to a copy in ``build/eco/src``. The status
  unit adds 24 flag registers and takes the aligned flags of the cycle
  before from the output timer, which already registers them.
- ``make eco`` synthesizes the patched RTL with release 1.1's script,
  finds the changed registers and the cones to copy
  (``scripts/eco_diff.py``), and runs the ECO stage
  (``flow/eco_function.tcl``) on release 1.1's final database. New cells
  are placed with every start cell locked, the flags are clocked from
  three new leaf buffers of group 0 and stitched into chain 1, repair
  works on the patch alone, and the 635 nets whose pins changed are routed.
  The final report, GDS and seal ring follow as for release 1.1.
- ``signoff/phenakite_eco.toml`` signs the ECO off with the same locked
  limits, shared with release 1.1's configuration through
  ``signoff/phenakite.common.toml``, a ``[frozen]`` table whose start is
  release 1.1's final database, and goals on the cells added and the nets
  routed again.

Release 1.2's patches, its ECO stage and its configuration
``signoff/phenakite_eco.toml`` are in the tree of commit aed3d03
(``eco/``, ``flow/eco_function.tcl``, ``flow/eco.mk``). Release 2.0
carries the function in the RTL instead. The functional ECO stage of
release 1.2 is still in the current tree (``make eco``), but has no
patches to apply.

4.3 Review and trials
---------------------

The change was read by a reviewer with only the requirements and the plan
of the change (design review, rows E1 to E13). Its ECO was tried three
times before the release (release record of 1.2). Reusing old nets by
their value under random patterns broke the equivalence, a resize left
nets without wires, and the stage's extraction dropped the router's
patches. The worst slacks are release 1.1's within a picosecond. The nets
routed again include about 280 neighbours that the router moved to clear
its violations, so the goal of 800 in the plan was raised to 1,000 from
the trial's count.

5 Release 1.1: power
====================

The build, verdict and figures of release 1.1 are recorded in
`Release 1.1`_.

Release 1.0 spends four fifths of its core power in the clock tree, whose
buffers were all ``sg13g2_buf_16``, and in the clock pins of flops that
hold for most cycles (run record power-01). The cuts and their estimates
are in the specification, Section 11.2. Release 1.1 holds two of them:

- tree leaves of ``sg13g2_buf_4`` in place of ``sg13g2_buf_16``, with the
  spine, feeds and upper levels unchanged
- tie cells shared within a 40 um half-perimeter, 10,559 down to 2,265
  (cell area, not power, because ties draw only leakage)

With them the layout also gained a leaf balance that sees registers hung
beside leaf buffers, and a second round of the routed repair's local
buffers after routing again (release record of 1.1).

At the workload the core grid takes 104.25 mW in signoff-12, against
123.97 mW in release 1.0. That is 15.9% less, short of the aim of 30%
(87 mW). The clock network falls from 49.49 to 30.25 mW. The sequential
group stays at 49.89 mW, because every flop's clock pin still toggles on
every edge (run record power-03, by group and unit, before and after).

The register clock gates that would cut the sequential group are not in
release 1.1. With 903 gates in front of 6,599 flops (commit f88ff22), a
trial estimate at global routing put the core at 70.20 mW (43% less), but
three layouts missed the clock limits. route-08 read insertion 3.59 ns and
skew 1.02 ns at slow against 3.5 and 0.6 ns, cts-23 read 4.35 and 1.20 ns,
and cts-24 3.66 and 1.10 ns. The gates' leaf nets and the fanout splits
above them crowd the channels where the spine and feeds run. The tree then
reads up to 0.5 ns apart with the placement's wire estimate and with the
global route's, so its balance does not converge (run record route-08).
Commit 840bab4 took the gates out of the RTL, which is again release
1.0's. The best figure with gates, 70.20 mW, stays a trial estimate, and
what limits it is the tree's balance across the macro channels.

6 Release 1.0
=============

6.1 Build
---------

Release 1.0 is built at commit 870b01f from a checkout of commit 81d0160,
whose later commits change only records. Its build, verdict and figures
are recorded in `Release 1.0`_.

6.2 Extra-rule decks
--------------------

The sign-off configuration leaves out the kit's extra-rule decks, as a
release of more than 10,000 cells does, because their flat front-end deck
had not finished after 100 minutes on this die in signoff-02. Of the
others, the four latch-up decks found nothing, and the fifth found the
unslotted supply straps (Slt.c), which commit a72ab40 draws as fingers.
``make extra-rules`` runs the extra rules alone, on one thread and with
twelve times the patience, into ``build/signoff_extra``.

On the final GDS of release 1.0 (route-07), with sign-off 1.6d, the
command's drc check passed with the extra rules in 12,212 s (3 hours 24
minutes). It ran 863 KLayout rules against 591 without them, and found no
marker outside the kit's cells. The extra-rule deck
(``sg13g2_maximal.drc``) alone took 9,888 s, and its log reads ``Number of
DRC errors for maximum rule set: 0``, Slt.c on every top metal included.
The command notes, and does not count, 914 markers inside the kit's
black-boxed cells where a bond pad meets its I/O cell (Pad.fR on Metal2 to
TopMetal2). The run was not repeated on the GDS of release 1.1 or 1.2.

7 Known weaknesses
==================

The weaknesses below are written down and not fixed in release 2.1.

- Mutant 18 (a connection memory's read enable held high) survives the
  sign-off command's mutant check in every release. It shows at the ports
  only in capture mode, through an output that the specification leaves
  undefined. The command's bench may not reach inside the design, so the
  assertion that sees it, each connection memory read only in its slot
  cycles, is the project's ``make check-read-enable``. That check passes on
  the RTL and fails with group 3's read enable tied high (``make
  check-fault-read-enable``, in CI), outside the command's count (test
  plan, Section 7.3).
- Mutant 95 is argued equivalent in the test plan, but the sign-off
  command's proof of it timed out.
- Release 2.1's core ring has 10 um lines 2 um apart on TopMetal1 and
  TopMetal2, which breaks the kit's rule TM2.bR (5 um beside a TopMetal2
  line wider than 5 um over a parallel run of more than 50 um) along both
  long edges: ``phenakite_metal:drc:rule/TM2.bR``, 2 places, at
  (2012.64, 336.04) and (2012.64, 1474.58) um. The places are those found
  by a run outside this project on the 3.0 base's route-24, whose ring was
  drawn by the same settings on the same outline; release 2.1's own GDS was
  not rebuilt or checked here. The kit's deck that sign-off runs gives no
  marker for it (specification, Section 11.1). The 3.0 base's ring has
  8.5 um lines 5 um apart.
- Release 2.1 changes nine masks where seven could do. The change's route
  stage routes every changed net whole, so two nets that lose flag gates
  leave their Metal5 runs and Via4 cuts. A stage that cut only their stubs
  would hold Metal5 and Via4, and one that kept the held parts of the two
  data bits could hold Metal4 and Via3 too (specification, Section 17.6).
- The change's ``[frozen]`` table lists in ``layers`` the layers that must
  stay as they were (Cont and the top layers), not the changed masks,
  because the command holds shape for shape what ``layers`` names. The
  changed masks are judged by ``nets_rerouted`` and the mask comparison
  (design review, row W2).
- The command counts a cell as added or removed when its first pin is
  connected or its last disconnected, so revision bit 0's flip reads as
  one cell added and one removed. The goals allow one of each, and
  ``base_layers`` kept shows that no cell moved, came or went.
- The testbench places a loss of alignment at cycle E + 3 or E + 4 of a
  lane by its own reading of when a lane takes its sequence bit, which the
  interface specification leaves open (test plan, Section 8).
- A counter clear in the same cycle as a counted event keeps the event in
  the packet counters and loses it in the lane counters, as the interface
  specification states (Section 13.4). No test settles it.
- The routed repair routes every signal net again in each round, because
  the router cannot read back its own pin-access jogs at the macro pins
  (DRT-1010). Two rounds took 41 minutes at eight cores in route-19.
- The routed repair judges a net that it changes by wire load models,
  which give it no wire (EST-0027). Placement estimates under the
  extraction would cure that, but any netlist edit made through the
  database then stops the next repair with EST-0104 (a trial on
  route-17's database). The local buffers therefore go in first, on the
  extraction's figures, and a net that routes round a macro stack after
  the last round is caught only by sign-off.
- The tree stage balances its taps with up to eight buffers ahead of some
  of group 1's leaves, and the routed repair takes 77 of them out again to
  meet the insertion limit. Why the taps need so much balance (group 1's
  south tap of 1,946 registers behind three feed buffers is the latest)
  was not traced further.
- The stage keys hash whole files, comments included, so a change to a
  comment in a stage's script makes that stage run again. A wrong count in
  a comment of ``flow/clock_repair.tcl`` (about 40 buffers moved, where
  the stage moved 1,222) is therefore left in place and corrected in the
  release record of 2.0.

8 RTL changes after the freeze
==============================

The RTL was frozen at commit c82a08f. Up to release 2.1 it changed six
times, each time for a named report, as listed below.

=======  =============================================  =================================================
Commit   Reason                                         Change
=======  =============================================  =================================================
167a286  Equivalence miss of signoff-02                 Each macro is clocked from its column's shift
                                                        group, as the layout gives it
8d71e40  Six worst setup paths of signoff-05            Each lane gets its own copy of the frame start
                                                        register, in place of one copy for eight lanes
f88ff22  Power record of release 1.0 (power-01)         Register clock gates added
840bab4  Clock limits missed by the gates' layouts      Register clock gates taken out again
         (route-08)
75cff33  Release 2.0 (specification, Section 16)        Release 1.2's lost-alignment flags taken into the
                                                        RTL as release 1.2 signed them off, and the
                                                        revision ID added
dcee0ff  Release 2.1 (specification, Section 17)        Clear of the lost-alignment flags by bit 2 of
                                                        ``COUNT_CLEAR``, and metal revision 0x01
=======  =============================================  =================================================

Release 2.1's layout makes the change of dcee0ff from release 2.0's spare
cells, and release 2.0 is built from its own commit. A later change to
``rtl/`` needs a reason from a report, a review finding or a failing test,
named in its commit.
