.. ------------------------------------------------------------------
.. design_review.rst      Faults found in the plan and their fixes
.. ------------------------------------------------------------------

===========================
Phenakite-CDR design review
===========================

1 Findings
==========

The plan was read against the requirements by readers who had no part in
writing it, and each finding below is shown by a concrete failing case. Rows
R1 to R14 come from the first reading and rows S1 to S4 from a second reading
of the amended plan. Rows G1 to G4 come from a third reading, of the register
clock gates of release 1.1 (Phenakite-CDR specification, Sections 7.1 and
11.2), made against the RTL of the change before its first layout. The register
clock gates were taken out of the RTL again before release 1.1 (Phenakite-CDR
specification, Section 11.2), so rows G1 to G4 no longer apply to the
release; the flow keeps the fixes of G1 and G3 for gates. Rows E1 to E13
come from a fourth reading, of the lost-alignment flags of release 1.2 and
their ECO (Phenakite-CDR specification, Section 15), by a reader who got
only the requirements and the plan of the change with its scripts, before
the ECO's first complete run. Rows V1 to V13 come from a fifth reading, of
the spare cells and revision ID of release 2.0 (Phenakite-CDR
specification, Section 16) and of the newly specified loss cycle, by a
reader who got only the requirements and the plan with its draft scripts,
before the first layout with spares. Rows W1 to W14 come from a sixth
reading, of release 2.1's metal-only change (Phenakite-CDR specification,
Section 17), by a reader who got only the requirements and the plan with
its draft scripts, before the change's first trial was signed off. Every
other fix is now part of the
Phenakite-CDR specification and, where it is seen at the ports, of the
Phenakite-CDR interface specification. Rows X1 to X5 come from a seventh
reading, of the 150 MHz speed grade's plan (Phenakite-CDR specification,
Section 18), by a reader who got only the requirements and the plan.

The table gives each finding with the run that covers it. A name such as
``test=skew`` is a run of the top-level testbench, and ``make model`` runs the
Murphi models of the frame hand-off and the bank swap.

===  ========  ============================================  ============================================  ==============================
ID   Severity  Failing case                                  Fix                                           Covered by
===  ========  ============================================  ============================================  ==============================
R1   serious   A lane one cycle past the hand-off margin     Each lane holds four complete words,          Hand-off model
               completes all four words of its frame after   counting any holding register at the          (``make model``),
               next before the last port B read of their     deserializer. A bank is released at its last  ``test=skew``
               bank, so a 3-word FIFO loses a word.          port B read, and the core is sized for four
               Releasing a bank word by word does not help,  words.
               because any slot can read any word of any
               lane.

R2   serious   The index register reloads at edge 5 for the  Each read carries its own 5-bit bit number    ``test=crossbar``
               next slot while lanes 2 and 3 of the group    in registers at edges 2+k and 3+k.
               select their bits at edges 6 and 7, so 12 of
               the 24 outputs send the wrong bit.

R3   minor     Lock flags, map state and the per-lane        Status in four pages, selected by the         ``test=status``
               counters need about 218 bits, more than the   ``STATUS_PAGE`` register.
               128 slots of one status frame.

R4   minor     The throughput is exactly 800 Mb/s, so a      Workload senders at the nominal rate, and     ``test=workload``
               slightly slow sender or a float quotient      figures from integer counts over whole
               reads 799.99 and misses the goal.             output frames.

R5   serious   After a write, a swap, a second write and a   After each swap the shadow bank is refilled   ``test=update``,
               second swap, the first entry reverts,         from the active bank before further writes.   ``test=reset``, bank-swap
               because the shadow still holds the map of     A map-valid bit cleared by reset sends every  model (``make model``)
               two swaps back. A reset in mid-traffic        slot as 0 until the first swap (see also
               activates a stale or uncommitted bank, and    S4).
               after power-up the memories hold no map at
               all.

