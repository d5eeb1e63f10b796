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

The picture is the first routed layout, run route-01 (`runs/route-01.rst`),
before seal ring and fill. The receive band lies along the south pads, the
transmit band along the north pads, and the twelve macros stand in three
columns between them.

## Targets and results

The design is not signed off. The targets are the specification's. The
function figures come from a CI run of commit 6c0e159 on a clean checkout,
placed timing from run place-05 (RTL of commit c82a08f), and routed figures
from route-01 and its timing sign-off signoff-01, which were made from an
uncommitted RTL of 07:41 between commits b4ab360 and c82a08f, before the
BIST and output-timer pipelining.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, each way | 800 Mb/s | 800 Mb/s in and out | testbench `test=workload` |
| Testbench, mutants | 26 of 30, 14 of 20 | 12 runs pass; 27 of 30 and 19 of 20 caught | `make bench`, `make mutants` |
| Core clock, func and bist | 7.5 ns | +0.34 ns after placement; -4.98 ns routed and extracted | place-05, signoff-01 |
| Test clock, capture and shift | 20 ns | +1.00 ns setup, +0.01 ns hold, routed and extracted | signoff-01 |
| Hold, func and bist | 0 ns | -0.21 ns at connection-memory data inputs | signoff-01 |
| Setup / hold uncertainty | 225 (core), 400 (test) / 50 ps | in the constraints | `constraints/` |
| Data input to first flop | 2.5 ns | 1.07 ns, slack +1.19 ns after uncertainty and derate | signoff-01 |
| Clock pad to data pad, 10 pF | 12 ns | constrained; not reported apart from the worst paths | signoff-01 |
| Skew within a domain and across shift groups | 0.6 ns | 0.72 ns slow, 0.78 ns fast | cts-05 |
| Clock insertion from pad | 3.5 ns | 3.83 ns slow | cts-05 |
| Hold buffers | under 8% of cell area | 2.4% | route-01 |
| Starting utilization | 52% | 52.0% | place-02 |
| Scan chains | 6, lengths within 5% | 6 chains of 1,447 and 1,448 flops in 3 groups | place-02, `make check-floorplan` |
| Static IR drop, functional and shift | 2% per rail | not analysed on the routed layout | |
| DRC, LVS, density | no marker | router and antenna checks clean; kit decks not run; Activ 34.7% and GatPoly 13.2% fill under the kit minimums | route-01 |

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the
reference model's self-test, the sign-off command's lock, design and bench
checks, the physical flow through global placement with its checks, the
sign-off command's early checks on the placed database, and the project's
floorplan and scan check with its failure demonstration.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Testbench runs on the RTL through the sign-off command |
| `make mutants`, `make coverage` | Mutant and coverage checks of the sign-off command |
| `make model` | Murphi models of the frame hand-off and bank swap (outside CI; installs `rumur`) |
| `make synth`, `make floorplan`, `make place` | Physical flow stages, each rerun only when its inputs change |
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

## Status

Closed: specification, interface and review table; Murphi models of the
frame hand-off and bank swap; RTL of every unit at full size; self-checking
testbench with a reference model, passing with the mutant bars; constraints
by mode; physical flow to a routed GDS with scan; the project's own checks.

Open: timing closure after routing on the present RTL, clock insertion and
skew, hold at the macro inputs, slew on a few long nets, front-end density
fill, IR drop, DRC and LVS with the kit's decks, and a whole sign-off run.
Open sign-off items stand in `signoff/pending`; the runs and their records
are in `runs/index.rst`.
