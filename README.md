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

Release 2.0 is a new base: release 1.2's lost-alignment flags move into the
RTL, 112 clusters of spare cells (1,790 gates, 298 scan flops) are placed for
later fixes in metal alone, and status page 0 carries a revision ID whose
metal part such a fix steps (specification, Section 16). Release 2.0 is
signed off as far as release 1.2 was: its sign-off ends `SIGNOFF OPEN` with
only the command's count of the bond-pad ports open (a `tool:` row), and
the project's checks pass (Status, below).

![Routed layout](runs/phenakite_routed.png)

The picture is the routed layout of release 2.0 (run route-19), drawn from
its final GDS with seal ring and fill. The receive band lies along the
south pads, the transmit band along the north pads, and the twelve macros
stand in three columns between them.

## Targets and results

Release 2.0's layout is built by commit 36bba27. Its figures below are
those of route-19, built by `make signoff NUM_CORES=8 JOBS=8` at that
commit in the development build folder, from route-17's detailed route;
its sign-off run is signoff-20. The release run, route-20, is the same
command in a clean clone of 36bba27 with an empty build folder and an empty
HOME; its final database is identical to route-19's, and after its GDS
stage stopped on the locale (fixed in commit d623b44, to which the clone
was brought) its sign-off signoff-21 gave the same figures
(`runs/release-2.0.rst`, Section 1). The layout before it, route-17
at commit c406003 (signoff-19), missed setup, one DRC marker, four slew
pins and the clock insertion; it and route-16 are in
`runs/release-2.0.rst`, with every figure and its source. Release 1.2's
figures come from commit aed3d03 (eco-04 and signoff-17,
`runs/release-1.2.rst`). The targets are the specification's.
`runs/signoff.csv` records signoff-20's figures as `phenakite` and
signoff-17's as `phenakite_eco`.

