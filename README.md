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

The picture is the routed layout of run route-02 (`runs/route-02.rst`),
drawn from its GDS before the seal ring and fill. The receive band lies
along the south pads, the transmit band along the north pads, and the
twelve macros stand in three columns between them.

## Targets and results

The design is not signed off. The targets are the specification's. The
RTL is frozen at commit c82a08f (section RTL freeze). Function figures
come from a CI run of commit 87b45e1 on a clean checkout and from the
sign-off run signoff-02; layout figures from route-02, made at commit
7815313 with the fill grid of commit c26c89e, and from signoff-02 on that
layout.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, each way | 800 Mb/s | 800 Mb/s in and out | testbench `test=workload` |
| Testbench, mutants | 26 of 30, 14 of 20 | 12 runs pass on the RTL; 27 of 30 and 19 of 20 caught | signoff-02 |
| Gate-level runs | all runs on both netlists | 12 of 12 on the synthesised netlist, 11 of 12 on the final one (`test=reset` fails) | signoff-02 |
| BIST on the final netlist | passes | passes from every start | signoff-02 |
| Coverage, lines and branches | 90% | 99.2% of lines, 99.0% of branches | signoff-02 |
| Core clock, func and bist | 7.5 ns | -2.82 ns setup at slow, 143 endpoints, from clock skew | signoff-02 |
| Test clock, capture and shift | 20 ns | +0.37 ns setup at slow | signoff-02 |
| Hold, all modes | 0 ns | -0.37 ns func (connection-memory address), -0.27 ns capture and shift (scan data) | signoff-02 |
| Setup / hold uncertainty | 225 (core), 400 (test) / 50 ps | in the constraints | `constraints/` |
| Skew within a domain and across shift groups | 0.6 ns | 1.44 ns slow, 0.97 ns fast | route-02, `make check-clock-skew` |
| Clock insertion from pad | 3.5 ns | 4.34 ns slow | route-02, `make check-clock-skew` |
| Hold buffers | under 8% of cell area | 4.16% | route-02, `make check-hold-share` |
| Starting utilization | 52% | 52.0% | place-06, `make check-utilization` |
| Scan chains | 6, lengths within 5% | 6 chains of 1,505 and 1,506 flops in 3 groups, shift simulation passes | route-02, `make check-chain-balance check-scan-shift` |
| Static IR drop, shift | 2% per rail | VDD 0.29%, VSS 0.15% | route-02, `make check-ir-shift` |
| Static IR drop, functional | 1.6% at the workload's power | 0.64% VSS, 0.63% VDD at 146.9 mW | signoff-02 |
| DRC, LVS, density | no marker | LVS passes (25 of 25 items). Kit decks: GatPoly 14.90% against 15% (Activ 38.78%; fill changed since, counting 18.0%), Metal2 under 25% in 6 windows, 12 supply straps wider than 30 um without slits, 114 TopVia2 markers; one extra-rule deck unfinished | signoff-02 |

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
| `make signoff` | Builds the GDS, then runs the whole sign-off and the project's checks; about three hours at eight cores from a clean checkout, by the stage times of route-02 and signoff-02 |
| `make early` | Early sign-off of the constraints on the placed database |
| `make checks`, `make check-faults` | The project's own checks and their failure demonstrations |
| `make pinout` | Regenerates `doc/pinout.rst` from the placed design |

Build results go to `build/`, which may be a link to a cache folder.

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

The RTL is frozen at commit c82a08f, which placed and routed runs since
place-05 have used. route-02 and signoff-02 called for no change to it:
their misses come from the clock tree and the routed repair. A later change
to `rtl/` needs a reason from a report, a review finding or a failing
test, named in its commit.

## Status

Closed: specification, interface and review table; Murphi models of the
frame hand-off and bank swap; RTL of every unit at full size, frozen;
self-checking testbench with a reference model, passing with the mutant
bars and 99% coverage, all in CI; constraints by mode; physical flow from
RTL to a routed GDS with scan, seal ring and fill, with no router or
antenna violation; the project's own checks, each with a failure
demonstration (`make checks check-faults`); a whole sign-off run of the
routed layout.

Open: clock skew (1.44 ns) and insertion (4.34 ns), which need a tap for
each band of each group; setup and hold in func and bist, which the skew
causes; the routed repair, whose incremental route does not converge; the
clock structure of the RTL, which the flow changes (equiv and one gate-level
run); the DRC markers of the supply straps, TopVia2 and density; and the
sign-off items in `signoff/pending`. The whole sign-off run of route-02 was
stopped in its last DRC deck, so it has no verdict and `runs/signoff.csv`
was not recorded. The runs and their records are in
`runs/index.rst`.
