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
staggered-shift scan in six chains. Release 2.1's final database (metal-09,
signoff-25) holds 55,015 standard cells, counting buffers, clock-tree and hold
cells, ties, antenna diodes and spares, without fill, pads and macros (the kit
has no tap cells).

<img src="runs/phenakite_routed.png" width="640" alt="Routed layout">

The picture is release 2.0's routed layout (route-19, final GDS with seal ring
and fill), which release 2.1 changes only in metal. The receive band lies along
the south pads, the transmit band along the north pads, and the twelve macros
stand in three columns between them.

## Targets and results

The released design is release 2.1. Its figures come from its release run,
`make signoff` in a clean clone of commit 0ab2d89 ([record](runs/release-2.1.rst)),
from its sign-off signoff-25 and from the project's checks on its database
metal-09. The targets are the specification's.

| Target | Limit | Release 2.1 | Result | Run |
|---|---|---|---|---|
| Throughput, each way | 800 Mb/s | 800 Mb/s in, 800 Mb/s out | pass | signoff-25 |
| Core clock, func and bist | 7.5 ns | +0.209 ns setup at slow | pass | signoff-25 |
| Test clock, capture and shift | 20 ns | +1.222 ns (capture), +2.008 ns (shift) at slow | pass | signoff-25 |
| Hold, all modes and corners | 0 ns | +0.043 ns (fast); [func](runs/hold-func.rst), [shift](runs/hold-shift.rst) | pass | signoff-25 |
| Setup / hold uncertainty | 225, 400 / 50 ps | in the constraints | pass | constraints |
| Port budgets: data in, reset, data out, scan | 2.5, 3.5, 12 (10 pF), 8 ns | within the slacks above | pass | signoff-25 |
| Clock port skew | 0.5 ns | 0.209 ns (clocks 20 of 20) | pass | signoff-25 |
| Skew, in a domain and across groups | 0.6 ns | 0.44 ns slow, 0.23 ns fast | pass | metal-09 |
| Clock insertion from pad | 3.5 ns | 3.37 ns (core), 3.42 ns (test) at slow | pass | metal-09 |
| Hold buffers | under 8% of cell area | 2.65% (1,620 cells) | pass | metal-09 |
| Starting utilization | 52% | 51.68% at global placement (floorplan count 52.15%) | pass | metal-09 |
| Die area | at most 7,290,000 um2 | 7,288,252 um2 (4,025.28 x 1,810.62 um) | pass | signoff-25 |
| Cells | 64,000 | 51,538 after synthesis, 55,015 placed | pass | signoff-25 |
| Scan chains | 6, lengths within 5% | 6 x 1,563 flops (0.00%), shift simulation passes | pass | metal-09 |
| Static IR drop, shift | 2% per rail | VDD 0.18%, VSS 0.18% ([report](runs/ir-shift.rst)) | pass | metal-09 |
| Static IR drop, functional | 1.6% at the workload's power | VDD 0.532%, VSS 0.635% at 1.25 times it ([report](runs/ir-func.rst)) | pass | signoff-25 |
| Testbench, mutants | 26 of 30, 14 of 20 | 16 bench items; 29 of 30, 19 of 20 | pass | signoff-25 |
| Gate-level runs, BIST and chains | every run on both netlists | 24 of 24 | pass | signoff-25 |
| Coverage, lines and branches | 90% | 99.23%, 98.98% | pass | signoff-25 |
| DRC, LVS, density, antenna | no marker | none; LVS 25 of 25 | pass | signoff-25 |
| Electrical | the kit's limits | none over (37 of 37) | pass | signoff-25 |
| Signal routing layers | Metal5 at most | no core wire or via above Metal5 (53,561 nets) | open (tool) | metal-09 |
| Power at the workload | core at most 87 mW (aim) | 126.13 mW, core 109.71 mW ([record](runs/power-07.rst)) | open | signoff-25 |

Releases 2.0 and 1.2, spares and masks are compared in the
[releases document](doc/releases.rst), Section 2.6.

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
with its failure demonstration. On a clean checkout of commit 3cd3b71 with
an empty HOME it ended `ci: 12 passed, 0 failed` in 744 s.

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
| `make base`, `base-signoff` | Release 2.0 built and signed off from its commit |

At this commit `make signoff` builds the release 3.0 work in progress. It lays
out today's RTL (base revision 0x30, metal revision 0x00) at the 150 MHz
grade's constraints (`SPEED_GRADE=150`), and judges that one layout with both
configurations, `signoff/phenakite.toml` (133.33 MHz) and
`signoff/phenakite_150.toml` (150 MHz), then runs the checks and hand-off.
It has not been run at this commit, and its 150 MHz timing is not expected to
pass before the grade's RTL changes land. Release 2.1 is built
from its own commit (`git checkout 0ab2d89 && make signoff`), as the table of
releases says. Rebuilding an earlier release from its own commit now fails
only the lock item, because the lock holds a file
(`phenakite_150.limits.toml`) that those commits do not have.

