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
pad ring of 74 pads and 12 SRAM macros, and is taken to tapeout with
staggered-shift scan in six chains. The release 3.0 base's final database
(route-25) holds 56,215 standard cells, counting buffers, clock-tree and hold
cells, ties, antenna diodes and spares, without fill, pads and macros (the kit
has no tap cells).

<img src="runs/phenakite_routed.png" width="640" alt="Routed layout">

The picture is the release 3.0 base's routed layout (route-25, final GDS with
seal ring and fill). The receive band lies along
the south pads, the transmit band along the north pads, and the twelve macros
stand in three columns between them.

## Targets and results

The release 3.0 base is route-25: the RTL of this checkout, unchanged since
commit dcb0bd1, laid out at the 150 MHz grade's constraints by
`make signoff NUM_CORES=8 SIGNOFF_JOBS=5`, run in one piece from an empty
build folder at commit e15ac72 ([record](runs/route-25.rst)). Within that
command both configurations judged it at commit 686c53e:
`signoff/phenakite.toml` (133.33 MHz, 7.5 ns) in signoff-36 and
`signoff/phenakite_150.toml` (150 MHz, 6.666 ns) in signoff-37. The other
figures come from the project's checks on route-25's final database and
GDS, run by the same command. The targets are the specification's; the
TopMetal2 space is the kit's rule TM2.bR.

