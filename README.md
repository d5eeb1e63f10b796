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

The picture is the routed layout of run route-04 (`runs/route-04.rst`),
drawn from its final GDS with seal ring and fill. The receive band lies
along the south pads, the transmit band along the north pads, and the
twelve macros stand in three columns between them.

## Targets and results

The design is not signed off. The targets are the specification's.
Function and layout figures come from route-04, made with the flow of
commit ca8a2ca from the placement of route-03 (commit a72ab40, RTL of
commit 167a286), from the whole sign-off run signoff-05 on it, whose
figures `runs/signoff.csv` records, and from `make checks` on its
database. Its verdict was SIGNOFF OPEN with 26 checks passing.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, each way | 800 Mb/s | 800 Mb/s in and out | testbench `test=workload`, signoff-05 |
| Testbench, mutants | 26 of 30, 14 of 20 | 12 runs pass on the RTL; 27 of 30 and 19 of 20 caught | signoff-05 |
| Gate-level runs | all runs on both netlists | all pass on both netlists, BIST among them | signoff-05 |
| Coverage, lines and branches | 90% | 99.2% of lines, 99.0% of branches | signoff-05 |
| Core clock, func and bist | 7.5 ns | -0.094 ns setup at slow, 6 endpoints | signoff-05 |
| Test clock, capture and shift | 20 ns | +1.09 ns setup at slow | signoff-05 |
| Hold, all modes | 0 ns | -0.015 ns at fast, 4 endpoints | signoff-05 |
| Setup / hold uncertainty | 225 (core), 400 (test) / 50 ps | in the constraints | `constraints/` |
| Skew within a domain and across shift groups | 0.6 ns | 0.58 ns slow, 0.41 ns fast | route-04, `make check-clock-skew` |
| Clock insertion from pad | 3.5 ns | 3.25 ns (core), 3.29 ns (test) slow | route-04, `make check-clock-skew` |
| Hold buffers | under 8% of cell area | 1.75% | route-04, `make check-hold-share` |
| Starting utilization | 52% | 52.0% | route-04, `make check-utilization` |
| Scan chains | 6, lengths within 5% | 6 chains of 1,505 and 1,506 flops in 3 groups, shift simulation passes | route-04, `make check-chain-balance check-scan-shift` |
| Static IR drop, shift | 2% per rail | VDD 0.21%, VSS 0.16% | route-04, `make check-ir-shift` |
| Static IR drop, functional | 1.6% at the workload's power | 0.51% at 138.7 mW | signoff-05 |
| DRC, LVS, density, antenna | no marker | none from the kit's main and density decks; LVS 25 of 25 items; no antenna net | signoff-05 |
| Electrical | the kit's limits | fanout 32 at three clock buffers, slew at 6 macro BIST inputs, capacitance at 2 buffers | signoff-05 |

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the
reference model's self-test, the sign-off command's lock, design, bench,
mutant and coverage checks, the physical flow through placement with its
checks, the sign-off command's early checks on the placed database, and
the project's floorplan and scan check with its failure demonstration. On
a clean checkout of commit 6087076 with an empty HOME and the flow at four
cores it took 16 minutes and ended `ci: 8 passed, 0 failed`.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Testbench runs on the RTL through the sign-off command |
| `make mutants`, `make coverage` | Mutant and coverage checks of the sign-off command |
| `make model` | Murphi models of the frame hand-off and bank swap (outside CI; installs `rumur`) |
| `make synth`, `make floorplan`, `make place` | Physical flow stages, each rerun only when its inputs change |
| `make cts`, `make grt`, `make route`, `make gds` | Clock tree, global and detailed routing, and the final GDS with seal ring and fill |
| `make signoff` | Builds the GDS, then runs the whole sign-off and the project's checks; about three hours at eight cores from a clean checkout, by the stage times of route-03 and signoff-05 |
| `make early` | Early sign-off of the constraints on the placed database |
| `make checks`, `make check-faults` | The project's own checks and their failure demonstrations |
| `make pinout` | Regenerates `doc/pinout.rst` from the placed design |

Build results go to `build/`, which may be a link to a cache folder.
The sign-off configuration judges the flow variant `base` unless another
is named (`signoff run signoff/phenakite.toml -D variant=NAME`). It leaves
out the kit's extra-rule decks, as a release of more than 10,000 cells
does: their flat front-end deck had not finished after 100 minutes on this
die in signoff-02. Of the others, the four latch-up decks found nothing,
and the fifth found the unslotted supply straps (Slt.c), which commit
a72ab40 draws as fingers. That deck then found none on clips of the pads
of a floorplan, but it has not run on a whole GDS since.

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

The RTL was frozen at commit c82a08f. Commit 167a286 changed it once
since, for the equiv miss of signoff-02: each macro now takes the gated
clock of its column's shift group, as the layout gives it, in place of
group 0's. A later change to `rtl/` needs a reason from a report, a
review finding or a failing test, named in its commit.

## Status

Closed: specification, interface and review table; Murphi models of the
frame hand-off and bank swap; RTL of every unit at full size; a
self-checking testbench with a reference model, passing with the mutant
bars and 99% coverage, all in CI; constraints by mode; the physical flow
from RTL to a routed GDS with scan, clock taps, seal ring and fill, with
no router or antenna violation; clock skew and insertion; every
gate-level run on both netlists; equivalence; DRC, density and LVS of the
route-04 GDS; the project's checks, each with a failure demonstration
(`make checks check-faults`, both run on the route-04 database); a whole
sign-off run, recorded.

Open, from signoff-05 on route-04 (`signoff/pending`):
- Func and bist setup, -0.094 ns on 6 paths from the output timer to the
  lane hand-off registers 2 mm away.
- Hold, -0.015 ns at 4 endpoints in every mode, left by the clock balance
  on the trial global route, which follows the tree's hold repair.
- Fanout 32 at the first buffer of three small tap trees, against 8.
  Commit bdf08fd splits such loads after the tree; it was run to the tree
  stage only, where the widest clock fanout fell to 8.
- Slew at six macro BIST inputs and capacitance at two placement buffers.
- The ports on the bond pads' TopMetal2 against the Metal5 routing bound,
  which the specification sets for core routing.
- The routed repair (`flow/eco.tcl`) is off, because its incremental
  detailed route did not converge on route-02; it was not tried since.

The runs and their records are in `runs/index.rst`.
