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

![Routed layout](runs/phenakite_routed.png)

The picture is the routed layout of run route-06 (`runs/route-05.rst`),
drawn from its final GDS with seal ring and fill. The receive band lies
along the south pads, the transmit band along the north pads, and the
twelve macros stand in three columns between them.

## Targets and results

The design is not signed off in the sign-off command's sense: its last
whole run, signoff-08, ended SIGNOFF OPEN, and its one open item is the
command's count of the ports on the bond pads, a fault of the command
(below). The targets are the
specification's. Every figure below comes from one build, route-06: the
base flow run with `make signoff` from a clean checkout (commit 90f1268
for the layout, e0faf9e for the sign-off run), from its whole sign-off run
signoff-07, whose figures `runs/signoff.csv` records, and from the
project's checks on its database. signoff-07 failed on one Metal3 density
window; signoff-08 ran whole again on the same database with Metal3 fill
added in the GDS (commit 870b01f), as `make gds` and the sign-off command
of `make signoff` run them, and passed every DRC and density rule.
The record is `runs/release-1.0.rst`. Release 1.0 is the design and flow
of commit 870b01f, with the records and documents of the commits up to
81d0160. It is built from a checkout of commit 81d0160 with `make signoff`.
That build was made again from a clean checkout (route-07, `make gds` in
1 hour 47 minutes at eight cores), and its whole sign-off signoff-09 gave
the same figures to the last digit, with DRC and LVS run again once the
GDS was complete (`runs/route-08.rst`).

The commits after 81d0160 hold the work towards release 1.1, which cuts the
power at the workload (below). They are not a release: their layout
misses the clock's skew and insertion limits, so the table below is
release 1.0's.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, each way | 800 Mb/s | 800 Mb/s in, 800 Mb/s out | testbench `test=workload`, signoff-07 |
| Testbench, mutants | 26 of 30, 14 of 20 | 12 runs pass on the RTL; 29 of 30 and 19 of 20 caught | signoff-07 |
| Gate-level runs | all runs on both netlists | 24 of 24 pass, BIST and the staggered shift among them | signoff-07 |
| Coverage, lines and branches | 90% | 99.2% of lines, 99.0% of branches | signoff-07 |
| Core clock, func and bist | 7.5 ns | +0.531 ns setup at slow (func), +0.531 ns (bist) | signoff-07 |
| Test clock, capture and shift | 20 ns | +1.481 ns (capture), +1.720 ns (shift) setup at slow | signoff-07 |
| Hold, all modes and corners | 0 ns | +0.021 ns at worst (fast corner); [func](runs/hold-func.rst), [shift](runs/hold-shift.rst) | signoff-07, `make mode-reports` |
| Setup / hold uncertainty | 225 (core), 400 (test) / 50 ps | in the constraints | `constraints/` |
| Skew within a domain and across shift groups | 0.6 ns | 0.45 ns slow, 0.26 ns fast | route-06, `make check-clock-skew` |
| Clock insertion from pad | 3.5 ns | 3.35 ns (core), 3.39 ns (test) slow | route-06, `make check-clock-skew` |
| Hold buffers | under 8% of cell area | 2.28% (1,489 cells) | route-06, `make check-hold-share` |
| Die area | at most 7,290,000 um2 | 7,288,252 um2 (4,025.28 x 1,810.62 um) | signoff-07 |
| Starting utilization | 52% | 52.10% at floorplan | route-06, `make check-utilization` |
| Cells | 64,000 | 51,362 after synthesis, 58,757 placed | signoff-07 |
| Scan chains | 6, lengths within 5% | 6 chains of 1,509 and 1,510 flops in 3 groups, shift simulation passes | route-06, `make check-chain-balance check-scan-shift` |
| Static IR drop, shift | 2% per rail | VDD 0.17%, VSS 0.18%; [report](runs/ir-shift.rst) | route-06, `make check-ir-shift` |
| Static IR drop, functional | 1.6% at the workload's power | 0.56% (6.77 mV) at 140.4 mW; [report](runs/ir-func.rst) | signoff-07 |
| Power at the workload | none in release 1.0 | 140.38 mW, 123.97 mW of it on the core grid; [record](runs/power-01.rst) | signoff-09 |
| DRC, LVS, density, antenna | no marker | none from the kit's main and density decks; LVS 25 of 25 items; no antenna net; no router violation | signoff-08 |
| Electrical | the kit's limits | every slew, capacitance and fanout within its limit | signoff-07 |
| Signal routing layers | Metal5 at most | no core wire or via above Metal5 (`make check-top-layer`); the command's count of the 54 ports on the bond pads stays open | route-06, signoff-07 |

