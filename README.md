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

![Placed layout](runs/phenakite_placed.png)

The layout above is the placed design of run place-02 (`runs/index.rst`): the
receive band lies along the south pads, the transmit band along the north
pads, and the twelve macros stand in three columns between them.

## Targets and results

The targets are the specification's. Results come from the runs named in the
last column, at the commit given under Status.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, each way | 800 Mb/s | 800 Mb/s in and out | testbench `test=workload` |
| Core clock | 7.5 ns | not timed after routing yet | |
| Setup uncertainty, core / test | 225 / 400 ps | in the constraints | `constraints/` |
| Hold uncertainty | 50 ps | in the constraints | `constraints/` |
| Data input to first flop | 2.5 ns | not timed after routing yet | |
| Clock pad to data pad, 10 pF | 12 ns | not timed after routing yet | |
| Skew within a domain and across shift groups | 0.6 ns | no clock tree yet | |
| Clock insertion from pad | 3.5 ns | no clock tree yet | |
| Hold buffers | under 8% of cell area | no hold repair yet | |
| Starting utilization | 52% | 52.0% | place-02 |
| Scan chains | 6, lengths within 5% | 6 chains of 1,447 and 1,448 flops | place-02, `make check-floorplan` |
| Static IR drop, functional and shift | 2% per rail | not analysed yet | |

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

Closed: specification, RTL of every unit at full size, self-checking testbench
with a reference model, Murphi models, constraints by mode, physical flow
through global placement with scan.

Open: clock tree, routing, GDS and the whole sign-off run; the design is not
signed off. Open items of the sign-off stand in `signoff/pending`.
