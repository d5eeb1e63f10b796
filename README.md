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

The picture is the routed layout of run route-03 (`runs/route-03.rst`),
drawn from its final GDS with seal ring and fill. The receive band lies
along the south pads, the transmit band along the north pads, and the
twelve macros stand in three columns between them.

## Targets and results

The design is not signed off. The targets are the specification's.
Function and layout figures come from route-03, made from commit a72ab40
(RTL of commit 167a286), from the whole sign-off run signoff-04 on it,
whose figures `runs/signoff.csv` records, and from `make checks` on its
database.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, each way | 800 Mb/s | 800 Mb/s in and out | testbench `test=workload`, signoff-04 |
| Testbench, mutants | 26 of 30, 14 of 20 | 12 runs pass on the RTL; 27 of 30 and 19 of 20 caught | signoff-04 |
| Gate-level runs | all runs on both netlists | all pass on both netlists, BIST among them | signoff-04 |
| Coverage, lines and branches | 90% | 99.2% of lines, 99.0% of branches | signoff-04 |
| Core clock, func and bist | 7.5 ns | -0.77 ns setup at slow, 23 endpoints | signoff-04 |
| Test clock, capture and shift | 20 ns | +1.00 ns setup at slow | signoff-04 |
| Hold, all modes | 0 ns | +0.015 ns func, +0.07 ns capture and shift | signoff-04 |
| Setup / hold uncertainty | 225 (core), 400 (test) / 50 ps | in the constraints | `constraints/` |
| Skew within a domain and across shift groups | 0.6 ns | 0.79 ns slow | route-03, `make check-clock-skew` |
| Clock insertion from pad | 3.5 ns | 3.68 ns (core), 3.72 ns (test) slow | route-03, `make check-clock-skew` |
| Hold buffers | under 8% of cell area | 1.56% | route-03, `make check-hold-share` |
| Starting utilization | 52% | 52.0% | route-03, `make check-utilization` |
| Scan chains | 6, lengths within 5% | 6 chains of 1,505 and 1,506 flops in 3 groups, shift simulation passes | route-03, `make check-chain-balance check-scan-shift` |
| Static IR drop, shift | 2% per rail | VDD 0.21%, VSS 0.18% | route-03, `make check-ir-shift` |
| Static IR drop, functional | 1.6% at the workload's power | 0.52% at 139.2 mW | signoff-04 |
| DRC, LVS, density | no marker | none from the kit's main and density decks; LVS 25 of 25 items | signoff-04 |
| Antenna | ratio 200 | one net at 253 on Metal2 | signoff-04 |

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the
reference model's self-test, the sign-off command's lock, design, bench,
mutant and coverage checks, the physical flow through placement with its
checks, the sign-off command's early checks on the placed database, and
the project's floorplan and scan check with its failure demonstration. On
a clean checkout of commit 87b45e1 with an empty HOME it took 17 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Testbench runs on the RTL through the sign-off command |
| `make mutants`, `make coverage` | Mutant and coverage checks of the sign-off command |
| `make model` | Murphi models of the frame hand-off and bank swap (outside CI; installs `rumur`) |
| `make synth`, `make floorplan`, `make place` | Physical flow stages, each rerun only when its inputs change |
| `make cts`, `make grt`, `make route`, `make gds` | Clock tree, global and detailed routing, and the final GDS with seal ring and fill |
| `make signoff` | Builds the GDS, then runs the whole sign-off and the project's checks; about three hours at eight cores from a clean checkout, by the stage times of route-03 and signoff-04 |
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
no router violation; every gate-level run on both netlists; DRC, density
and LVS of the route-03 GDS; hold in every mode; the project's checks
other than clock skew; a whole sign-off run, recorded.

Open, from signoff-04 and `make checks` on route-03:
- Func and bist setup, -0.77 ns on 23 long paths from the output timer to
  the lane hand-off registers.
- Clock skew (0.79 ns) and insertion (3.68 ns). Commit ca8a2ca balances
  the tree again on a trial global route, which brought the group means
  to within 0.1 ns at that stage.
- The fanout of two small tap trees (32 and 16 against 8), which commit
  bdf08fd splits after the tree; it has been run to the tree stage only.
- Clock slew at two registers beside a connection memory, and slew at four
  macro pins.
- One antenna net (ratio 253 against 200).
- The ports on the bond pads' TopMetal2 against the Metal5 routing bound,
  which the specification sets for core routing (`signoff/pending`).
- `make check-faults` was not run again on the route-03 database.

The runs and their records are in `runs/index.rst`.