| Target | Limit | Release 2.0 (route-19, signoff-20) | Release 2.0 (route-17) | Release 1.2 |
|---|---|---|---|---|
| Throughput, each way | 800 Mb/s | 800 Mb/s in, 800 Mb/s out | the same | the same |
| Testbench, mutants | 26 of 30, 14 of 20 | 16 bench items pass; 29 of 30 and 19 of 20 caught | the same | 29 of 30, 19 of 20 |
| Gate-level runs | all runs on both netlists | 24 of 24 pass | 24 of 24 | 24 of 24 |
| Coverage, lines and branches | 90% | 99.2% of lines, 99.0% of branches | the same | the same |
| Core clock, func and bist | 7.5 ns | +0.209 ns setup at slow | -0.828 ns, 1 endpoint | +0.778 ns |
| Test clock, capture and shift | 20 ns | +1.222 ns (capture), +2.014 ns (shift) at slow | +1.235, +2.011 ns | +0.961, +1.705 ns |
| Hold, all modes and corners | 0 ns | +0.043 ns at worst (fast corner); [func](runs/hold-func.rst), [shift](runs/hold-shift.rst) | +0.055 ns | +0.074 ns |
| Setup / hold uncertainty | 225 (core), 400 (test) / 50 ps | in the constraints | the same | the same |
| Skew within a domain and across shift groups | 0.6 ns | 0.44 ns slow, 0.23 ns fast (registers, `make check-clock-skew`) | 0.55, 0.25 ns | 0.27, 0.15 ns |
| Clock insertion from pad | 3.5 ns | 3.37 ns (core), 3.42 ns (test) at slow | 3.63, 3.68 ns: missed | 3.24, 3.29 ns |
| Clock port skew (sign-off) | 0.5 ns | 0.208 ns (clocks 20 of 20) | met | met |
| Hold buffers | under 8% of cell area | 2.65% (1,620 cells) of the cell area without spares | 2.67% | 2.32% |
| Die area | at most 7,290,000 um2 | 7,288,252 um2 (4,025.28 x 1,810.62 um) | the same | the same |
| Starting utilization | 52% | 51.68% at global placement after tie sharing, with spares (specification, Section 16.7); 52.15% by the floorplan's count | the same | 52.10% at floorplan |
| Cells | 64,000 | 51,761 after synthesis, 55,015 placed with spares | 51,761, 55,074 | 51,384, 50,666 |
| Scan chains | 6, lengths within 5% | 6 x 1,563 flops in 3 groups (0.00%), shift simulation passes | the same | 1,509 to 1,533 (1.59%) |
| Static IR drop, shift | 2% per rail | VDD 0.18%, VSS 0.18%; [report](runs/ir-shift.rst) | 0.18%, 0.18% | 0.16%, 0.15% |
| Static IR drop, functional | 1.6% at the workload's power | VDD 0.532%, VSS 0.635% at 1.25 times the workload; [report](runs/ir-func.rst) | 0.535%, 0.637% | 0.51% |
| Power at the workload | core at most 87 mW, aim | 126.12 mW, core 109.71 mW; aim missed; [record](runs/power-06.rst) | 126.37 mW | 120.88, 104.47 mW |
| DRC, LVS, density, antenna | no marker | none; LVS 25 of 25; no antenna net; no router violation | 1 marker (M2.b) | none |
| Electrical | the kit's limits | none over (37 of 37 items) | 3 slew pins at slow, 1 at typical and fast | none |
| Signal routing layers | Metal5 at most | no core wire or via above Metal5 (`make check-top-layer`); the command's count of the 54 ports on the bond pads stays open | the same | the same |
| Spare cells and revision ID | specification, Section 16 | 1,790 gates, 298 flops and 634 ties at 112 of 112 sites, 16 revision ties, every connection as planned (`make check-spares`, [map](doc/spare_map.csv)); 42,379 um2, 1.15 points of utilization, 1.72 mW | the same | -- |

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
bench, mutant and coverage checks on 6 cores, and beside them the physical
flow through placement with its checks, the sign-off command's early
checks on the placed database, and the project's floorplan and scan check
with its failure demonstration, on 8 cores. On a clean checkout of commit
173ab24 with an empty HOME it ended `ci: 8 passed, 0 failed` in 716 s
(12 minutes), beside the release run; on one of commit ced0500, which
carries the Makefile's UTF-8 setting, in 589 s beside the extra-rule run.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Testbench runs on the RTL through the sign-off command |
| `make mutants`, `make coverage` | Mutant and coverage checks of the sign-off command |
| `make model` | Murphi models of the frame hand-off and bank swap (outside CI; installs `rumur`) |
| `make synth`, `make floorplan`, `make place` | Physical flow stages, each run again only when the content of its inputs changes |
| `make cts`, `make grt`, `make route`, `make gds` | Clock tree with its repair on a trial route, global routing, detailed routing with the routed repair, and the final GDS with seal ring and fill |
| `make signoff` | The layout from the checkout, the sign-off run (recorded in `runs/signoff.csv`), the project's checks and their failure demonstrations, and the hand-off: views, pinout and chain map, spare map (`doc/spare_map.csv`) and mode reports; about 2 hours 20 minutes for the layout and 30 for sign-off and checks at eight cores (route-16) |
| `make views` | Hand-off views of the final database in `build/views`, each read back by a tool (`make views-fault` shows the check failing) |
| `make mode-reports` | Hold and IR reports of func and shift and the worst paths of each mode, written into `runs/` from a sign-off run |
| `make early` | Early sign-off of the constraints on the placed database |
| `make checks`, `make check-faults` | The project's own checks and their failure demonstrations |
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
counted.

The project needs the installed tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`. The Murphi models need Debian's `rumur`.

## Earlier releases

Each earlier release is built from its own commit with `make signoff` in
a clean checkout, at eight cores:

| Release | Commit | What `make signoff` builds |
|---|---|---|
| 1.2 | aed3d03 | Release 1.1's layout, then the ECO of the lost-alignment flags on it (flow variant `eco`), both sign-off runs and the checks of both; about 2.5 hours (`runs/release-1.2.rst`) |
| 1.1 | a351b7a | Release 1.1's layout, its sign-off and checks; about 2 hours 11 minutes (`runs/release-1.1.rst`) |
| 1.0 | 870b01f | Release 1.0's layout and sign-off, built from a checkout of commit 81d0160, whose later commits change only records (`runs/release-1.0.rst`) |

Release 1.2's patches to the RTL, model and testbench, its ECO stage and
its configuration `signoff/phenakite_eco.toml` are in the tree of commit
aed3d03 (`eco/`, `flow/eco_function.tcl`, `flow/eco.mk`); release 2.0
carries its function in the RTL instead.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, budgets, and the spare cells and revision ID (Section 16)
- `doc/interface.rst`: ports, line format, packets, registers and status pages
- `doc/pinout.rst`: pad ring and scan chain map (generated)
- `doc/spare_map.csv`: every spare cell and revision tie of the final layout, with its place, nets, and for a flop its group, clock net and chain (generated by `make spare-map`)
- `doc/integration.rst`: integration notes on the pads, clocks, reset, test modes, power, hand-off views, revision ID and spare cells
- `doc/test_plan.rst`: the test plan, with the cases, the mutants and what no test settles
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/model_checking.rst`: the Murphi models and their results
- `runs/`: the table of flow runs and a record of each run that decided something