R6   serious   Entering or leaving ``bist`` with traffic     ``test_mode`` changes only in reset. The      Assertion in every run,
               running changes ``BIST_EN`` while port B      BIST sequencer idles every ``MEN`` for a      ``test=bist`` on RTL and the
               reads every cycle, against the macro rule of  cycle on each side of its ``BIST_EN`` edges,  final netlist
               no access in the cycle before and after such  the scan modes hold ``BIST_EN`` and ``MEN``
               a change. The kit's model does not check the  low, and each port's functional and BIST
               rule, and in shift the scan flops could       clocks share one net.
               toggle ``BIST_EN`` and ``MEN``.

R7   serious   Static user data repeats a header look-alike  Lock only on a header sequence that static    ``test=lookalike``
               at exactly frame spacing and gives a stable   data cannot imitate (S1). Configuration only
               false lock in about 10% of acquisitions. On   from an aligned lane 0, with a CRC-16, and a
               lane 0 a look-alike of the configuration      failing packet is discarded and counted.
               type reconfigures the chip.

R8   serious   At 200 ppm relative drift the picker's phase  Decisions 3, 4 or 5 cycles apart, so that     ``test=ppm``
               wraps every 5,000 bits. With one decision     every sender bit gives exactly one decision.
               every fixed four cycles each wrap drops or
               repeats a bit inside a frame, about 160,000
               lost frames per second over the 24 lanes.

R9   serious   A die margin of 295 um per side cannot hold   About 350 um per side, giving a die of about  ``scripts/check_floorplan.py``
               the seal ring, the pad-to-seal spacing, the   3,825 x 1,742 um.                             on the floorplan run
               bond pad (70 um), the pad (180 um) and the
               core ring, so the core loses about 100 um of
               height.

R10  serious   The core was sized for three FIFO words       Core sized for 0.69 mm2 of cells, about       First synthesis count,
               (0.62 mm2 of cells), but four are needed      3,125 x 1,042 um.                             ``scripts/check_floorplan.py``
               (0.69 mm2). Utilization rises to 54% and the                                                (utilization 52%)
               tier stack is taller than the core.

R11  serious   Lanes 8 to 15, under the centre column, sat   A 290 um receive band with the lanes spread   Placement density and
               in a 230 um band at 71% starting density,     evenly over the full width (about 55%), and   global-route congestion in the
               about 83% after clock tree and repair.        a thinner transmit band and central channel.  first full sign-off run

R12  serious   Shift groups cut as fixed geometric thirds    Group boundaries set by flop count.           Chain balance check on the
               leave the configuration, status, test and                                                   scan netlist (within 5%)
               reset flops in the west third, whose chains
               come out 7 to 14% longer than the east
               third's.

R13  serious   Macro data and mask inputs need about 1.0 ns  Shared nets for replicated macro inputs,      Hold-buffer share script on
               of hold at the slow corner and 0.4 ns at the  hold repaired once ahead of the fan-out,      the routed design (under 8%)
               fast one. The roughly 1,700 flop-driven       unused inputs tied, and a budget of about 2%
               macro pins would take about 8.6% of cell      at macro inputs, 3% on scan paths and the
               area in delay cells alone.                    rest on functional paths.

R14  minor     The output pad's Liberty limit of 2.1 pF is   The outside pad pins are listed as macro      Electrical check in the first
               below the 10 pF board load, so the            pins in the sign-off configuration.           full sign-off run
               electrical check fails on every output.

S1   serious   A user signal that toggles every frame, with  The sequence bit follows the sender's PRBS7.  ``test=lookalike``
               static slots imitating the sync and type      A lane locks after 16 headers, the last nine
               fields, passes the alternating-parity check   matching the predicted bit, and checks every
               and holds a lane in false lock.               header after lock.

S2   serious   Configuration packets are stored and routed   Configuration frames are not stored, and      ``test=status``,
               as lane 0 user data, and status frames have   lane 0 repeats its previous data frame with   ``test=update``
               no stated time, so neither can be verified.   no slip counted. A status frame is sent only
                                                             in reply to a ``STATUS`` packet, in the
                                                             output frame in which that packet's frame
                                                             would appear.