## Release 1.1: power

Release 1.0 spends four fifths of its core power in the clock tree, whose
buffers are all `sg13g2_buf_16`, and in the clock pins of flops that hold
for most cycles (`runs/power-01.rst`). The cuts and their estimates are
in the specification, Section 11.2, and are in the main branch:

- 903 register clock gates (`sg13g2_slgcp_1`, at most 8 flops each, test
  enable at the scan mode) in front of 6,599 of the 9,085 flops (commit
  f88ff22). The locked testbench passes on the RTL and on the synthesized
  netlist, the mutant bars hold (29 of 30, 19 of 20) and coverage is 99.2%
  of lines and 98.96% of branches.
- Tree leaves of `sg13g2_buf_4`, and each register gate in place of a
  trunk buffer above a leaf of its own.
- Tie cells shared within a 40 um half-perimeter, 10,559 down to 2,265.

A trial estimate at global routing of route-08 (a clean checkout of
caba5b7), with the power check's own workload activity and the flow's wire
estimates, gives 70.20 mW on the core grid, 43% below release 1.0. The
same estimate on release 1.0's tree gave 123.91 mW, against 123.97 mW
from its sign-off. The smaller leaves alone give 104.38 mW (cts-19).

The layout does not yet hold the clock limits. At global routing of
route-08 the project's clock check reads 3.59 ns of insertion and 1.02 ns
of skew at the slow corner, against 3.5 and 0.6 ns, and setup and hold miss
in func (-0.18 and -0.28 ns at slow), so the run was stopped there. A gate
takes 0.36 ns where the buffer it replaces takes about 0.15 ns, and the
leaf balance then delays every other leaf to match (`runs/route-08.rst`).
A trial that hung the gates one level higher, in place of two buffer
stages, read worse (cts-23: 4.35 ns and 1.20 ns), since the tap balance
pads every tap to the latest one. Release 1.1 has had no whole build or
sign-off run.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the
reference model's self-test, the sign-off command's lock, design, bench,
mutant and coverage checks, the physical flow through placement with its
checks, the sign-off command's early checks on the placed database, and
the project's floorplan and scan check with its failure demonstration. On
a clean checkout of commit 23cc5ca with an empty HOME it took 15 minutes
and ended `ci: 8 passed, 0 failed`.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Testbench runs on the RTL through the sign-off command |
| `make mutants`, `make coverage` | Mutant and coverage checks of the sign-off command |
| `make model` | Murphi models of the frame hand-off and bank swap (outside CI; installs `rumur`) |
| `make synth`, `make floorplan`, `make place` | Physical flow stages, each rerun only when its inputs change |
| `make cts`, `make grt`, `make route`, `make gds` | Clock tree, global and detailed routing, and the final GDS with seal ring and fill |
| `make signoff` | Builds the GDS, then runs the whole sign-off (recorded in `runs/signoff.csv`), the project's checks and their failure demonstrations, the hand-off views and the mode reports; about two and a half hours at eight cores from a clean checkout, by the stage times of route-07 and signoff-09 |
| `make views` | Hand-off views of the final database in `build/views`, each read back by a tool (`make views-fault` shows the check failing) |
| `make mode-reports` | Hold and IR reports of func and shift and the worst paths of each mode, written into `runs/` from a sign-off run |
| `make early` | Early sign-off of the constraints on the placed database |
| `make checks`, `make check-faults` | The project's own checks and their failure demonstrations |
| `make pinout` | Regenerates `doc/pinout.rst` from the floorplan and the scan chains of the build |

Build results go to `build/`, which may be a link to a cache folder.
The sign-off configuration judges the flow variant `base` unless another
is named (`signoff run signoff/phenakite.toml -D variant=NAME`). It leaves
out the kit's extra-rule decks, as a release of more than 10,000 cells
does: their flat front-end deck had not finished after 100 minutes on this
die in signoff-02. Of the others, the four latch-up decks found nothing,
and the fifth found the unslotted supply straps (Slt.c), which commit
a72ab40 draws as fingers. That deck then found none on clips of the pads
of a floorplan. `make extra-rules` runs the extra rules alone, on one
thread and with twelve times the patience, into `build/signoff_extra`. On
the final GDS of release 1.0 (route-07) with sign-off 1.6d, the extra-rule
deck (`sg13g2_maximal.drc`) finished in 3 hours and its log reads
`Number of DRC errors for maximum rule set: 0`, Slt.c on every top metal
included. The sign-off command's drc item of that run was still running
the main decks at the time of this commit, so it has no verdict and stays
open.

