<!-- ------------------------------------------------------------------
     README.md      Phenakite-CDR chip: overview and status
     ------------------------------------------------------------------ -->

# Phenakite-CDR

Phenakite-CDR is a 24-lane pin bridge for FPGA-prototyping and logic-analyzer
boards, in IHP SG13G2 at 133.33 MHz. Each input lane is oversampled four times
per bit on the core clock, its frames of 128 time slots are found and stored in
six frame stores, and a time-slot crossbar sends any stored bit in any slot of
any of the 24 output lanes. The map is loaded in band by configuration packets
on input lane 0, and status returns on output lane 0. The chip is flat, with a
pad ring of 74 pads, 12 SRAM macros and about 30,000 standard cells, and is
taken to tapeout with staggered-shift scan in six chains.

Release 2.1 is the first metal-only change on release 2.0's layout. Bit 2 of
`COUNT_CLEAR` clears the lost-alignment flags without the lane counters, and
the metal revision reads 0x01 (interface specification, Sections 8, 9 and
13; specification, Section 17). It uses only release 2.0's spare cells and
revision ties, with every cell in its place, and changes only the Metal1 to
Metal5 and Via1 to Via4 masks. Release 2.0 is the tapeout base: a new base
with release 1.2's lost-alignment flags in the RTL, 112 clusters of spare
cells (1,790 gates, 298 scan flops) and a revision ID in status page 0
(specification, Section 16).

![Routed layout](runs/phenakite_routed.png)

The picture is the routed layout of release 2.0 (run route-19), drawn from
its final GDS with seal ring and fill. The receive band lies along the
south pads, the transmit band along the north pads, and the twelve macros
stand in three columns between them.

## Targets and results