S3   serious   With lane 0 lost as the reference, the timer  The timer follows ``REF_LANE`` while it is    ``test=lanes``
               free-runs up to 200 ppm away from the         aligned and otherwise the lowest aligned
               senders, and every healthy lane slips about   lane, taking the present phase as the new
               every 21 ms.                                  offset. It free-runs only while no lane is
                                                             aligned.

S4   serious   The first swap activates connection entries   Both banks are cleared to "send 0" after      ``test=reset``,
               that were never written, so the outputs       reset, before any packet acts. Source lanes   ``test=update``, bank-swap
               carry whatever the memories held at           24 to 31 send 0.                              model (``make model``)
               power-up.

S5   serious   A look-alike in the slots that fails its      The aligner follows up to two candidates at   ``test=lookalike``
               idle check is found again in every frame,     once, so the real header is followed while
               just after the real header has passed, and    the look-alike is checked. Found by the
               the lane never aligns.                        top-level testbench on the first RTL.

G1   serious   Every register gate hangs on group 0's        A gate and its flops form one unit with one   Placement checks,
               clock in the netlist. The placement step      group, the group boundaries fall between      ``make check-scan-shift``,
               stops on the first gate, and gated flops      units, and the gate's clock moves to its      ``make check-chain-balance``
               stitched into another group's chain would     group's gate.
               shift on the wrong edges (a 6-flop chain
               unloads after 5 pulses).

G2   serious   A gate in place of a leaf buffer adds 0.19    The gate takes the place of a trunk buffer    ``make check-clock-skew``
               to 0.41 ns to the gated flops' clock, which   and drives its flops through a leaf buffer
               takes insertion from 3.39 to about 3.6 ns     of its own, so the gated flops keep the
               and skew from 0.45 to about 0.65 ns.          number of stages.

G3   serious   The clock check and the tree balance walk     Both walk through register gates, so every    ``make check-clock-skew``,
               only through buffers, so the flops behind     flop but the three of the shift sequencer     which lists the flops of
               a gate are left out and the check passes on   is in a group.                                each group
               about 2,500 of 9,085 flops.

G4   minor     With the test enable at the scan mode, every  None. The test modes require every gate to    The testbench's workload
               gate is open in ``capture``, so a gate        pass the clock in ``capture``. The enables    and lane runs
               enable stuck low is not seen by any scan      are covered by the functional runs only.
               pattern (about 2,000 faults of enable
               logic).
E1   serious   The ECO works out a new register's shift      The group is fixed once, when the register    ECO stage check FLW-1112 on
               group from its place twice, for its clock     takes its clock, and the scan step uses it.   every chain member,
               and for its chain. A legalization between     Cells already legal are locked in later       ``make check-scan-shift`` on
               the two can move a register across the        legalizations, and the stage stops if any     the ECO database
               boundary at 1,552.68 um, so that it shifts    chain member's clock does not come from its
               on group 0's edges in a group 1 chain.        chain's group gate.

E2   serious   A new leaf buffer on the net above existing   The data and scan inputs of every register    Sign-off hold in every mode at
               leaves delays those leaves' registers a       under a clock net whose pins changed are      both corners on the ECO
               little. A hold miss on their inputs could     free for repair, as are all nets of new
               not be repaired, since those nets touch no    cells. New leaf buffers hang within 100 um
               new cell and were held.                       of their registers.

E3   serious   Repair may give a start cell on a free net    A start cell that repair gives a wider        Sign-off ``placement`` and
               a wider master of the same footprint, which   master gets its own back (FLW-1114).          ``frozen`` on the ECO
               then overlaps a locked neighbour or a
               restored fill cell.

E4   serious   The frozen placement counts the 135 removed   The ECO stage lists every start cell that it  Sign-off ``frozen`` on the
               cells and the fill cells under new cells as   removes, and the ECO configuration names      ECO
               removed, and the ``except`` list named only   each of them under ``except``.
               the new registers and leaf buffers.