## RTL freeze

The RTL was frozen at commit c82a08f. It has changed five times since,
each time for a named report. Commit 167a286, for the equiv miss of
signoff-02, clocks each macro from its column's shift group, as the layout
gives it. Commit 8d71e40, for the six worst setup paths of signoff-05,
gives each lane its own copy of the frame start register, in place of one
copy for eight lanes. Commit f88ff22, for the power record of release 1.0
(`runs/power-01.rst`), added the register clock gates, and commit 840bab4,
for the clock limits that their layouts missed (`runs/route-08.rst`), took
them out again. Commit 75cff33, for release 2.0 (specification,
Section 16), takes release 1.2's lost-alignment flags into the RTL as
release 1.2 signed them off, and adds the revision ID. A later change to
`rtl/` needs a reason from a report, a review finding or a failing test,
named in its commit.

## Status

Figures in this file come from commit 36bba27 (route-19, signoff-20) for
release 2.0, with route-17 (commit c406003, signoff-19) beside them, and
from commit aed3d03 (eco-04, signoff-17) for release 1.2. The commits after
36bba27 change records, documents, the clock check's failure
demonstration (commit 173ab24) and the GDS stage's reading of the kit's
seal ring script (commit d623b44, which leaves the GDS as it was), not the
design or the layout.

Release 2.0 is signed off as far as release 1.2 was. signoff-20 ended
`SIGNOFF OPEN phenakite (not signed off): 28 passed; open: routing`, and
the project's checks and their failure demonstrations pass. The release
run route-20, a clean checkout built from an empty build folder, gave the
same final database, and its sign-off signoff-21 the same verdict and
figures.

Open:

- `routing:top_layer` (`signoff/pending`) stays open with a reason that
  starts with `tool:`. The sign-off command counts the 54 signal ports,
  which sit on the bond pads' TopMetal2 as every padded chip of this kit
  has them, against the Metal5 bound. It was tried again in signoff-20
  and still counts them. The project's `make check-top-layer`
  (`scripts/check_top_layer.py`) stands in: it fails on any signal or
  clock wire or via above Metal5 outside the pad cells, found none on
  route-19, and is seen to fail on a damaged copy in `make check-faults`.
- Power aim: 126.12 mW at the workload in release 2.0 (route-19), 109.71 mW
  of it on the core grid, against a core aim of 87 mW; release 1.2's core
  took 104.47 mW. The register clock gates that a trial put at 70.20 mW
  missed the clock limits in three layouts of release 1.1 and are not in
  the design.

Closed in release 2.0 (route-19, signoff-20 and the project's checks):
setup and hold in every mode and corner and the port budgets; clock skew,
insertion and port skew; the spare cells and revision ties, every
connection as planned; equivalence with the RTL's netlist and the RTL
check; DRC, LVS, antenna, density, electrical and the router's checks; IR
drop in both cases; every gate-level run, the bench, the mutant bars and
coverage; chain balance and the shift simulation; utilization and hold
share; the views, read back; the kit's extra-rule decks on the release
GDS (see Building and testing). Release 1.2 (commit aed3d03)
stands as released: `SIGNOFF OPEN` with only the tool row open.

Known weaknesses, written down and not fixed here:
- Mutant 18 (a connection memory's read enable held high) survives in
  every release. It shows at the ports only in capture mode, through an
  output that the specification leaves undefined (`doc/test_plan.rst`).
- Mutant 95 is argued equivalent in the test plan, but the sign-off
  command's proof of it timed out.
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