## Release 3.0 in progress

Release 3.0 is to be a new base layout signed off at two speed grades: the
specification's 133.33 MHz (`signoff/phenakite.toml`) and 150 MHz
(`signoff/phenakite_150.toml`, 6.666 ns core clock, 900 Mb/s each way),
both judging the same layout. Its plan is Section 18 of the specification,
reviewed in the design review's rows X1 to X5. This work is done so far:

| Item | Result | Record |
|---|---|---|
| Testbench | passes at 7.5 ns (800 Mb/s) and 6.666 ns (900 Mb/s), revision 0x30/0x00; mutants 29 of 30 and 19 of 20, coverage 99.23% and 98.98% at 7.5 ns | test plan, Section 9 |
| Plan's registers on a scratch copy of the RTL | bench passes unchanged at both periods, mutants 30 of 30 | test plan, Section 9.4 |
| Placement trial of today's RTL at 150 MHz | setup +0.244 ns with ideal clocks, 53.02% utilization; at global route (cts-30) -0.519 ns in five failing classes | [place-10](runs/trial-150.rst) |
| Clock tree fixes | insertion 3.381 ns, register skew 0.486 ns at slow (from 3.777 and 0.768 ns) | [cts-32](runs/cts-30.rst) |
| Hold repair fixes | 1,379 delay cells, 2.27% (from 1,631, 2.68%) | [cts-42](runs/cts-40.rst) |
| Both fixes together, global route | insertion 3.352 / 1.615 ns and register skew 0.434 / 0.364 ns at slow / fast, hold +0.003 ns, 2.35% hold buffers; setup -0.414 ns in three classes that the plan's RTL removes; one delay cell still on the worst path's stem | [cts-50](runs/cts-50.rst) |

The trials ran on the RTL of commit 9d45c47, which this checkout still
holds, with the flow files of the commits that their records name (cts-50:
1af38e7). The layout of release 3.0 waits for the grade's RTL, so nothing
of it is routed or signed off yet. Open in this work:

- Setup at global route misses by 0.414 ns (cts-50) in three classes that
  the plan's RTL removes.
- The hold repair still leaves one delay cell (0.826 ns) on the stem of the
  worst setup path, where its macro-address branch needs it (cts-50).
- The check that puts each capture register in its macro's shift group
  (design review X1) is not yet written.

## Status

Release 2.1 is not signed off. signoff-25 ended `SIGNOFF OPEN phenakite_metal
(not signed off): 29 passed; open: routing`, and the project's checks pass.
The rest of the table is closed, as are the bit-2 clear and revision 0x01 on
the final netlist, the spares, the masks and the extra-rule decks (releases
document, Section 2.3).

Open:

- `routing:top_layer` (`signoff/pending`, rows `phenakite` and
  `phenakite_metal`) stays open with a reason that starts with `tool:`. The
  command counts the 54 signal ports on the bond pads' TopMetal2, which every
  padded chip of this kit has, against the Metal5 bound (still in signoff-25).
  `make check-top-layer` stands in. It found no wire or via above Metal5
  outside the pad cells on metal-09, and fails on a damaged copy.
- Power aim: the core takes 109.71 mW of 126.13 mW against an aim of 87 mW.
  The register clock gates that a trial put at 70.20 mW missed the clock
  limits in three layouts of release 1.1 (releases document, Section 5).

Known weaknesses, among them surviving mutant 18, are listed in the releases
document, Section 7.

## Releases

Each release is built by `make signoff` in a clean checkout of its commit
(releases document, Section 1).

| Release | Commit | Record |
|---|---|---|
| 3.0 (in progress) | this checkout | -- |
| 2.1 (released) | 0ab2d89 | [Release 2.1](runs/release-2.1.rst) |
| 2.0 | ae115cb | [Release 2.0](runs/release-2.0.rst) |
| 1.2 | aed3d03 | [Release 1.2](runs/release-1.2.rst) |
| 1.1 | a351b7a | [Release 1.1](runs/release-1.1.rst) |
| 1.0 | 870b01f | [Release 1.0](runs/release-1.0.rst) |

## Documents

- [Specification](doc/specification.rst), [interface specification](doc/interface.rst), [integration notes](doc/integration.rst)
- [Pinout and chain map](doc/pinout.rst) and release 2.1's [spare map](doc/spare_map.csv), both generated
- [Test plan](doc/test_plan.rst), [design review](doc/design_review.rst), [model checking](doc/model_checking.rst)
- [Releases](doc/releases.rst), [flow runs](runs/index.rst) and their records