E5   serious   The detailed router also rips up neighbours   The goal is set from the count of the trial   Sign-off ``goals`` on the ECO
               of the routed nets, and the count of about    eco-03: 917 nets, of which about 280 are
               700 left out the inputs of removed cells,     neighbours that the router moved.
               the scan enable and the repair's nets.

E6   serious   Reuse of an old net by its value under        A net that is 0 or 1 in all but 32 of the     Sign-off ``equiv`` against the
               1,024 random patterns can pick an unrelated   1,024 patterns is never reused. The           patched RTL's netlist
               net that is constant under them, and an       sign-off's equivalence check proves the
               input whose function changes only rarely      layout against the new netlist.
               is judged unchanged.

E7   minor     Registers that Yosys names after another      The difference stops unless every added       ``eco_diff`` in the ECO stage,
               name of their output net cannot be paired,    register matches the plan's pattern           seen to stop on a wrong
               and the ECO would remove and add them.        (``lost_flag``) and none is removed.          pattern

E8   minor     If the registered aligned flags had no        They are reset with the output timer, so a    ``test=reset``, resets of one
               reset, a one-edge reset while a lane is       reset shows no loss.                          and two cycles with lanes
               aligned would set its flag.                                                                 aligned

E9   serious   The change came without model or testbench    The model and the testbench gained the        ``test=status``,
               patches, so no rule of Section 13.5 was       flags, the clear at E + 3 and E + 4, losses   ``test=reset``, ``test=lanes``
               tested.                                       on lanes 0 and 23 and resets in mid-traffic.

E10  minor     The ECO reads ``ECO_HOLD_MARGIN`` from the    None needed. The flow settings export it.     The ECO stage's log
               environment.

E11  minor     Antenna repair stops after two rounds and     Up to five rounds, and the stage stops with   Sign-off ``antenna``
               does not fail on what is left.                an error on any violation left.

E12  minor     The chain balance is not checked after the    The stage stops if the chains are more than   ``make check-chain-balance``
               stitching.                                    5% apart (FLW-1111).                          on the ECO database

E13  minor     The plan put the status frame register west   The counts and regions of Section 15.2 are    Section 15.2
               of the group boundary, but it spans both      taken from the ECO's own log.
               sides.

V1   serious   Hold repair or design repair buffers a spare  Q may reach exactly one scan input or scan    ``make check-spares`` on the
               flop's Q on its way to the next scan input,   output mux through buffers and delay cells    final database; ``make
               or resizes the flop to sdfrbpq_2, and a       only, and any drive of sdfrbpq counts as a    check-fault-spares``
               check that wants Q on a scan input and one    spare flop. The map gives the cell it has.
               master fails on a correct layout.

V2   serious   A fix that joins a spare flop's RESET_B to a  RESET_B stays tied. A reset is built in D     ``make check-spares``
               reset net gets a flop that the chain's data   from a spare nor2 or and2, and the spare
               clears in ``shift`` and that resets one edge  check fails if RESET_B leaves its tie.
               before every other register in ``func``,
               since all resets are synchronous.

V3   serious   A 4-bit register with load enable and         Unit sites add three mux2, two nor2 and one   Specification, Section 16.2;
               synchronous reset needs four selects and      xor2, enough for a 4-bit enable register      ``make check-spares`` counts
               four reset gates, and a 4-bit counter four    with reset or a 2-bit counter in one          them
               toggles. One cluster of the first plan held   cluster.
               one mux2 and one xor2, so such a fix needed
               two clusters, and map port 2 had no second
               one within 275 um.

V4   serious   A fix takes a spare flop of the neighbouring  Every cluster holds one                       Specification, Section 16.4;
               group. With the trees 0.6 ns apart, a path    sg13g2_dlygate4sd3_1. A fix between groups    sign-off hold of the fix
               of two gates between the groups misses hold   is signed off at both corners like any
               by about 0.29 ns at the fast corner, and no   other.
               cluster cell could close it.

V5   minor     The gate areas of the first cluster table     Table and totals recomputed from the cell     Flow message FLW-1003 and the
               added up to 123.4 um2, not 143.4, the unit    sizes for the final clusters: 303.0 and       placement check's spare area
               clusters had 5 ties, not 6, and the spare     527.9 um2, 42,257 um2 in all.
               area of 39,050 um2 followed from neither.