The project needs the installed tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`. The Murphi models need Debian's `rumur`.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, line format, packets, registers and status pages
- `doc/pinout.rst`: pad ring and scan chain map (generated)
- `doc/integration.rst`: integration notes on the pads, clocks, reset, test modes, power and hand-off views
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/model_checking.rst`: the Murphi models and their results
- `runs/`: the table of flow runs and a record of each run that decided something

## RTL freeze

The RTL was frozen at commit c82a08f. It has changed three times since,
each time for a named report. Commit 167a286, for the equiv miss of
signoff-02, clocks each macro from its column's shift group, as the layout
gives it. Commit 8d71e40, for the six worst setup paths of signoff-05,
gives each lane its own copy of the frame start register, in place of one
copy for eight lanes. Commit f88ff22, for the power record of release 1.0
(`runs/power-01.rst`), adds the register clock gates. A later change to `rtl/` needs a reason from a
report, a review finding or a failing test, named in its commit.

## Status

Release 1.0 stands as it was released: signoff-08 on route-06
ended `SIGNOFF OPEN phenakite (not signed off): 28 passed; open: routing`,
and signoff-09 on the clean rebuild route-07 gave the same figures. Every
check passed except the routing check's top-layer item, which
`signoff/pending` lists as a fault of the command. It is therefore not
signed off by the command, and nothing else stays open in it.

Closed in release 1.0, in route-06 and signoff-07 and -08: setup and hold
in every mode at every corner, with the flow's own timing within 1 ps of
sign-off's; the electrical limits, with clock fanout at 8 or less; router,
antenna and LVS checks, and every DRC and density rule; equivalence,
crossings, the power grid and IR drop in both cases; clock skew of 0.45 ns
and insertion of 3.39 ns at most, by the project's clock check on
sign-off's timing setup; every gate-level run on both netlists; the mutant
bars (29 of 30, 19 of 20) and coverage; the project's checks with their
failure demonstrations; the hand-off views, each read back; the reports of
func and shift.

Open:
- Release 1.1 (power). The main branch holds the register clock gates,
  the smaller tree buffers and the shared tie cells, with a trial core
  power of 70.20 mW against 123.97 mW. Its layout misses the clock skew
  and insertion limits and the func timing at global routing (route-08),
  so it has no sign-off run, and `make signoff` on the main branch is
  expected to fail there. The next step is to shorten the tree of the
  latest tap, where the gates add their stage, rather than pad the other
  taps to it.
- `routing:top_layer` (`signoff/pending`) stays open with a reason that starts with `tool:`.
  The sign-off command counts the 54 signal ports, which sit on the bond
  pads' TopMetal2 as every padded chip of this kit has them, against the
  Metal5 bound. The project's `make check-top-layer`
  (`scripts/check_top_layer.py`) stands in: it fails on any signal or
  clock wire or via above Metal5 outside the pad cells, found none on
  route-06, and is seen to fail on a damaged copy in `make check-faults`.
  It was tried again with sign-off 1.6d in signoff-09 and still counts
  the bond pads.

Known weaknesses, written down and not fixed here:
- In release 1.0, mutant 18 (a connection memory's read enable held high) survives. It
  shows at the ports only in capture mode, through an output that the
  specification leaves undefined (`doc/test_plan.rst`).
- On the gated RTL, mutant 11 (the self-test starting 5 cycles late)
  survives, because the locked testbench accepts any self-test end between
  2,560 and 20,000 cycles. It is listed as a miss in the test plan. The
  register gates also slow the RTL simulation of the testbench from 13 s to
  about 110 s, and the mutant check from 6 to 17 minutes at four jobs.
- In `capture` every register gate is open, as the test modes require, so
  a stuck enable of a gate is seen only by the functional runs
  (`doc/design_review.rst`, G4).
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
  cannot read back its own pin-access jogs at the macro pins (DRT-1010);
  it takes about 48 minutes at eight cores.
- The kit's extra-rule decks are left out of sign-off. Their deck found no
  marker on the whole GDS of release 1.0 in 3 hours, but the command's
  verdict of that run was not reached (above).

The runs and their records are in `runs/index.rst`.