Release 2.1's figures come from its release run: `make signoff
NUM_CORES=8 JOBS=6` in a clean clone of commit 0ab2d89 with an empty build
folder and an empty HOME, run once without a stop (`runs/release-2.1.rst`).
That run built release 2.0 from its own commit (route-21, with route-19's
databases) and signed it off there (signoff-24), made the metal-only
change on its final database (metal-09) and signed the change off with its
own configuration (signoff-25), with the project's checks. Release 2.0's
figures are those of route-19 and signoff-20 at commit 36bba27
(`runs/release-2.0.rst`), which signoff-24 repeated, and release 1.2's
those of eco-04 and signoff-17 at commit aed3d03 (`runs/release-1.2.rst`).
The targets are the specification's. `runs/signoff.csv` records
signoff-25's figures as `phenakite_metal`, signoff-20's as `phenakite`
and signoff-17's as `phenakite_eco`.

| Target | Limit | Release 2.1 (metal-09, signoff-25) | Release 2.0 (route-19, signoff-20) | Release 1.2 |
|---|---|---|---|---|
| Throughput, each way | 800 Mb/s | 800 Mb/s in, 800 Mb/s out | the same | the same |
| Testbench, mutants | 26 of 30, 14 of 20 | 16 bench items pass; 29 of 30 and 19 of 20 caught | the same | 29 of 30, 19 of 20 |
| Gate-level runs | all runs on both netlists | 24 of 24 pass, among them the bit-2 clear and the revision 0x20 / 0x01 on the final netlist | 24 of 24 | 24 of 24 |
| Coverage, lines and branches | 90% | 99.23% of lines, 98.98% of branches | 99.2%, 99.0% | the same |
| Core clock, func and bist | 7.5 ns | +0.209 ns setup at slow | +0.209 ns | +0.778 ns |
| Test clock, capture and shift | 20 ns | +1.222 ns (capture), +2.008 ns (shift) at slow | +1.222, +2.014 ns | +0.961, +1.705 ns |
| Hold, all modes and corners | 0 ns | +0.043 ns at worst (fast corner); [func](runs/hold-func.rst), [shift](runs/hold-shift.rst) | +0.043 ns | +0.074 ns |
| Setup / hold uncertainty | 225 (core), 400 (test) / 50 ps | in the constraints | the same | the same |
| Skew within a domain and across shift groups | 0.6 ns | 0.44 ns slow, 0.23 ns fast (registers, `make check-clock-skew`) | the same | 0.27, 0.15 ns |
| Clock insertion from pad | 3.5 ns | 3.37 ns (core), 3.42 ns (test) at slow | the same | 3.24, 3.29 ns |
| Clock port skew (sign-off) | 0.5 ns | 0.209 ns (clocks 20 of 20) | 0.208 ns | met |
| Hold buffers | under 8% of cell area | 2.65% (1,620 cells) of the cell area without spares | the same | 2.32% |
| Die area | at most 7,290,000 um2 | 7,288,252 um2 (4,025.28 x 1,810.62 um) | the same | the same |
| Starting utilization | 52% | 51.68% at global placement after tie sharing, with spares (specification, Section 16.7); 52.15% by the floorplan's count | the same | 52.10% at floorplan |
| Cells | 64,000 | 55,015 placed, every cell where release 2.0 placed it | 51,761 after synthesis, 55,015 placed | 51,384, 50,666 |
| Scan chains | 6, lengths within 5% | 6 x 1,563 flops in 3 groups (0.00%), shift simulation passes | the same | 1,509 to 1,533 (1.59%) |
| Static IR drop, shift | 2% per rail | VDD 0.18%, VSS 0.18%; [report](runs/ir-shift.rst) | the same | 0.16%, 0.15% |
| Static IR drop, functional | 1.6% at the workload's power | VDD 0.532%, VSS 0.635% at 1.25 times the workload; [report](runs/ir-func.rst) | the same | 0.51% |
| Power at the workload | core at most 87 mW, aim | 126.13 mW, core 109.71 mW; aim missed; [record](runs/power-07.rst) | 126.12, 109.71 mW | 120.88, 104.47 mW |
| DRC, LVS, density, antenna | no marker | none; LVS 25 of 25; no antenna net; no router violation | the same | the same |
| Electrical | the kit's limits | none over (37 of 37 items) | the same | none |
| Signal routing layers | Metal5 at most | no core wire or via above Metal5 (`make check-top-layer`); the command's count of the 54 ports on the bond pads stays open | the same | the same |
| Spare cells and revision ID | specification, Sections 16 and 17 | 5 gates, 1 flop and revision bit 0 used as planned, 1,785 gates and 297 flops left (`make check-spares` with the plan, [map](doc/spare_map.csv)); metal revision 0x01 | 1,790 gates, 298 flops and 634 ties at 112 of 112 sites, 16 revision ties; 42,379 um2, 1.72 mW | -- |
| Masks changed against release 2.0 | the planned masks | Metal1 to Metal5 and Via1 to Via4, every other layer equal, fill included ([comparison](runs/metal-masks.rst)) | -- | -- |

## Release 2.1: metal-only change

- RTL, model and testbench (commits dcee0ff and 8316134): `COUNT_CLEAR` bit
  2 clears the lost-alignment flags alone, in the cycle of a bit-0 clear,
  and a loss in that cycle still wins; the metal revision reads 0x01. The
  testbench sweeps losses round bit-2 and bit-0-and-2 clears, checks the
  lane counts unchanged after bit 2 and the revision after each reset.
- Release 2.0 is built from its own commit, ae115cb, in an archive under
  `build/release-2.0` (`make base`), which stops unless its databases match
  route-19's checksums, and signed off there with its own configuration
  (`make base-signoff`).
- The change (`make metal`, `flow/metal.mk`; specification, Section 17):
  the pins of `eco/release-2.1.csv` move, each checked against release
  2.0's spare map; the 20 changed nets are routed in a session of their own
  with every other wire held as fixed shapes, on Metal2 to Metal4, with
  jumpers for antennas and no cell added; the fill is made again on the
  changed masks and copied on the others. Six spares are used: two nor2,
  two `buf_4`, an inverter and a flop, with revision bit 0's tie pair.
- Sign-off configuration `signoff/phenakite_metal.toml`: the locked limits,
  `[frozen]` keeping ports, pins, pin order, outline, placement, clock tree
  and base layers, and holding Cont and the top layers shape for shape;
  equivalence against the resynthesized 2.1 RTL.
- Checks: the spare check with the plan (`CHECK_SPARE_PLAN`), the mask
  comparison (`make metal-xor`, `scripts/gds_xor.py`) and their failure
  demonstrations.
- Design review rows W1 to W14 (`doc/design_review.rst`). W1 found that
  the inverter of `count_clear` that the first plan moved also feeds 12
  lanes' counter clears.
- Masks: the layer-by-layer comparison with release 2.0's GDS finds
  shapes changed on Metal1 to Metal5 and Via1 to Via4 only, 1,101 only in
  release 2.0 and 1,322 only in release 2.1 with the fill of the changed
  masks ([table](runs/metal-masks.rst)). Metal5 and Via4 lose 18 and 11
  shapes and gain none, because two nets that lose flag gates ran partly
  on Metal5 and are routed again whole below it. A stage that cut only the
  stubs of such nets would keep those two masks. It was not written.
- The picture below draws the changed shapes on the die
  (`make metal-picture`, from the release run's GDS files).

![Shapes changed by release 2.1](runs/phenakite_metal_change.png)

## Release 2.0: new base with spare cells

- RTL, model and testbench (commit 75cff33): release 1.2's
  lost-alignment flags as release 1.2 signed them off, and the revision ID
  in status page 0, slots 80 to 95 (interface specification, Sections 9
  and 13): base 0x20 in the RTL, metal 0x00 from eight `revision_bit`
  pairs of tie cells. The testbench checks the ID after each reset.
- Spare cells (`flow/spares.tcl`, `flow/spare_sites.csv`): one cluster at
  each of 75 grid sites and 37 unit sites, placed after global placement,
  every input tied low, the flops in their group's tree and chain, and
  held against repair and tie sharing. `make check-spares` checks them and
  writes `doc/spare_map.csv`, the input of the next metal-only release.
- Placement: routability-driven global placement, since the new netlist
  overflowed global routing by 89 to 98 tracks where the column channels
  meet the central channel without it, and those two places held at 30%
  density, since the tree stage's trial route still overflowed there by
  4 to 5 tracks.
- Clock tree: buffers of the tree that clock registers only go to the
  centre of their registers where the tree builder left them more than
  60 um away, and the repair that followed global routing is made at the
  end of the tree stage on a trial route, since global routing's own
  repair stopped release 2.0's first release run with DRT-9419
  (`runs/cts-26.rst`).
- Routing on the platform's tracks in place of the cells' grid
  (`runs/cts-26.rst`, Section 6).
- Routed repair in up to four rounds of repair and routing again. Before
  the repair, the balance buffers above clock pins more than 3.40 ns from
  the clock pad come out (77 in route-19), a clock net over the fanout
  limit clones its tree buffer, the driver of a long routed net over its
  slew limit gets a buffer beside it, and the macro pins over their limit
  get theirs, all on the extraction's parasitics
  (`runs/release-2.0.rst`, Section 5).

## Release 1.2: lost-alignment flags as an ECO

Release 1.2 adds a sticky lost-alignment flag per lane to status page 0
(slots 56 to 79; interface specification, Sections 9 and 13.5), so that
board bring-up can tell a lane that lost its frame timing from one that
only saw header errors. The change was made as a block owner changes a
signed-off layout: as an engineering change on release 1.1's routed
database, with the layout changed only where the function needs it
(specification, Section 15).

- At commit aed3d03 release 1.1's RTL, model, testbench and flow scripts
  stay as they are, and `make` builds release 1.1's database first. The
  targets and files named below are those of that commit.
- The RTL, model and testbench changes are the patches in `eco/`, which
  `make eco-source` applies to a copy in `build/eco/src`. The status unit
  adds 24 flag registers and takes the aligned flags of the cycle before
  from the output timer, which already registers them.
- `make eco` synthesizes the patched RTL with release 1.1's script, finds
  the changed registers and the cones to copy (`scripts/eco_diff.py`),
  and runs the ECO stage (`flow/eco_function.tcl`) on release 1.1's
  final database: new cells placed with every start cell locked, the flags
  clocked from three new leaf buffers of group 0 and stitched into chain 1,
  repair on the patch alone, and routing of the 635 nets whose pins
  changed. The final report, GDS and seal ring follow as for release 1.1.
- `signoff/phenakite_eco.toml` signs the ECO off with the same locked
  limits (shared with release 1.1's configuration through
  `signoff/phenakite.common.toml`), a `[frozen]` table whose start is
  release 1.1's final database, and goals on the cells added and the nets
  routed again.

The change was read by a reviewer with only the requirements and the plan
of the change (design review, rows E1 to E13), and its ECO was tried three
times before the release (`runs/release-1.2.rst`): reusing old nets by
their value under random patterns broke the equivalence, a resize left
nets without wires, and the stage's extraction dropped the router's
patches. The worst slacks are release 1.1's within a picosecond. The nets
routed again include about 280 neighbours that the router moved to clear
its violations, so the goal of 800 in the plan was raised to 1,000 from
the trial's count.

## Release 1.1: power

Release 1.0 spends four fifths of its core power in the clock tree, whose
buffers were all `sg13g2_buf_16`, and in the clock pins of flops that hold
for most cycles (`runs/power-01.rst`). The cuts and their estimates are in
the specification, Section 11.2. Release 1.1 holds two of them:

- Tree leaves of `sg13g2_buf_4` in place of `sg13g2_buf_16`, with the
  spine, feeds and upper levels unchanged.
- Tie cells shared within a 40 um half-perimeter, 10,559 down to 2,265
  (cell area, not power: ties draw only leakage).

With them the layout also gained a leaf balance that sees registers hung
beside leaf buffers, and a second round of the routed repair's local
buffers after routing again (`runs/release-1.1.rst`).

At the workload the core grid takes 104.25 mW in signoff-12, against
123.97 mW in release 1.0: 15.9% less, short of the aim of 30% (87 mW). The
clock network falls from 49.49 to 30.25 mW; the sequential group stays at
49.89 mW, since every flop's clock pin still toggles on every edge
(`runs/power-03.rst`, by group and unit, before and after).

The register clock gates that would cut the sequential group are not in
release 1.1. With 903 gates in front of 6,599 flops (commit f88ff22), a
trial estimate at global routing put the core at 70.20 mW (43% less), but
three layouts missed the clock limits: route-08 (insertion 3.59 ns, skew
1.02 ns at slow against 3.5 and 0.6 ns), cts-23 (4.35 and 1.20 ns) and
cts-24 (3.66 and 1.10 ns). The gates' leaf nets and the fanout splits above
them crowd the channels where the spine and feeds run, and the tree then
reads up to 0.5 ns apart with the placement's wire estimate and with the
global route's, so its balance does not converge (`runs/route-08.rst`).
Commit 840bab4 took the gates out of the RTL, which is again release
1.0's. The best figure with gates, 70.20 mW, stays a trial estimate; what
limits it is the tree's balance across the macro channels.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs
the reference model's self-test and the sign-off command's lock, design,
bench, mutant and coverage checks and the read enable check with its
failure demonstration on 6 cores, and beside them the physical
flow through placement with its checks, the sign-off command's early
checks on the placed database, and the project's floorplan and scan check
with its failure demonstration, on 8 cores. On a clean checkout of commit
173ab24 with an empty HOME it ended `ci: 8 passed, 0 failed` in 716 s
(12 minutes), beside the release run; on one of commit ced0500, which
carries the Makefile's UTF-8 setting, in 589 s beside the extra-rule run. On a clean checkout of commit bd8b05a, which adds the read enable check
and its failure demonstration, it ended `ci: 10 passed, 0 failed` in 557 s.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Testbench runs on the RTL through the sign-off command |
| `make mutants`, `make coverage` | Mutant and coverage checks of the sign-off command |
| `make model` | Murphi models of the frame hand-off and bank swap (outside CI; installs `rumur`) |
| `make synth`, `make floorplan`, `make place` | Physical flow stages, each run again only when the content of its inputs changes |
| `make cts`, `make grt`, `make route`, `make gds` | Clock tree with its repair on a trial route, global routing, detailed routing with the routed repair, and the final GDS with seal ring and fill |
| `make signoff` | Release 2.1 from a clean checkout: release 2.0's layout from its own commit, its sign-off, checks and hand-off there, and beside them the metal-only change with its sign-off (recorded in `runs/signoff.csv`), the project's checks and their failure demonstrations, the mask comparison, and the hand-off: views, spare map (`doc/spare_map.csv`) and mode reports; 2 hours 28 minutes at eight cores, of which 1 hour 40 minutes is release 2.0's layout (`runs/release-2.1.rst`) |
| `make base`, `make base-signoff` | Release 2.0 built in an archive of its commit under `build/release-2.0`, checked against route-19's database checksums, and its own `make signoff` there |
| `make metal`, `make metal-xor` | The metal-only change on release 2.0's final database (flow variant `metal`), and the layer-by-layer comparison of its GDS with release 2.0's (`make metal-xor-fault` shows it failing) |
| `make metal-picture` | The picture of the shapes that the change adds and removes, `runs/phenakite_metal_change.png` |
| `make synth`, `make place` and the other stage targets of the checkout | The checkout's own flow on the 2.1 RTL, which lays out a new base; CI runs it through placement |
| `make views` | Hand-off views of the final database in `build/views`, each read back by a tool (`make views-fault` shows the check failing) |
| `make mode-reports` | Hold and IR reports of func and shift and the worst paths of each mode, written into `runs/` from a sign-off run |
| `make early` | Early sign-off of the constraints on the placed database |
| `make checks`, `make check-faults` | The project's own checks and their failure demonstrations |
| `make check-read-enable` | The connection memories' read enables against their slot cycles over the bench runs, on the RTL, outside the sign-off bench (`make check-fault-read-enable` shows it failing on mutant 18's change) |
| `make check-spares`, `make spare-map` | The spare check on the final database, and the spare map that it writes |
| `make pinout` | Regenerates `doc/pinout.rst` from the floorplan and the scan chains of the build |
| `make power-record` | The power record of a sign-off run, by group and unit |
| `make extra-rules` | The kit's extra-rule decks alone on the final GDS, on one thread |

Build results go to `build/`, which may be a link to a cache folder.
The sign-off configuration judges the flow variant `base` unless another
is named (`signoff run signoff/phenakite.toml -D variant=NAME`). It
leaves out the kit's extra-rule decks, as a release of more than 10,000
cells does: their flat front-end deck had not finished after 100 minutes
on this die in signoff-02. Of the others, the four latch-up decks found
nothing, and the fifth found the unslotted supply straps (Slt.c), which
commit a72ab40 draws as fingers. `make extra-rules` runs the extra rules
alone, on one thread and with twelve times the patience, into
`build/signoff_extra`. On the final GDS of release 1.0 (route-07) with
sign-off 1.6d the command's drc check passed with the extra rules in
12,212 s (3 hours 24 minutes): 863 KLayout rules against 591 without
them, and no marker outside the kit's cells. The extra-rule deck
(`sg13g2_maximal.drc`) alone took 9,888 s and its log reads
`Number of DRC errors for maximum rule set: 0`, Slt.c on every top metal
included. The command notes, and does not count, 914 markers inside the
kit's black-boxed cells where a bond pad meets its I/O cell (Pad.fR on
Metal2 to TopMetal2). The run was not repeated on the GDS of release 1.1
or 1.2. On release 2.0's route-17 GDS (the layout before route-19, with
the same cells, spares and power grid, and the routed repair's cells and
wires of route-17) the same command ran 863 rules in 8,469 s: the
extra-rule deck's log reads `Number of DRC errors for maximum rule set:
0` after 6,663 s, and the only marker was route-17's M2.b marker from the
main deck, which route-19 does not have. On route-19's GDS, the release GDS, `make extra-rules` at
commit d623b44 passed the drc check (3 of 3 items) in 8,355 s: the
extra-rule deck's log reads `Number of DRC errors for maximum rule set: 0`
after 6,629 s, with the same 914 markers inside the pad cells noted and not
counted. On release 2.1's GDS from its release run, `make extra-rules
EXTRA_CONFIG=phenakite_metal` passed the drc check (3 of 3 items, 863
rules) in 7,849 s: the extra-rule deck's log reads `Number of DRC errors
for maximum rule set: 0` after 6,052 s, with the same 914 markers noted
and not counted (`runs/release-2.1.rst`, Section 6).

The project needs the installed tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`. The Murphi models need Debian's `rumur`.