V6   minor     The 52.5% bound on the starting utilization   The count after tie sharing at global         ``make check-utilization``,
               was stated nowhere else, and the floorplan    placement is judged, under 52.5%, and the     ``make
               check still judged the floorplan's count of   floorplan's count is still reported.          check-fault-utilization``
               52 +-2%.

V7   minor     The sites were chosen on release 1.1's        The spare check measures, for each unit's     ``make check-spares``
               placement, and a unit cluster takes more      registers on the final database, the
               than the 400 um2 that a site needed free.     distance to the nearest site and to four
               Nothing would show that release 2.0's units   spare flops, and fails above 300 and 330 um.
               still find their spares within the stated
               distances.

V8   minor     A site's cells were placed from its point as  Each cluster is centred on its site.          ``make check-spares``
               the south-west corner, so the far cells of a  Legalization spreads a cluster by up to
               unit cluster stood about 40 um away before    about 45 um, so the check allows 60 um from
               legalization, against a check radius of 30    the site's point.
               um.

V9   serious   No rule tied cycle numbers to edges. Section  Interface specification Section 13 states     ``test=status``: losses in
               4.2's cycle W + 3 and Section 13's third      that cycle k begins at edge k.                cycles S and S + 1 of a status
               cycle after an edge agree only if cycle k                                                   frame's start S
               begins at edge k, and a loss next to a
               status frame's start flips its expected
               outcome under the other reading.

V10  minor     Lane 0 loses alignment in the start cycle of  Interface specification Section 13.3 states   ``test=status``
               a status frame. Section 13.3 discards frames  the boundary as the RTL has it: a status
               not yet started and Section 13.5 says a       frame whose start S is L - 2 or earlier is
               frame starting in cycle L shows the loss,     sent, one whose S is L - 1 or later is
               but which applies was not stated.             discarded.

V11  minor     Section 16 cited a serpentine order that      Section 8 describes the group boundaries by   ``make check-chain-balance``,
               Section 8 did not describe, and Section 8     flop count with spares, the halves and the    ``make check-scan-shift``
               said nothing of spare flops in the groups     serpentine.
               and chains.

V12  minor     Section 15.1 still said in the present tense  Section 15.1 records release 1.2's method in  Documentation
               that release 1.1's RTL stays as it is and     the past tense and names its commit in the
               that ``make eco-source`` applies the patches  README.
               in ``eco/``, which release 2.0 removes.

V13  serious   In a draft of the Makefile the targets        The targets were restored before the first    ``make test`` in CI from a
               ``early``, ``test``, ``pinout`` and           commit of the change.                         clean checkout
               ``signoff`` had been removed while ``ci``
               still named them.