| Target | Limit | 133.33 MHz (signoff-36) | 150 MHz (signoff-37) | Result |
|---|---|---|---|---|
| Throughput, each way | 800 / 900 Mb/s | 800 in, 800 out | 900 in, 900 out | pass |
| Core clock, func and bist | 7.5 / 6.666 ns | +0.847 ns setup at slow | +0.013 ns setup at slow | pass |
| Test clock, capture and shift | 20 ns | +2.104 ns (capture), +2.104 ns (shift) at slow | the same | pass |
| Hold, all modes and corners | 0 ns | +0.053 ns (fast) | +0.053 ns (fast) | pass |
| Port budgets: data in, reset, data out, scan | 2.5, 3.5, 12 (10 pF), 8 ns | within the slacks above; `scan_en` timed in capture to all 9,721 scan flop enables and the 3 group gates | the same | pass |
| Registers on port paths, skew to their mean | 0.5 ns (core), 0.6 ns (test) | 20 of 20, with the shift sequencer's 3 registers listed as offsets | the same | pass |
| Skew, in a domain and across groups | 0.6 ns | 0.45 ns slow, 0.19 ns fast | the same layout | pass |
| Clock insertion from pad | 3.5 ns | 3.17 ns (core), 3.23 ns (test) at slow | the same layout | pass |
| Hold buffers | under 8% of cell area | 2.15% (1,356 cells) | the same layout | pass |
| Starting utilization | 52% | 52.49% at global placement (floorplan count 53.18%) | the same layout | over (the check's band is 50 to 52.5%) |
| Die area | at most 7,290,000 um2 | 7,288,252 um2 (4,025.28 x 1,810.62 um) | the same | pass |
| Cells | 64,000 | 54,060 after synthesis, 56,215 in the final database | the same | pass |
| Scan chains | 6, lengths within 5%, shift simulation | 6 x 1,616 to 1,625 flops (0.56%); the shift simulation passes all six | the same layout | pass |
| Static IR drop, shift | 2% per rail | VDD 0.18%, VSS 0.14% | the same layout | pass |
| Static IR drop, functional | 1.6% at the workload's power | VDD 0.484%, VSS 0.523% | VDD 0.545%, VSS 0.588% | pass |
| Testbench, mutants | 85%, 70% | 16 bench items; 29 of 30, 19 of 20 | the same | pass |
| Gate-level runs, BIST and chains | every run on both netlists | 24 of 24 | 24 of 24 | pass |
| Coverage, lines and branches | 90% | 99.15%, 98.92% | the same | pass |
| DRC, LVS, density, antenna | no marker | none; LVS 25 of 25 | the same | pass |
| TopMetal2 space beside wide lines (TM2.bR) | 5 um beside lines over 5 um wide, runs over 50 um | 0 places among 4,647 TopMetal2 shapes (`make check-wide-space`, shielding off) | the same layout | pass |
| Electrical | the kit's limits | none over (37 of 37) | the same | pass |
| Signal routing layers | Metal5 at most | no core wire or via above Metal5 (54,796 nets, `make check-top-layer`) | the same layout | open (tool) |
| Spare cells at their sites | 60 um (project's spare check) | 1,790 gates, 298 flops and 634 ties at 112 of 112 sites, 16 revision ties | the same layout | pass |
| Power at the workload | core at most 87 mW (aim) | 124.9 mW | 140.5 mW | open |

## Building and testing

The project needs the `signoff` command (the project's sign-off, required),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and for
the Murphi models Debian's `rumur`. Results go to `build/`, which may be a link.

The test command is `make test`, which CI runs through `.ci/run`. It runs the
model's self-test, the command's lock, design and bench checks at both speed
grades (7.5 ns and 6.666 ns), its mutant and coverage checks and the read
enable check on 6 cores, and beside them the flow through placement at the
150 MHz grade's constraints, the early checks, the floorplan and scan check,
the path classes and the scan enable check on 8 cores, each project check
with its failure demonstration, and the wide-space check's failure
demonstration, which needs no layout. On a clean checkout of commit
328977a with an empty HOME, on an otherwise idle machine, it ended
`ci: 15 passed, 0 failed` in 1,587 s; the commits after it change only
the README.

The main targets are listed below.

| Target | What it does |
|---|---|
| `make bench`, `mutants`, `coverage` | The command's function checks on the RTL |
| `make model` | Murphi models (outside CI) |
| `make synth` ... `make gds` | Flow stages; `SPEED_GRADE=133` (default) or `150` picks the core clock |
| `make signoff` | Whole build and sign-off (below) |
| `make early` | Early sign-off on the placed database |
| `make checks`, `check-faults` | The project's checks and their failure demonstrations |
| `make views`, `mode-reports` | Hand-off views, read back; hold, IR and path reports |
| `make pinout`, `spare-map`, `power-record` | Generated documents and records |
| `make extra-rules` | The kit's extra-rule decks alone, on one thread |

`make signoff` lays out the RTL (base revision 0x30, metal revision 0x00) at
the 150 MHz grade's constraints (`SPEED_GRADE=150`), then runs the two
sign-offs and the project's checks side by side, and then the hand-off
(views, pinout, spare map and mode reports). route-25 was built by that
one command (`make signoff NUM_CORES=8 SIGNOFF_JOBS=5`), which exits with
an error while a project check fails. Release 2.1 is built
from its own commit (`git checkout 0ab2d89 && make signoff`). Its
metal-change stages and pin-move plan (`flow/metal.mk`, `flow/metal_eco_*`,
`eco/release-2.1.csv`) stay in this tree outside the build and CI, and run
at that commit. Rebuilding an earlier release from its own commit fails
only the lock item, because the lock holds a file
(`phenakite_150.limits.toml`) that those commits do not have.

## Status

The release 3.0 base is not signed off. Both sign-offs ended
`SIGNOFF OPEN phenakite (not signed off): 28 passed; open: routing; not
applicable: frozen, rebuilt, levels, faults, record` and the same for
`phenakite_150`, with only the tool row open. Every project check passed,
among them the spare check and the shift simulation of all six chains on
the final netlist (1,721 pulses of random data per chain), and every
failure demonstration failed as expected. BIST and the chains' gate-level
runs passed in both sign-offs (24 of 24). The starting utilization and the
power aim stay over their targets. The figures come from route-25 alone,
built from commit e15ac72 and judged at commit 686c53e.

The core ring's lines are 5 um apart, as the kit's rule TM2.bR asks
beside TopMetal2 lines wider than 5 um over long runs (specification,
Section 11.1). The command's DRC runs that rule in the kit's deck, whose
separation check KLayout shields, so it gave no marker for route-24's
ring of 10 um lines 2 um apart. The project's `make check-wide-space`
(`scripts/wide_space.py`) runs the rule with shielding off on the final
GDS, found no place on route-25, and fails on route-24's ring and on an
absent GDS (`make check-fault-wide-space`, in CI). It covers TM2.bR
alone.

Open:

- `routing:top_layer` (`signoff/pending`, rows `phenakite`,
  `phenakite_150` and `phenakite_metal`) stays open with a reason that
  starts with `tool:`. The command counts the 54 signal ports on the bond
  pads' TopMetal2, which every padded chip of this kit has.
  `make check-top-layer` stands in and passed on route-25.
- Starting utilization is 52.49% against the 52% at which the core was
  sized, within the floorplan check's band; the floorplan count is
  53.18%. The output timer's kept lane distances and their flags are part
  of that count (specification, Section 18.5).
- Power aim: 124.9 mW at 133.33 MHz and 140.5 mW at 150 MHz against a
  core aim of 87 mW (releases document, Section 5).

Release 2.1 stays the released design. Its sign-off signoff-25 ended
`SIGNOFF OPEN phenakite_metal (not signed off): 29 passed; open: routing`
([record](runs/release-2.1.rst)). Known weaknesses are listed in the
releases document, Section 7, and the test plan, Section 8, among them
surviving mutant 4 of the output timer's averager (test plan, Section 7.1),
the settling cases of the output timer that the bench does not place, and
release 2.1's core ring, whose 10 um lines 2 um apart break the kit's rule
TM2.bR at two places (`phenakite_metal:drc:rule/TM2.bR`), as route-24's
did; release 2.1's GDS was not rebuilt or checked here.

## Releases

Each release is built by `make signoff` in a clean checkout of its commit
(releases document, Section 1).

| Release | Commit | Record |
|---|---|---|
| 3.0 base (not signed off) | this checkout; layout from e15ac72 | [route-25](runs/route-25.rst) |
| 2.1 (released) | 0ab2d89 | [Release 2.1](runs/release-2.1.rst) |
| 2.0 | ae115cb | [Release 2.0](runs/release-2.0.rst) |
| 1.2 | aed3d03 | [Release 1.2](runs/release-1.2.rst) |
| 1.1 | a351b7a | [Release 1.1](runs/release-1.1.rst) |
| 1.0 | 870b01f | [Release 1.0](runs/release-1.0.rst) |

## Documents

- [Specification](doc/specification.rst), [interface specification](doc/interface.rst), [integration notes](doc/integration.rst)
- [Pinout and chain map](doc/pinout.rst) and route-25's [spare map](doc/spare_map.csv), both generated
- [Test plan](doc/test_plan.rst), [design review](doc/design_review.rst), [model checking](doc/model_checking.rst)
- [Releases](doc/releases.rst), [flow runs](runs/index.rst) and their records