## Earlier releases

Each earlier release is built from its own commit with `make signoff` in
a clean checkout, at eight cores. Release 2.0 is also built by this
checkout's `make base` and `make base-signoff`, from an archive of its
commit.

| Release | Commit | What `make signoff` builds |
|---|---|---|
| 2.0 | ae115cb | Release 2.0's layout (its design is that of commit 36bba27, with the GDS stage's UTF-8 fix of d623b44), its sign-off, checks and hand-off; about 2 hours 30 minutes (`runs/release-2.0.rst`) |
| 1.2 | aed3d03 | Release 1.1's layout, then the ECO of the lost-alignment flags on it (flow variant `eco`), both sign-off runs and the checks of both; about 2.5 hours (`runs/release-1.2.rst`) |
| 1.1 | a351b7a | Release 1.1's layout, its sign-off and checks; about 2 hours 11 minutes (`runs/release-1.1.rst`) |
| 1.0 | 870b01f | Release 1.0's layout and sign-off, built from a checkout of commit 81d0160, whose later commits change only records (`runs/release-1.0.rst`) |

Release 1.2's patches to the RTL, model and testbench, its ECO stage and
its configuration `signoff/phenakite_eco.toml` are in the tree of commit
aed3d03 (`eco/`, `flow/eco_function.tcl`, `flow/eco.mk`); release 2.0
carries its function in the RTL instead. The functional ECO stage of
release 1.2 is still in this tree (`make eco`) but has no patches to apply.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, budgets, and the spare cells and revision ID (Section 16)
- `doc/interface.rst`: ports, line format, packets, registers and status pages
- `doc/pinout.rst`: pad ring and scan chain map (generated)
- `doc/spare_map.csv`: every spare cell and revision tie of release 2.1's layout, with its use (free or used by the metal-only change), place, nets, and for a flop its group, clock net and chain (generated by `make spare-map`); the input of the next metal-only change
- `doc/integration.rst`: integration notes on the pads, clocks, reset, test modes, power, hand-off views, revision ID and spare cells, and on `COUNT_CLEAR` bit 2 and telling release 2.1 from 2.0 by the metal revision
- `doc/test_plan.rst`: the test plan, with the cases, the mutants and what no test settles
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/model_checking.rst`: the Murphi models and their results
- `runs/metal-masks.rst`: the masks that release 2.1 changes, with the count of differing shapes on each GDS layer (generated by `make metal-xor`)
- `runs/`: the table of flow runs and a record of each run that decided something

## RTL freeze

The RTL was frozen at commit c82a08f. It has changed six times since,
each time for a named report. Commit 167a286, for the equiv miss of
signoff-02, clocks each macro from its column's shift group, as the layout
gives it. Commit 8d71e40, for the six worst setup paths of signoff-05,
gives each lane its own copy of the frame start register, in place of one
copy for eight lanes. Commit f88ff22, for the power record of release 1.0
(`runs/power-01.rst`), added the register clock gates, and commit 840bab4,
for the clock limits that their layouts missed (`runs/route-08.rst`), took
them out again. Commit 75cff33, for release 2.0 (specification,
Section 16), takes release 1.2's lost-alignment flags into the RTL as
release 1.2 signed them off, and adds the revision ID. Commit dcee0ff,
for release 2.1 (specification, Section 17), adds the clear of the
lost-alignment flags by bit 2 of `COUNT_CLEAR` and sets the metal
revision to 0x01; release 2.1's layout makes it from release 2.0's spare
cells, and release 2.0 is built from its own commit. A later change to
`rtl/` needs a reason from a report, a review finding or a failing test,
named in its commit.

## Status

Release 2.1's figures come from its release run at commit 0ab2d89
(route-21, signoff-24, metal-09 and signoff-25, `runs/release-2.1.rst`),
release 2.0's from commit 36bba27 (route-19, signoff-20) and release
1.2's from commit aed3d03 (eco-04, signoff-17). The commits after 0ab2d89
change records and documents and add the read enable check of mutant 18
(`make check-read-enable`), not the design, the flow or the layout.

Release 2.1 is signed off as far as release 2.0 was. signoff-25 ended
`SIGNOFF OPEN phenakite_metal (not signed off): 29 passed; open: routing`,
with the locked limits compared and passed, and its `[frozen]` check,
started from release 2.0's final database, kept ports, pins, pin order,
outline, placement, clock tree and base layers, and held Cont and the top
layers shape for shape. The layer-by-layer comparison with release 2.0's
GDS found changes on the nine planned masks alone. The project's checks
and their failure demonstrations pass. Release 2.0's own configuration
still signs release 2.0 as before: signoff-24, in the archive of its
commit, ended `SIGNOFF OPEN phenakite (not signed off): 27 passed; open:
routing`, with the lock not applicable there, as in release 2.0's own
release run.

Open:

- `routing:top_layer` (`signoff/pending`, rows `phenakite` and
  `phenakite_metal`) stays open with a reason that starts with `tool:`.
  The sign-off command counts the 54 signal ports, which sit on the bond
  pads' TopMetal2 as every padded chip of this kit has them, against the
  Metal5 bound. It was tried again in signoff-24 and signoff-25 and still
  counts them. The project's `make check-top-layer`
  (`scripts/check_top_layer.py`) stands in: it fails on any signal or
  clock wire or via above Metal5 outside the pad cells, found none on
  metal-09's database (53,561 nets), and is seen to fail on a damaged copy
  in `make check-faults`.
- Power aim: 126.13 mW at the workload in release 2.1, 109.71 mW of it on
  the core grid, against a core aim of 87 mW, as in release 2.0 (126.12
  mW); release 1.2's core took 104.47 mW. The power aim is not part of the
  metal-only release. The register clock gates that a trial put at 70.20
  mW missed the clock limits in three layouts of release 1.1 and are not
  in the design.

Closed in release 2.1 (signoff-25 and the project's checks on metal-09):
the bit-2 clear and the metal revision 0x01 in every gate-level run on the
final netlist; setup and hold in every mode and corner and the port
budgets; clock skew, insertion and port skew; the spares used as planned
and the unused ones as before, with revision bit 0's `u_high` driving its
`value` and `u_low` open; equivalence with release 2.1's RTL synthesized
by release 2.0's script and the RTL check; DRC, LVS, antenna, density,
electrical and the router's checks; IR drop in both cases; the bench, the
mutant bars and coverage; chain balance and the shift simulation; the
four-state simulation; utilization and hold share; the views, read back;
the masks, by the layer-by-layer comparison; the kit's extra-rule decks
on the change's GDS (see Building and testing). Release 2.0 (commit ae115cb)
and release 1.2 (commit aed3d03) stand as released.

Known weaknesses, written down and not fixed here:
- Mutant 18 (a connection memory's read enable held high) survives the
  sign-off command's mutant check in every release. It shows at the ports
  only in capture mode, through an output that the specification leaves
  undefined. The command's bench may not reach inside the design, so the
  assertion that sees it, each connection memory read only in its slot
  cycles, is the project's `make check-read-enable`, which passes on the
  RTL and fails with group 3's read enable tied high
  (`make check-fault-read-enable`, in CI), outside the command's count
  (`doc/test_plan.rst`, Section 7.3).
- Mutant 95 is argued equivalent in the test plan, but the sign-off
  command's proof of it timed out.
- Release 2.1 changes nine masks where seven could do. The change's route
  stage routes every changed net whole, so two nets that lose flag gates
  leave their Metal5 runs and Via4 cuts. A stage that cut only their stubs
  would hold Metal5 and Via4, and one that kept the held parts of the two
  data bits could hold Metal4 and Via3 too (specification, Section 17.6).
- The change's `[frozen]` table lists in `layers` the layers that must
  stay as they were (Cont and the top layers), not the changed masks,
  because the command holds shape for shape what `layers` names. The
  changed masks are judged by `nets_rerouted` and the mask comparison
  (design review, row W2).
- The command counts a cell as added or removed when its first pin is
  connected or its last disconnected, so revision bit 0's flip reads as
  one cell added and one removed; the goals allow one of each, and
  `base_layers` kept shows that no cell moved, came or went.
- The testbench places a loss of alignment at cycle E + 3 or E + 4 of a
  lane by its own reading of when a lane takes its sequence bit, which the
  interface specification leaves open (test plan, Section 8).
- Reading the RTL for the interface specification raised two points that
  no test settles. A counter clear in the same cycle as a counted event
  keeps the event in the packet counters and loses it in the lane
  counters, as the interface specification now states (section 13.4).
  A STATUS reply can go out one configuration frame late, or not at all,
  if lane 0 drifts past its hand-off margin while another lane is the
  reference, because the status queue is then popped before the push;
  the specification assumes lane 0 within its margin.
- The routed repair routes every signal net again in each round, because
  the router cannot read back its own pin-access jogs at the macro pins
  (DRT-1010); two rounds took 41 minutes at eight cores in route-19.
- The routed repair judges a net that it changes by wire load models,
  which give it no wire (EST-0027). Placement estimates under the
  extraction would cure that, but any netlist edit made through the
  database then stops the next repair with EST-0104 (a trial on
  route-17's database). The local buffers therefore go in first, on the
  extraction's figures, and a net that routes round a macro stack after
  the last round is caught only by sign-off.
- The tree stage balances its taps with up to eight buffers ahead of some
  of group 1's leaves; the routed repair takes 77 of them out again to
  meet the insertion limit. Why the taps need so much balance (group 1's
  south tap of 1,946 registers behind three feed buffers is the latest)
  was not traced further.
- The stage keys hash whole files, comments included, so a change to a
  comment in a stage's script makes that stage run again. For that reason
  a wrong count in a comment of `flow/clock_repair.tcl` (about 40 buffers
  moved; the stage moved 1,222) is left in place and corrected in
  `runs/release-2.0.rst`.

The runs and their records are in `runs/index.rst`.