W1   serious   The plan moved ``_50033_``, the inverter of   ``_50033_`` stays. A spare inverter and       Testbench ``status`` (bit 2
               ``count_clear``, to the new register.         ``buf_4`` on the new register's Q drive       with counts unchanged) on the
               Synthesis shares it: through ``fanout29118``  ``place23604``, ``place23606``,               final netlist, sign-off
               it reaches the 24 flag gates and 12 counter-  ``place23607`` and three flag gates, and      ``equiv`` and ``rtl``
               clear gates of lanes 2, 3, 5 to 9, 11, 14,    ``_60765_`` goes back onto ``net29117``
               18, 22 and 23, so a bit-2 clear would also    (Section 17.2).
               clear those lanes' counters.

W2   serious   ``[frozen]`` holds unchanged what its         ``layers`` lists the held layers, Cont and    Sign-off ``frozen`` layer
               ``layers`` name, so listing the seven         the top layers. The changed masks are judged  items, ``make metal-xor``
               changed masks fails a correct change and      by ``nets_rerouted`` and the GDS comparison
               leaves Metal5 and the top layers uncompared.  (Section 17.9). Via4 and Metal5 were held
                                                             too until trial metal-06 showed two rerouted
                                                             nets leaving them (Section 17.6).

W3   serious   The route stage's second round routes held    The first trial's violations came from        Sign-off ``goals``, the route
               neighbours again (two in the first trial),    ``count_clear``, which no longer changes. A   stage's log
               against the request that every other wire is  neighbour that must still move is counted,
               held, and a neighbour on Metal5 would lose    and ``nets_rerouted`` is bounded at the
               it.                                           changed nets alone, so any neighbour fails
                                                             the goal.

W4   serious   Every comparison is made with release 2.0 as  ``make base`` stops unless the rebuilt        ``make base`` in the release
               rebuilt now. A changed tool would give        databases after fill and at the end have the  run
               another base layout, and the change would     checksums of release 2.0's release runs.
               still pass against it.

W5   minor     The edit stage compared the spare map's       The stage compares the centre of the cell's   The edit stage's log (FLW-1207
               place, the cell's centre, with the            box.                                          for every row)
               database's lower-left corner, and would stop
               on the first spare.

W6   minor     The route stage checked no antenna, and a     The route stage runs the antenna check on     The route stage's log, sign-
               long new net on one gate input could exceed   the routed nets and stops on any violation.   off ``antenna`` and
               the ratio with no diode to fix it.            Sign-off checks routing and antennas on the   ``routing``
                                                             whole chip.

W7   minor     The pending row of the bond-pad ports covers  A row ``phenakite_metal:routing:top_layer``   The change's sign-off verdict
               the configuration ``phenakite`` only, so the  with the same ``tool:`` reason. ``make
               change's sign-off would end FAIL.             check-top-layer`` runs on the change's
                                                             database.

W8   minor     Nothing showed the GDS comparison failing.    ``make metal-xor-fault`` runs it with only    ``make metal-signoff``
                                                             Metal1 allowed and expects it to fail naming
                                                             Metal2.

W9   minor     The requirements keep a frozen design's RTL   The request puts the function in ``rtl/``,    ``make base`` against the
               as it is, with an ECO's changes as patches.   and release 2.0 is built from its own         recorded checksums
               Here ``rtl/`` holds release 2.1, so the       commit, which keeps its RTL and scripts
               checkout's own full flow would lay out a 2.1  whole (Section 17.1).
               base that is never made.

W10  note      Section 17.2 said that no net carries the     Section 17.2 now says that no net holds the   Section 17.2
               decode and a data bit together, but the D     OR of two bits under the decode.
               nets of ``count_clear`` and
               ``clear_counters`` do.

W11  note      The plan took the second nor2 and the flop    Those spares come from ``config_unit_b``,     ``make check-spares`` with the
               from lane 0's aligner site, which Section     the configuration unit's own second site.     plan
               16.1 keeps for that aligner.

W12  note      Section 17.4 argued hold from the long data   Section 17.4 names the decode tap, and the    Sign-off hold at both corners
               path, but the shortest path into the          release record gives its hold slack.
               register is the decode tap.

W13  note      The reason of the common ``[[inserted]]``     Both now speak of unused spare flops, and     Sign-off ``equiv``
               entry and Section 16.9 still said that a      Section 17 says that equivalence pairs
               spare flop's Q reaches only scan inputs.      ``flag_clear`` with the spare flop by
                                                             function.

W14  note      Metal4 and Via3 change only because the two   Not done, since the router routes a net       The mask comparison
               data bits are routed again whole. Keeping     whole. Section 17.6 says so.
               their held parts would hold two more masks.

X1   serious   Section 8 puts every flop in the shift group  The scan grouping puts every capture and      Floorplan and scan check in
               whose region holds its place, and the         reduction register of Section 18.2 in its     CI, seen failing once on a
               boundary of groups 0 and 1 lay at x =         macro's group, on that group's tree and       register moved across a
               1,552.68 um in release 1.1 (Section 15.2),    chain, whatever its place, and counts it      boundary. Sign-off of the 150
               inside column 0 (x = 881 to 1,584 um). The    there when the boundaries are set. The        MHz configuration on the first
               pins ``B_DOUT[30]`` and ``B_DOUT[31]`` of     floorplan and scan check fails when such a    release 3.0 layout, setup
               both column-0 frame stores stand at x =       register is clocked or chained by another     slack of every macro capture
               1,564 and 1,582 um and ``A_DOUT[31]`` at      group than its macro.                         path
               1,565 um, so their capture registers within
               40 um fall in group 1 while the macro takes
               group 0's gate. The common clock path then
               ends at or before the group gates, and the
               derates on the two branches below it, 2 to 3
               ns each, take 0.20 to 0.30 ns. The capture
               keeps 0.18 to 0.28 ns less the arrival
               difference d at 6.666 ns, where 0.6 ns is
               allowed between groups.

X2   minor     The slack of +0.373 ns in Section 18.2 takes  Section 18.8 states the 0.10 ns target on     Path classes at global route
               the macro clock 0.10 ns late, but no derate   the derated arrivals that the setup check     (``PATH_CLASS_STAGE=5_1_grt``)
               on the two clock branches below their common  uses, after common path removal, and adds     on the first release 3.0
               point. Where the macro pin and its capture    0.25 ns of clock slew at the macro pins to    layout, and sign-off setup of
               registers part at a tap, with branches of     the tree targets. The macro clock pin hangs   the 150 MHz configuration
               about 1.2 ns as in Section 17.10, the 5%      on a buffer that also drives leaves of its
               derates take another 0.09 to 0.12 ns. A       capture registers.
               macro clock slew of 0.35 ns instead of 0.25
               ns adds 0.03 ns, and the capture keeps about
               +0.22 ns.

X3   minor     Two wire estimates of Sections 18.2 and 18.4  The tables take the lengths from the pin      Path classes at global route
               take 0.4 mm. The capture register of field 0  places in the macros' LEF and from the        on the first release 3.0
               stands at the connection memory's pins, on    placed registers. No design change is         layout
               the far side of both macros from ``B_ADDR``,  needed.
               about 0.8 mm of route around them (0.6 ns
               rather than 0.29 ns). Column register 0,
               placed at x = 939 um, is 0.68 mm from the
               ``A_DIN`` pins at x = 1,572 um (0.50 ns).
               The paths still keep about +3.8 and +5.4 ns.

X4   minor     Three classes of Section 18.1 stand at        Section 18.1 names the register for each of   Path classes at global route
               +0.221 to +0.292 ns at global route and are   the three classes, as it does for the         (``PATH_CLASS_STAGE=5_1_grt``)
               left to repair, while Section 18.2 gives 0.1  hand-off, and any class still under +0.25 ns  on the first release 3.0
               to 0.2 ns of setup movement in routing. The   at the global route of the first release 3.0  layout, then routed sign-off
               fallback for the lane hand-off, a word valid  layout gets it in the RTL before that layout  setup of the 150 MHz
               computed a cycle ahead, is a change of the    is routed.                                    configuration
               RTL, so a miss after routing needs a new
               synthesis and layout.

X5   minor     Section 2 gives the phase picker an 8-sample  Section 2's row names the 4-sample window     ``test=ppm`` at 6.666 ns for
               history and a phase index 0 to 3, while       and the count to the next decision.           the one-cycle loop
               Section 18.3 times a 4-sample window, a
               3-bit count and the decided bit, as the RTL
               holds them. A reader who times the picker
               from Section 2 looks for registers that do
               not exist.
===  ========  ============================================  ============================================  ==============================

2 Checked and found sound
=========================

The following were recomputed in the same readings and need no change: the
widths and addressing of the frame stores and connection memories, the macro
area, the 7-cycle read path, the output path of about 8.7 ns against 12 ns,
the input pad delay against 2.5 ns, the reset and scan pad budgets, the IR
arithmetic (2% at 1.25 times the power is 1.6% at the power), the drain of 96
waiting words on the write bus, the tracking range of the idle count, the pad
count and pitch, and the clock insertion of about 3.0 to 3.3 ns against 3.5 ns,
which leaves little room.
