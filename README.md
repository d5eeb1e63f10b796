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
taken to tapeout with staggered-shift scan in six chains. Release 1.2 adds a
sticky lost-alignment flag per lane to status page 0, brought in as an
engineering change (ECO) on release 1.1's routed layout.

![Routed layout](runs/phenakite_routed.png)

The picture is the routed layout of release 1.2 (run eco-04), drawn from
its final GDS with seal ring and fill. The receive band lies along the
south pads, the transmit band along the north pads, and the twelve macros
stand in three columns between them. It differs from release 1.1's only
in a few hundred cells beside the status frame register.

## Targets and results

Release 1.2 is the design and flow of commit aed3d03: release 1.1's RTL,
model, testbench and flow, with the lost-alignment flags as patches in
`eco/` and an ECO stage on release 1.1's final database (Release 1.2,
below). `make signoff` ran once in a clean checkout of aed3d03 at eight
cores, and reported every layout stage unchanged. In that checkout
release 1.1's layout had been built by `make` from commit 40e4d31 (run
route-12, equal byte for byte to route-11), and the ECO (eco-04) by a
first `make signoff` started at commit 6095fa2. It took 21 minutes from
release 1.1's final database to the ECO's GDS. Before its sign-off runs
the checkout was brought forward to commit 4963e52, which changed only
the ECO configuration's goal on the nets routed again and documents, and
the run ended with an error in the project's clock check, which could
not find the modes after they moved into `signoff/phenakite.common.toml`.
Commit aed3d03 fixed only that check, and the commits after it change
only documents and records. The
two sign-off runs of aed3d03 ended
`SIGNOFF OPEN phenakite (not signed off): 28 passed; open: routing`
(signoff-16, release 1.1 again) and
`SIGNOFF OPEN phenakite_eco (not signed off): 29 passed; open: routing`
(signoff-17, the ECO). The one open item in both is the command's count of
the ports on the bond pads, a fault of the command (below), so release 1.2
is signed off as far as release 1.1 was, and not by the command. Every
figure below comes from that run: signoff-17 (whose figures
`runs/signoff.csv` records beside signoff-16's) and the project's checks
on the ECO's database. The record is `runs/release-1.2.rst`, with every
figure beside release 1.1's. The targets are the specification's.

Release 1.1 is the design and flow of commit a351b7a (`runs/release-1.1.rst`),
and `make signoff` still builds it first, as route-12 and signoff-16
show. Release 1.0 is the design and flow of commit 870b01f, built from a
checkout of commit 81d0160 with `make signoff` (`runs/release-1.0.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, each way | 800 Mb/s | 800 Mb/s in, 800 Mb/s out | testbench `test=workload`, signoff-17 |
| Testbench, mutants | 26 of 30, 14 of 20 | 12 runs pass on the patched RTL; 29 of 30 and 19 of 20 caught | signoff-17 |
| Gate-level runs | all runs on both netlists | 24 of 24 pass, BIST and the staggered shift among them | signoff-17 |
| Coverage, lines and branches | 90% | 99.2% of lines, 99.0% of branches | signoff-17 |
| Core clock, func and bist | 7.5 ns | +0.778 ns setup at slow (func), +0.778 ns (bist) | signoff-17 |
| Test clock, capture and shift | 20 ns | +0.961 ns (capture), +1.705 ns (shift) setup at slow | signoff-17 |
| Hold, all modes and corners | 0 ns | +0.074 ns at worst (fast corner); [func](runs/hold-func.rst), [shift](runs/hold-shift.rst) | signoff-17, `make mode-reports` |
| Setup / hold uncertainty | 225 (core), 400 (test) / 50 ps | in the constraints | `constraints/` |
| Skew within a domain and across shift groups | 0.6 ns | 0.27 ns slow, 0.15 ns fast | eco-04, `make eco-checks` |
| Clock insertion from pad | 3.5 ns | 3.24 ns (core), 3.29 ns (test) slow | eco-04, `make eco-checks` |
| Hold buffers | under 8% of cell area | 2.32% (1,383 cells) | eco-04, `make eco-checks` |
| Die area | at most 7,290,000 um2 | 7,288,252 um2 (4,025.28 x 1,810.62 um) | signoff-17 |
| Starting utilization | 52% | 52.10% at floorplan (release 1.1's floorplan, which the ECO keeps); cell area 974,630 um2 after the ECO | eco-04, `make eco-checks` |
| Cells | 64,000 | 51,384 after synthesis, 50,666 placed | signoff-17 |
| Scan chains | 6, lengths within 5% | 1,509, 1,533, 1,509, 1,510, 1,509 and 1,510 flops in 3 groups (1.59%), shift simulation passes | eco-04, `make eco-checks` |
| Static IR drop, shift | 2% per rail | VDD 0.16%, VSS 0.15%; [report](runs/ir-shift.rst) | eco-04, `make eco-checks` |
| Static IR drop, functional | 1.6% at the workload's power | 0.51% (6.13 mV) at 120.9 mW; [report](runs/ir-func.rst) | signoff-17 |
| Power at the workload | core at most 87 mW (30% below release 1.0), aim | 120.88 mW, 104.47 mW of it on the core grid, against release 1.1's 120.67 mW; aim missed; [record](runs/power-04.rst) | signoff-17 |
| DRC, LVS, density, antenna | no marker | none from the kit's main and density decks; LVS 25 of 25 items; no antenna net; no router violation | signoff-17 |
| Electrical | the kit's limits | every slew, capacitance and fanout within its limit | signoff-17 |
| Signal routing layers | Metal5 at most | no core wire or via above Metal5 (`make check-top-layer`); the command's count of the 54 ports on the bond pads stays open | eco-04, signoff-17 |
| ECO: cells added, removed, resized, moved | 450, --, --, -- (goals of the ECO) | 386, 135, 0, 0 | signoff-17 |
| ECO: nets routed again | 1,000 (goal of the ECO) | 917 | signoff-17 |

## Release 1.2: lost-alignment flags as an ECO

Release 1.2 adds a sticky lost-alignment flag per lane to status page 0
(slots 56 to 79; interface specification, Sections 9 and 13.5), so that
board bring-up can tell a lane that lost its frame timing from one that
only saw header errors. The change was made as a block owner changes a
signed-off layout: as an engineering change on release 1.1's routed
database, with the layout changed only where the function needs it
(specification, Section 15).

- Release 1.1's RTL, model, testbench and flow scripts stay as they are,
  and `make` still builds release 1.1's database first.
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

The test command is `make test`, which CI runs through `.ci/run`. It runs the
reference model's self-test, the sign-off command's lock, design, bench,
mutant and coverage checks, the physical flow through placement with its
checks, the sign-off command's early checks on the placed database, and
the project's floorplan and scan check with its failure demonstration, and
runs the model's self-test and the sign-off command's lock, design, bench,
mutant and coverage checks once more on release 1.2's patched copy of the
sources (`signoff/phenakite_eco.toml`). On a clean checkout of commit
aed3d03 with an empty HOME it took 682 s while a sign-off run shared the
machine, and on one of commit 702dbcb (release 1.2's records) 630 s
(11 minutes) alone; both ended `ci: 12 passed, 0 failed`. The commits after
702dbcb change only this file and records.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Testbench runs on the RTL through the sign-off command |
| `make mutants`, `make coverage` | Mutant and coverage checks of the sign-off command |
| `make model` | Murphi models of the frame hand-off and bank swap (outside CI; installs `rumur`) |
| `make synth`, `make floorplan`, `make place` | Physical flow stages, each rerun only when its inputs change |
| `make cts`, `make grt`, `make route`, `make gds` | Clock tree, global and detailed routing, and the final GDS with seal ring and fill |
| `make signoff` | Builds release 1.1's GDS and the ECO of release 1.2 on it, then runs both sign-off configurations (recorded in `runs/signoff.csv`), the project's checks and their failure demonstrations on both databases, and writes release 1.2's hand-off: the views, the pinout and chain map (`build/views/pinout.rst`) and the mode reports; about 75 minutes for release 1.1's layout, 21 for the ECO and 50 for sign-off and checks at eight cores, by the stage times of route-12, eco-04 and the release run |
| `make eco-source`, `make eco` | The patched copy of RTL, model, testbench and cases in `build/eco/src`; the ECO of release 1.2 on release 1.1's final database, to its GDS (flow variant `eco`) |
| `make eco-bench`, `make eco-mutants`, `make eco-coverage`, `make eco-model-test` | The function checks of the patched copy, as CI runs them |
| `make eco-checks`, `make eco-pinout` | The project's checks and their failure demonstrations on the ECO's database and the patched RTL; the pinout and chain map of the ECO |
| `make views` | Hand-off views of the final database in `build/views`, each read back by a tool (`make views-fault` shows the check failing); `make views-only FLOW_VARIANT=eco` writes them from the ECO's database without building |
| `make mode-reports` | Hold and IR reports of func and shift and the worst paths of each mode, written into `runs/` from a sign-off run |
| `make early` | Early sign-off of the constraints on the placed database |
| `make checks`, `make check-faults` | The project's own checks and their failure demonstrations |
| `make pinout` | Regenerates `doc/pinout.rst` from the floorplan and the scan chains of the build |

Build results go to `build/`, which may be a link to a cache folder.
The sign-off configuration judges the flow variant `base` unless another
is named (`signoff run signoff/phenakite.toml -D variant=NAME`), and the
ECO's configuration judges the variant `eco`. Both leave
out the kit's extra-rule decks, as a release of more than 10,000 cells
does: their flat front-end deck had not finished after 100 minutes on this
die in signoff-02. Of the others, the four latch-up decks found nothing,
and the fifth found the unslotted supply straps (Slt.c), which commit
a72ab40 draws as fingers. That deck then found none on clips of the pads
of a floorplan. `make extra-rules` runs the extra rules alone, on one
thread and with twelve times the patience, into `build/signoff_extra`. On
the final GDS of release 1.0 (route-07) with sign-off 1.6d, run with the
configuration that `make extra-rules` writes, the command's drc check
passed with the extra rules in 12,212 s (3 hours 24 minutes): 863 KLayout
rules against 591 without them, and no marker outside the kit's cells. The
extra-rule deck (`sg13g2_maximal.drc`) alone took 9,888 s and its log reads
`Number of DRC errors for maximum rule set: 0`, Slt.c on every top metal
included. The command notes, and does not count, 914 markers inside the
kit's black-boxed cells where a bond pad meets its I/O cell (Pad.fR on
Metal2 to TopMetal2). The run was not repeated on the GDS of release 1.1
or 1.2, whose supply straps and pads are those of release 1.0.

The project needs the installed tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`, and `patch` for the ECO's copy of the sources (`.ci/run`
installs it where it is missing). The Murphi models need Debian's `rumur`.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, line format, packets, registers and status pages
- `doc/pinout.rst`: pad ring and scan chain map (generated)
- `doc/integration.rst`: integration notes on the pads, clocks, reset, test modes, power and hand-off views
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/model_checking.rst`: the Murphi models and their results
- `eco/`: release 1.2's changes to RTL, model, testbench and cases, as patches
- `runs/`: the table of flow runs and a record of each run that decided something

## RTL freeze

The RTL was frozen at commit c82a08f. It has changed four times since,
each time for a named report. Commit 167a286, for the equiv miss of
signoff-02, clocks each macro from its column's shift group, as the layout
gives it. Commit 8d71e40, for the six worst setup paths of signoff-05,
gives each lane its own copy of the frame start register, in place of one
copy for eight lanes. Commit f88ff22, for the power record of release 1.0
(`runs/power-01.rst`), added the register clock gates, and commit 840bab4,
for the clock limits that their layouts missed (`runs/route-08.rst`), took
them out again, so the RTL of release 1.1 is that of release 1.0. Release
1.2's change, the lost-alignment flags, is the patch `eco/rtl.patch` and
leaves `rtl/` as release 1.1 has it. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test, named in its
commit.

## Status

Release 2.0 (new base with spare cells and revision ID; specification,
Section 16) is planned, in the RTL, model and testbench, and in the flow,
but is not built. Its release run, `make signoff NUM_CORES=8 JOBS=8` in a
clean clone of commit 3e543f6 with an empty build folder, stopped in global
routing after 2 hours 29 minutes of that stage: the hold repair (2,701
endpoints, worst -0.951 ns at a connection memory's `A_BIST_DIN[2]`,
which did not improve over 1,750 iterations, the SRAM inputs needing about
0.9 ns of delay at their library hold time) ended with
`[ERROR DRT-9419] Inst _45706_ not found in insts_set_` in
`global_route.tcl`. Synthesis to the clock tree passed in that run (tree
stage: setup +0.687 ns, hold -0.908 ns at slow in func, before hold
repair; 1,790 spare gates and 298 spare flops at 112 sites, 634 ties).
No 2.0 layout, sign-off, views or extra-rule result exists, so every
figure below is still release 1.2's. CI (`.ci/run`) on a clean clone of
commit 3e543f6 with an empty HOME ended `ci: 8 passed, 0 failed` in
1,461 s while the release run shared the machine; its targets are now
model-test, bench, mutants, coverage, place, early, check-floorplan and
check-floorplan-fault, and `eco/` and the ECO configuration are retired,
so the CI text under Building and testing is release 1.2's and out of
date. Release 1.2 is built from commit aed3d03 as described above.


Release 1.2 (commit aed3d03, eco-04 and signoff-17) ended `SIGNOFF OPEN`
with only the routing check's top-layer item open, which
`signoff/pending` lists as a fault of the command, as for release 1.1
(signoff-16). It is therefore not signed off by the command. Every other
check passed, every target of release 1.1 is held, and the power aim of
release 1.1 is still not met (below).

Closed in release 1.2, in eco-04 and signoff-17: the ECO's frozen check
(ports, pins, pin order, outline, placement and clock tree of release
1.1's final database) and its goals (386 cells added, 917 nets routed
again); equivalence of the layout with the patched RTL's netlist, and the
RTL check; setup and hold in every mode at every corner; the electrical
limits; router, antenna and LVS checks, and every DRC and density rule of
the main decks; crossings, the power grid and IR drop in both cases; clock
skew of 0.27 ns and insertion of 3.29 ns at most, by the project's clock
check; every gate-level run on both netlists, BIST and the chains among
them; the mutant bars (29 of 30, 19 of 20) and coverage on the patched RTL;
the four-state simulation of the patched RTL; the project's checks with
their failure demonstrations; the hand-off views, each read back; the
reports of func and shift. Release 1.1 stands as it was released
(signoff-12, and signoff-16 with the same figures), and so does release 1.0.

Open:
- Power aim. The core takes 104.47 mW at the workload in release 1.2
  (104.25 mW in release 1.1), 15.7% below release 1.0, against the aim
  of 30% (87 mW). The register clock gates,
  which a trial estimate puts at 70.20 mW, missed the clock limits in
  three layouts and are not in the release (Release 1.1 above). The next
  step is a tree in which a gate's leaf net does not cross the macro
  channels, and a balance that reads the global route's parasitics from
  the start.
- `routing:top_layer` (`signoff/pending`, for both configurations) stays open with a reason that starts with `tool:`.
  The sign-off command counts the 54 signal ports, which sit on the bond
  pads' TopMetal2 as every padded chip of this kit has them, against the
  Metal5 bound. The project's `make check-top-layer`
  (`scripts/check_top_layer.py`) stands in: it fails on any signal or
  clock wire or via above Metal5 outside the pad cells, found none on
  route-06, and is seen to fail on a damaged copy in `make check-faults`.
  It was tried again with sign-off 1.6d in signoff-09 and signoff-12 and
  still counts the bond pads.

Known weaknesses, written down and not fixed here:
- Mutant 18 (a connection memory's read enable held high) survives, in
  releases 1.0, 1.1 and 1.2 alike. It
  shows at the ports only in capture mode, through an output that the
  specification leaves undefined (`doc/test_plan.rst`).
- Release 1.1's testbench (`tb/`) accepts any self-test end between 2,560
  and 20,000 cycles, so a self-test that starts a few cycles late passes
  there. Release 1.2's patched testbench checks the exact edge, and fails
  with the expected edge moved by one in a scratch copy.
- The patched testbench places a loss of alignment at cycle E + 3 or
  E + 4 of a lane clear by its own reading of when a lane takes its
  sequence bit, which the interface specification leaves open, and no
  run places a loss next to a status frame's start cycle (test plan,
  Section 8).
- The ECO's router moved about 280 nets outside the patch to clear its
  violations (917 nets routed again, 635 of them with changed pins). A
  route that holds every other wire was not tried.
- Mutant 95 is argued equivalent in the test plan, but the sign-off
  command's proof of it timed out.
- Reading the RTL for the interface specification raised two points that
  no test settles. A counter clear in the same cycle as a counted event
  keeps the event in the packet counters and loses it in the lane
  counters, as the interface specification now states (section 13.4).
  A STATUS reply can go out one configuration frame late, or not at all,
  if lane 0 drifts past its hand-off margin while another lane is the
  reference, because the status queue is then popped before the push;
  the specification assumes lane 0 within its margin.
- The routed repair routes every signal net again, because the router
  cannot read back its own pin-access jogs at the macro pins (DRT-1010),
  and in release 1.1 it does so twice, since routing again left a macro
  input over its slew limit and a diode on a net of eight loads; it took
  30 minutes at eight cores in route-11.
- The kit's extra-rule decks are left out of `make signoff`. They passed
  on release 1.0's GDS (above) but were not run on release 1.1's or 1.2's.
- Message IDs FLW 960 to 962 are used in both `flow/checks.tcl` and
  `flow/eco.tcl`, and FLW 950 in `flow/clock_report.tcl` and
  `flow/macros.tcl`; release 1.1's flow scripts are left as they are.
  `flow/eco_function.tcl` of release 1.2 reuses 21 IDs between 965 and
  997 that other flow scripts also use, so a message ID alone does not
  name its script. Renumbering it would change the ECO stage's inputs
  after the release build, so it waits for the next change of the stage.

The runs and their records are in `runs/index.rst`.
