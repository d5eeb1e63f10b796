.. ------------------------------------------------------------------
.. specification.rst      Design, floorplan, clocking and budgets
.. ------------------------------------------------------------------

===========================
Phenakite-CDR specification
===========================

1 Design
========

Phenakite-CDR is a 24-lane pin bridge for FPGA-prototyping and logic-analyzer
boards, built in IHP SG13G2. Each input lane carries time-multiplexed emulator
signals from a sender on another board, which runs on its own oscillator
(±100 ppm) and forwards no clock. The chip oversamples each input pin four
times per bit on a 133.33 MHz core clock (7.5 ns), finds the lane's frames,
deserializes them and writes each frame into six identical frame stores. Six
connection memories then pick, for each of the 24 output lanes and each of its
128 slots, one bit out of the 3,072 stored, and the serializers send it.

The chip is flat. Its one sign-off level, ``phenakite``, holds the pad ring,
12 SRAM macros and about 32,000 standard cells. What is seen at the ports and
registers is specified in the Phenakite-CDR interface specification, which
governs wherever the two documents could be read differently.

2 Units
=======

The units are listed below in data-flow order. A per-lane unit is built 24
times and a per-group unit 6 times, where group *g* serves output lanes 4 *g*
to 4 *g* + 3.

=====================  ======  ==================================================
Unit                   Count   Function
=====================  ======  ==================================================
Input synchronizer     24      Two flip-flops behind the synchronizer wrapper,
                               placed at the input pad
Phase picker           24      4-sample window and a 3-bit count to the next
                               decision, majority decision over the window, early and late
                               from the window halves, dead band. Decisions are
                               3, 4 or 5 cycles apart, so a phase wrap neither
                               drops nor repeats a bit while the sender is
                               within 1,800 ppm of the nominal rate, whatever
                               the data. Decision and phase update close in one
                               cycle
Frame aligner          24      Header search, PRBS7 sequence check and frame
                               lock, slot counter, 32-bit deserializer, idle
                               bits, slip and header-error counters
Elastic FIFO           24      ``FIFO_DEPTH`` words of 32 bits, each with the
                               bank tag of its frame
Write collector        3 + 1   Three round-robin collectors of 8 lanes, one
                               merge stage, registered write bus to the six
                               frame stores
Frame store            6       Two-port 256x32 SRAM. Port A writes and port B
                               reads one word per cycle
Connection memory      6       Single-port 256x48 SRAM holding an active and a
                               shadow bank of four 12-bit source indices per
                               slot
Slot reader            6       Index register, read-bank select, frame-store
                               read, 32-to-1 bit select
Serializer             24      Output register, header and idle insertion,
                               output pad drive
Output frame timer     1       Bit and slot counters, idle count, reference
                               lane choice, bank swaps
Configuration          1       Packet decoder on lane 0 with CRC-16, one-packet
                               queue, lane registers, shadow writes, swap, copy
                               of the new active bank, bank clearing after reset
Status                 1       Status frame on output lane 0 in reply to a
                               ``STATUS`` packet, in four pages, with a
                               sticky lost-alignment flag per lane (from
                               release 1.2) and the revision ID (from
                               release 2.0)
Memory BIST            1 + 6   March sequencer on the core clock and one compare
                               agent per group, driving the macros' BIST ports
                               from a few shared pattern nets
Test control           1       Mode decode, clock mux, three shift-group clock
                               gates, one-hot shift sequencer on ``test_clk``
Reset                  1       Reset register at the pad and a registered
                               reset tree
=====================  ======  ==================================================

3 Frames and system timing
==========================

3.1 Frames
----------

A frame is an 8-bit header, 128 slot bits and 1 to 3 idle bits, sent at one bit
per four core cycles (33.33 Mb/s). With the nominal two idle bits it lasts 138
bits, or 552 cycles (4.14 us). The header holds a sync field, the frame type
and one bit of the sender's PRBS7 sequence (Phenakite-CDR interface
specification, Section 3).

A lane is aligned after 16 consecutive headers at frame spacing, of which the
last nine carry the predicted sequence bit. It then checks every header and
searches again after three consecutive header errors. The header carries a
PRBS7 bit rather than a parity bit that alternates from frame to frame. A user
signal that toggles every frame, with static slots that imitate the sync and
type fields, passes an alternating check and holds a lane in false lock, but
it cannot follow the PRBS7 sequence (Phenakite-CDR design review, row S1).

Configuration frames are accepted only from lane 0 while it is aligned, and
their packets carry a CRC-16.

3.2 System timing
-----------------

Every sender in a system sends one frame per system frame period. Its bit
clock runs free, and it holds the frame period by sending 1, 2 or 3 idle bits.
The chip does the same at its outputs. All input lanes therefore run at the
output's average frame rate and differ from it only in phase, by any amount.

The output frame timer follows a reference lane. The reference is the lane
named by ``REF_LANE`` (0 after reset) while that lane is aligned, and
otherwise the lowest-numbered aligned lane. The timer picks the idle count of
each output frame to hold the distance from the followed lane's frame start to
the next output frame start near an offset, within the bounds of interface
specification, Section 6. Only while no lane is aligned does it free-run with
two idle bits.

A change of reference must not move the output frames. Every sender wanders by
up to a bit around its mean phase as it inserts idle bits, so an offset taken
from one frame start of the new reference would carry that wander, and a run
of changes would add it up until healthy lanes slip. The output timer
therefore keeps, for every aligned lane, its distance to the output frames
modulo 24 cycles (552 is a multiple of 24). The distance is first taken at the
lane's first frame start after it aligns, then replaced by the lane's mean over
64 of its frames, by one averager that visits the lanes in turn. A new
reference's offset is its kept distance, read as the value within 12 cycles of
its present distance.

A lane that aligns again takes its kept distance against the output frames as
they then stand. If those frames followed another lane that had itself just
aligned again, the new distance would carry that lane's drift, and references
that are lost and found in turn would walk the output frames by it each
round. A lane therefore takes its kept distance only while the timer follows
a settled lane, one that has held its own distance for 32 to 64 output
frames, and only once the output frames have reached that lane's offset. The
timer follows the lowest-numbered settled lane until the reference has a kept
distance (interface specification, Section 6). The kept
distances take 24 registers of 7 bits with two settling flags each, and the
averager about 40 registers.

A sender that stops leaves its lane aligned for three more frames, in
which the lane takes a header after each run of four idle zeros to keep its
frame timing. Those headers are 8 cycles later each frame, and a timer that
followed them would move the output frames by up to 12 cycles, half the
modulo-24 range, before the next lane's kept distance is read. The timer
therefore measures only frame starts that the sender timed, headers after 1
to 3 idle bits on a lane whose last header passed its checks, so a stopped
sender moves the output frames not at all and a failing one by at most one
bit (interface specification, Section 6).

The reference is not tied to one lane. With lane 0 lost, a timer free-running
200 ppm away from the senders would make each healthy lane slip once per frame
period divided by 200 ppm, about every 21 ms (design review, row S3).

4 Frame hand-off
================

Each lane writes its frames alternately into its own two banks of the frame
store. The output frame reads, for each lane, the bank named by that lane's
read-bank bit, which changes only at output frame starts. When a lane becomes
aligned, its first complete data frame goes into the first output frame that
starts at least 40 cycles after the frame's last word has been written. From
then on each input frame goes into the output frame after the one that carried
the frame before it.

The margin is derived below. A lane can become aligned at one end of its
wander and drift to the other, so the wander counts twice, as the hand-off model
showed (Section 14.2).

===============================  ======  =======================================
Term                             Cycles  Source
===============================  ======  =======================================
Write path after the pop         5       Collector, merge and column registers
One round of the write arbiter   24      Round robin over 24 lanes
Wander, two idle bits            8       One idle bit either way
Total                            37      Rounded up to 40
===============================  ======  =======================================

The crossbar can read any word of any lane in any slot, so a lane does not
write into a bank before the current output frame's last port B read of it
(lane 3 of slot 127), and a bank cannot be released word by word. The words of
the next frame wait in the elastic FIFO until then. A lane that misses an
output frame by one cycle beyond the margin completes all four words of its
frame after next before that read. Each lane therefore holds four complete
words, counting the FIFO entries and any holding register at the deserializer.

A lane whose phase wanders by more than the margin, because its sender is off
the system frame rate, repeats or drops one frame whole and counts a slip.
Slots taken from a lane that is not aligned, or that has not delivered a frame
since it aligned, are sent as 0.

4.1 Configuration and status frames
-----------------------------------

A configuration frame on lane 0 takes its place in the frame order but is not
stored. The output frame in which it would appear shows lane 0's previous data
frame again, and no slip is counted. Configuration bits therefore never reach
an output as user data.

A status frame is sent only in reply to a ``STATUS`` packet. Output lane 0
sends it in place of its routed slots, in the output frame in which the
packet's own frame would have appeared, so its time follows from the hand-off
rule. Both rules close a gap in which packets were routed as lane 0 user data
and status had no stated time (design review, row S2).

Release 1.2 adds a lost-alignment flag per lane to page 0 (Phenakite-CDR
interface specification, Sections 9 and 13.5). The status unit sets a lane's
flag when the lane's aligned flag falls and holds it until ``COUNT_CLEAR``
bit 0 or reset. It needs the aligned flags of the cycle before, and the
output timer already registers them for the reference choice, so the unit
takes that register's output and adds only the 24 flag registers. The page
shows the flag register ORed with the loss of the present cycle, so a status
frame that starts in the cycle of a loss shows it, and a loss in the cycle of
a clear sets the flag after the clear.

Release 2.0 adds the revision ID to page 0, slots 80 to 95. Its base part is
a constant of the RTL and its metal part comes from eight tie cells that a
metal-only change can flip one by one (Section 16.5).

5 Memories
==========

The 12 macros are the kit's, with one wrapper per type. The frame stores hold
the frames and the connection memories hold the map. Their sizes and
orientations are listed below.

===================================  =====  ================  ==========  ===============================
Macro                                Count  Size (um)         Area (um2)  Orientation
===================================  =====  ================  ==========  ===============================
``RM_IHPSG13_2P_256x32_c2_bm_bist``  6      702.83 x 136.97   96,267      Lower row MX, upper row R0,
                                                                          pins facing the central channel
``RM_IHPSG13_1P_256x48_c2_bm_bist``  6      596.48 x 118.78   70,850      Lower row R0, upper row MX,
                                                                          pins facing the nearer band
===================================  =====  ================  ==========  ===============================

The macros take 1,002,700 um2 in all. Their addresses and words are made up as
follows.

==========================  =======================================================
Item                        Composition
==========================  =======================================================
Frame store address         {bank, lane[4:0], word[1:0]}, 192 of 256 words used
Frame store word            Slots 32 *w* to 32 *w* + 31 of one lane's frame
Source index                {lane[4:0], slot[6:0]}, selecting word slot[6:5] and
                            bit slot[4:0]. Source lanes 24 to 31 send 0
Connection memory address   {bank, slot[6:0]}
Connection memory word      Four 12-bit fields, field *k* for output lane 4 *g* + *k*
==========================  =======================================================

Each of the six frame stores holds both banks of all 24 lanes. Each connection
memory is read once per slot, every fourth cycle, and a shadow entry is
written through the bit mask in one of the three free cycles. A swap takes
effect at an output frame start. In the output frame after a swap, each
word that the slot reader takes from the new active bank is also written into
the shadow bank in a free cycle, so the copy takes 128 writes and no extra
reads, and ends within that frame. Configuration writes wait for the copy, so
an update changes only the entries it writes.

After reset both banks are cleared to "send 0" (source lane 31) before any
packet acts. The 256 clearing writes take the free cycles, about 342 cycles
in all. The map is invalid until the first swap, and every slot bit is then
sent as 0. The map-valid bit alone would let the first swap activate all
entries that the host did not write (design review, row S4).

6 Pipelines
===========

6.1 Read path
-------------

The read path of one group is shown below, with edges counted from the
connection-memory read of a slot. Lane *k* of the group (*k* = 0 to 3) is read
*k* cycles after lane 0, so its output bit changes *k* cycles later.

=====  ==========================================================  ==========================
Edge   Stage                                                       Place
=====  ==========================================================  ==========================
0      Connection memory reads the active bank at the slot         Connection memory
1      Index register (48 bits)                                    Connection memory pins
2+k    Frame store port B reads {read bank of lane, lane, word}    Central channel
3+k    Frame-store data register (32 bits)                         Central channel
4+k    Bit select, header and idle insertion, output register      Transmit band, at the pad
=====  ==========================================================  ==========================

The longest path, for lane 3, reaches the output register at edge 7. The index
register reloads at edge 5 for the next slot, before lanes 2 and 3 select their
bits, so each read carries its own 5-bit bit number in registers at edges 2+k
and 3+k.

6.2 Write path
--------------

The write bus carries {address[7:0], data[31:0], valid}. A word at the head of
a FIFO passes its collector, the merge register and one repeater register per
column before port A registers it, about four cycles in all. The port takes one
word per cycle. The peak demand comes at the last read of a bank, when each
lane may have four words waiting (96 words), and drains in under 100 cycles. A
lane's next word completes at least 41 bits (164 cycles) after its last
waiting one. The frames due at the next output frame are in the other bank and
were written before the burst began, so it delays none of them beyond the
margin.

7 Clocks, resets and modes
==========================

7.1 Clock structure
-------------------

``core_clk`` and ``test_clk`` come from their own pads on the west edge and
are asynchronous to each other. They meet in one clock mux near the west edge,
selected by the mode. Its output feeds three group clock gates, one per shift
group, and each drives the clock tree of its group's region (Section 8). Each
macro takes the gate of the group whose region holds its column. There are no
other clock gates.

In ``shift`` the group gates' enables come from a one-hot sequencer on
``test_clk``, so that group *g* pulses on test-clock edges 3 *n* + *g* and no
two groups switch together. Edge 0 is the first edge at which ``scan_en`` is
high. In the other modes the gates' test enables hold all three open.

7.2 Modes
---------

The modes are listed below. Their names are the sign-off mode names.

===========  =============  ===========  ==============================  ================================
Mode         ``test_mode``  ``scan_en``  Clock at the registers          Function
===========  =============  ===========  ==============================  ================================
``func``     00 or 11       0            ``core_clk``                    Normal operation
``bist``     01             0            ``core_clk``                    March test of all 12 macros
``capture``  10             0            ``test_clk``, all groups        One capture pulse
``shift``    10             1            ``test_clk``, staggered groups  Each group shifts on every third
                                                                         edge (16.67 MHz)
===========  =============  ===========  ==============================  ================================

``test_mode`` may change only while ``rst_n`` holds the logic in reset, and
each mode holds it by case analysis. The tester's sequence for a change is
given in the Phenakite-CDR integration notes, Section 4.2.

7.3 Resets
----------

``rst_n`` is a synchronous, active-low reset. One register at its pad samples
it on every edge of the registers' clock, and two further register stages fan
it out as the reset tree, with one output register for each lane, each output
group, the control units and the memory self-test. With edge *l* the first
edge that samples ``rst_n`` low and edge *h* the first after it that samples
``rst_n`` high, the logic is in reset at edges *l* + 3 to *h* + 2, and every
unit enters and leaves reset at the same edge. The reset tree samples the mode
only while it holds reset, and it releases only the side that the mode uses.

A reset of each clock domain does what is listed below.

==========================  ====================================================================
Domain                      Reset
==========================  ====================================================================
``core_clk`` (``func``)     ``rst_n`` clears every lane's lock, FIFO, hand-off queue and
                            counters, empties the write path, restarts the output frame timer
                            free-running, discards the executing and the waiting packet and any
                            status frame not yet sent, sets the registers, makes the map invalid
                            and sets the active bank to 0. Once the reset ends, both
                            connection-memory banks are cleared before any packet acts. The
                            self-test logic stays in reset
``core_clk`` (``bist``)     ``rst_n`` restarts the self-test, which runs once the reset ends.
                            The functional logic stays in reset for as long as the mode lasts
``test_clk`` (``capture``)  Every register runs on ``test_clk``, and ``rst_n`` acts through the
                            same tree on its edges
``test_clk`` (``shift``)    ``rst_n`` has no effect, since the reset registers shift with their
                            chains
Shift sequencer             Not reset by ``rst_n``. It is set to its first state at every
                            ``test_clk`` edge at which ``scan_en`` is low or the mode is not a
                            scan mode
==========================  ====================================================================

A reset of either domain leaves the other as it is. ``rst_n`` does not touch
the shift sequencer, and the sequencer's first state changes no other
register, since outside ``shift`` the gates' test enables keep all three
gates open whatever its state.

No port accepts a transfer while the logic behind it is in reset. While the
core logic is in reset no input bit is decided, so no frame and no
configuration packet on lane 0 is received, no status frame is sent and every
output is at the idle level 0. Lane 0 and the configuration unit leave reset
at the same edge, and lane 0 then needs 16 headers to align, so the first
packet after a reset always finds the clearing done. A macro access
registered at edge *l* + 2 still completes at edge *l* + 3, and no later one
starts. The cycle-level outcome is given in the Phenakite-CDR interface
specification, Sections 11 and 13.

7.4 Memory test enable
----------------------

The macros must not be accessed in the cycle before or after their
``BIST_EN`` changes. The kit's simulation model does not check this, so the
design keeps the rule by construction. The BIST sequencer holds all ``MEN``
and ``BIST_MEN`` low for one cycle on each side of its ``BIST_EN`` edges, and
the functional logic is held in reset in ``bist`` mode, so the bank
clearing never runs there. The scan modes hold
``BIST_EN`` and all ``MEN`` inputs low. ``A_CLK`` and ``A_BIST_CLK``, and the B
pair, share one clock net. An assertion in the memory wrappers checks the rule
in every simulation run.
``A_DLY`` and ``B_DLY`` are tied high.

8 Test
======

Scan flops replace all flops except the synchronizers' first stages and the
shift sequencer. There are six chains in three groups. Group *g* is the *g*-th
of three contiguous regions from the west, and it holds chains 2 *g* and
2 *g* + 1. The region boundaries are set by flop count, so that each holds a
third of the flops. Fixed geometric thirds would leave the configuration,
status, test and reset flops in the west third and make its chains 7 to 14%
longer. No chain crosses a group, and chain lengths are within 5% of each
other. At the estimated 7,100 flops a chain holds about 1,180.

The groups and chains are formed after global placement. The boundaries
split the scan flops by count, spare flops included, and each group is cut
at its median x into its two chains. A chain runs in a serpentine over its
half, south to north in bands of about twice the mean flop spacing,
starting at the end nearer its scan input. A spare flop (Section 16) is
thus clocked and shifted by the group that its place falls in.

The chains use the data pads as listed below.

=====  =====  ==================  ==================  ====================
Chain  Group  Scan in             Scan out            Shifts on edges
=====  =====  ==================  ==================  ====================
0      0      ``rx_data[0]``      ``tx_data[0]``      3 *n*
1      0      ``rx_data[4]``      ``tx_data[4]``      3 *n*
2      1      ``rx_data[8]``      ``tx_data[8]``      3 *n* + 1
3      1      ``rx_data[12]``     ``tx_data[12]``     3 *n* + 1
4      2      ``rx_data[16]``     ``tx_data[16]``     3 *n* + 2
5      2      ``rx_data[20]``     ``tx_data[20]``     3 *n* + 2
=====  =====  ==================  ==================  ====================

In ``shift`` the functional paths are cut by ``scan_en``. Sign-off times each
remaining path at the full ``test_clk`` rate with hold at the same edge, which
is pessimistic for setup and exact for hold. In ``capture`` all groups pulse
together and functional paths cross the group boundaries, so the skew limit
applies between the groups as well as within them. The measured chain lengths
are listed in the pinout and chain map.

9 Pads
======

The 74 pads are placed as below. Data pads are numbered from west to east on
both long edges, in the previous part's order. Each long edge has three core
supply pairs, between data pads 3 and 4, 11 and 12, and 19 and 20.

=====  =====  ==========================================================
Edge   Count  Pads
=====  =====  ==========================================================
South  30     ``rx_data[23:0]``, 3 VDD, 3 VSS
North  30     ``tx_data[23:0]``, 3 VDD, 3 VSS
West   7      ``core_clk``, ``test_clk``, ``rst_n``, 2 IOVDD, 2 IOVSS
East   7      ``test_mode[1:0]``, ``scan_en``, 2 IOVDD, 2 IOVSS
=====  =====  ==========================================================

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, which
drives 10 pF in about 4.2 ns at the slow corner. The output pad's Liberty
limit of 2.1 pF is below the board load, so its outside pins are listed as
macro pins in the sign-off configuration. The supplies use
``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``, and the gaps are filled with the kit's filler cells.

10 Floorplan
============

10.1 Core and die
-----------------

Utilization is the area of the standard cells and macros over the core area.
Up to release 1.2 it was taken as the floorplan counts it, and from release
2.0 after the tie sharing at global placement (Section 16.7). At four words per FIFO the scan-inserted cells take
about 0.69 mm2. With the 1.00 mm2 of macros that is 1.69 mm2, and at the
starting utilization of 52% the core needs 3.26 mm2. At the inherited 3:1
shape that is about 3,125 x 1,042 um.

Each side of the die adds about 350 um to the core. That margin holds the seal
ring (about 37 um), the spacing from seal ring to bond pads, the bond pads
(70 um), the IO pads (180 um) and a core ring of about 35 um. The die is
therefore about 3,825 x 1,742 um. The pad rows run along the core ring, so each
long edge gives its 30 pads about 3,195 um, a pitch of about 106 um for an
80 um pad cell. The short edges give their 7 pads about 159 um each.

The outline was frozen with the RTL at 4,025.28 x 1,810.62 um (7.29 mm2),
sized at the time from the measured area of the scan netlist at 52%, and the
floorplan takes it as given. Inside the margin of 351.36 um the core measures
3,322.56 x 1,107.54 um. The scan netlist of the final RTL fills 52.1% of it at
floorplan (run route-05), with one tie cell per tied pin. From release 2.0
the starting utilization is counted after the tie sharing, with the spare
cells (Section 16.7). The pads stand at a pitch of 111 um on the long edges,
and the receive band, central channel and transmit band are each about 6%
taller than listed below.

10.2 Tiers
----------

The core is arranged in horizontal tiers from south to north, as listed below.
The heights, in um, add up to the core height of 1,042 um.

=========================  ======  ============================================================
Tier                       Height  Contents
=========================  ======  ============================================================
Receive band               290     Lanes 0 to 23 in pad order, spread evenly over the whole
                                   width (about 130 um each, about 55% dense at the start),
                                   write collectors and lane registers. Index registers of
                                   the lower connection memories along its top
Lower connection memories  119     Groups 0, 2 and 4, pins facing the receive band
Gap                        15      Pinless macro edges
Lower frame stores         137     Groups 0, 2 and 4, pins facing the central channel
Central channel            90      Write bus and merge stage, frame-store data registers, bit
                                   selects, BIST agents
Upper frame stores         137     Groups 1, 3 and 5, pins facing the central channel
Gap                        15      Pinless macro edges
Upper connection memories  119     Groups 1, 3 and 5, pins facing the transmit band
Transmit band              120     Output registers at their pads, output frame timer,
                                   status. Index registers of the upper connection memories
                                   along its bottom
=========================  ======  ============================================================

10.3 Columns and long wires
---------------------------

The macros stand in three columns 703 um wide, with 77 um channels between
them, centred in the core. That leaves about 430 um of logic at each end.
Column *c* holds groups 2 *c* and 2 *c* + 1, which serve output lanes 8 *c* to
8 *c* + 7, so each group sits below its own output pads.

Every recovered word must reach all six frame stores. The write bus rises from
the receive band through the two end regions and the two column channels into
the central channel, and no register-to-register hop on it is longer than
about 1 mm. The west end holds the clock mux, the reset root, test control and
the configuration decoder, next to lane 0. The configuration bus runs from
there along the receive band and, through the west end, along the transmit
band. From release 2.0 the placer holds the channel mouths, the central
channel within 100 um of each column channel, at half its density, since
global routing of release 2.0's netlist overflowed there on Metal3 and
Metal5 where the column channels' buses turn into the central channel.
From release 3.0 global placement also keeps out of the column channels
themselves over the height of each tier of macros (soft blockages), since
they are the only upright routes there apart from the frame stores' free
Metal4: filled with logic, they made global routing take 155 nets around
them at over three times their length (runs, route-24). Legalization may
still put tree and repair cells there. The clock runs from the mux along a spine in the central channel, so
that the farthest register, about 3.1 mm away, stays within the insertion
budget.

11 Power
========

11.1 Grid and IR drop
---------------------

The core grid uses TopMetal1 and TopMetal2, with Metal1 rails under the rows
and Metal5 straps across each macro's Metal4 supply pins. Signals route on
Metal1 to Metal5. A core ring on the top metals joins the six VDD and six VSS
pads, which are the only sources in the IR analysis.

The ring has one VDD and one VSS line on each side, 8.5 um wide and 5 um
apart, on TopMetal1 along the short edges and TopMetal2 along the long
ones, 4.5 um from the core and from the pads. The kit's rule TM2.bR asks
5 um of space beside a TopMetal2 line wider than 5 um over a parallel run
of more than 50 um, which the ring's long lines are. The two offsets, two
widths and the spacing make up the 31 um of the margin that Section 10.1
counts for the ring, so the core's outline does not depend on the split.
The kit's KLayout deck, which sign-off runs, codes TM2.bR as a separation
check that KLayout shields by default, and it gives no marker for two
such lines 2 um apart. The project's wide-space check (``make
check-wide-space``) runs the rule on the final GDS with shielding off.

The static IR drop limit is 2% per rail (24 mV), in two cases. In the
functional case every lane carries alternating bits with every slot routed,
and the drop is judged at 1.25 times that workload's power. Static drop is
linear in current, so this equals 1.6% at the workload's power, which is the
limit that sign-off applies. In the shift case 50% of the flops toggle at the
group rate, and the project's own script judges the drop at 2%. The chip is
flat, so the whole limit belongs to its one level.

In route-06 the functional case drops 6.16 mV (0.51%) on VDD and 6.77 mV
(0.56%) on VSS at the workload's power, against the 1.6% that sign-off
applies (signoff-07), and the shift case 1.99 mV (0.17%) on VDD and 2.12 mV
(0.18%) on VSS (``make check-ir-shift``).

11.2 Consumption and its reduction
----------------------------------

At the workload the release-1.0 layout takes 140.38 mW, of which 16.41 mW is
in the pads and 123.97 mW on the core grid (signoff-07). The power check's
groups are listed below.

=================  ========  ===================================================
Group              mW        Main source
=================  ========  ===================================================
Clock network      49.49     Tree buffers, all ``sg13g2_buf_16``, and clock wires
Sequential         50.31     Clock pins of 9,083 flops, toggling on every edge
Macros             20.36     Frame stores and connection memories
Combinational       3.82     Logic, enable multiplexers and repair buffers
Pads               16.41     Not on the core grid
=================  ========  ===================================================

Four fifths of the core power is in the clock and the registers, and most
registers hold for many cycles. Release 1.1 cuts the sources below, largest
first. The savings are estimated from the flop counts, the Liberty pin
capacitances and about 5.5 uW per flop clock pin at the workload. The
measured figures are given in the power record of the release.

===================================  ===========================================  =========
Source                               Cut                                          Estimate
===================================  ===========================================  =========
Tree buffers                         Leaves and lower levels at the smallest      -20 mW
                                     size that holds slew and skew
Elastic FIFO stage registers         Clock gate per stage, enabled by its load    -17 mW
(3,168 flops)
Deserializers (768 flops)            Clock gate enabled by the decided bit        -3 mW
Memory self-test (530 flops)         Clock stopped in ``func`` once reset         -3 mW
Configuration registers              Clock gate per written register              -2 mW
Leaf nets behind closed gates        No toggling of the gated flops' clock pins   -4 mW
Clock gates                          About 700 gates, each clocked every cycle    +4 mW
===================================  ===========================================  =========

Together this is about 45 mW, which would bring the core to about 79 mW
against the aim of at most 87 mW (30% below release 1.0). Each register clock
gate is the kit's ``sg13g2_slgcp_1`` and drives at most eight flops, the
Liberty fanout limit, through a leaf buffer of its own. It takes the place of
a trunk buffer of the tree and adds no stage (Section 7.1). Its test enable is the scan mode, so in ``capture`` and
``shift`` every register gate passes the clock and the chains and their
staggered shift are unchanged. The 10,544 tie cells, one per load, are shared
by neighbouring pins within a short distance. They draw only leakage, so this
saves area and not power. The hold buffers on paths between groups are
counted in the combinational group and are reviewed after the tree changes.

Release 1.1 holds the tree sizing and the tie sharing, and not the register
clock gates. With the gates, three layouts missed the clock limits (route-08,
and trials cts-23 and cts-24: insertion 3.59 to 4.35 ns and skew 1.02 to
1.20 ns at slow against 3.5 and 0.6 ns), because the gates' leaf nets and
the fanout splits above them crowd the channels where the spine and feeds
run, and the tree then reads up to 0.5 ns apart with the placement's wire
estimate and the global route's. A trial estimate at global routing of
route-08 put the gated core at 70.20 mW. The gates were taken out of the RTL
again, and the RTL of release 1.1 is that of release 1.0. The measured
figures of release 1.1 are in its power record.

12 Timing budgets
=================

12.1 Clocks
-----------

Setup is met at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners, with extracted parasitics and 5% on-chip variation. The clocks are
listed below, with the core clock of each speed grade (Section 18). Their SDC
names are their port names.

=====================================  ========  =================  ================  ==================
Clock                                  Period    Setup uncertainty  Hold uncertainty  Source
=====================================  ========  =================  ================  ==================
``core_clk``                           7.5 ns    225 ps             50 ps             Pad, west edge
``core_clk``, 150 MHz grade (release   6.666 ns  225 ps             50 ps             Pad, west edge
3.0), ``func`` and ``bist``
``test_clk``                           20 ns     400 ps             50 ps             Pad, west edge
=====================================  ========  =================  ================  ==================

No path is timed between the two clocks. Clock insertion is at most 3.5 ns
from the pad and skew at most 0.6 ns within each clock and between the three
groups. Both are taken from the late arrivals at the slow corner, with the
extracted parasitics, board driver and derates of sign-off, and insertion
counts from the clock pad's input. The estimated insertion of 3.0 to 3.3 ns
leaves little room, which is why the spine starts at the west edge next to
both clock pads. Run route-06 gave 3.35 ns (core clock) and 3.39 ns (test
clock) of insertion and 0.45 ns of skew.

12.2 Ports
----------

The port budgets are listed below by mode. They count from the clock pad.

========================  ======================  ====================================================
Ports                     Modes                   Budget
========================  ======================  ====================================================
``rx_data``               ``func``, ``bist``      Asynchronous, pad to first synchronizer flop within
                                                  2.5 ns
``rx_data``, ``scan_en``  ``capture``, ``shift``  Input delay 8 ns on ``test_clk``
``rst_n``                 all                     Input delay 3.5 ns on the mode's register clock
``tx_data``               ``func``, ``bist``      Clock pad to data pad within 12 ns into 10 pF
                                                  (output delay -4.5 ns)
``tx_data``, 150 MHz      ``func``, ``bist``      Clock pad to data pad within 12 ns into 10 pF
grade                                             (output delay -5.334 ns)
``tx_data``               ``capture``, ``shift``  Output delay 8 ns on ``test_clk``, 10 pF
========================  ======================  ====================================================

The output path is estimated at about 8.7 ns from clock pad to data pad,
mostly the pad's 4.2 ns and the clock insertion.

12.3 Macro timing
-----------------

The macros' clock-to-output is about 5.3 ns at the slow corner. After
uncertainty and derate that leaves about 1.5 ns of the cycle, so each macro
output is registered next to its pins with no logic in between.

Macro data and mask inputs need about 1.0 ns of hold at the slow corner and
0.4 ns at the fast one, against about 0.4 ns of flip-flop clock-to-output.
Repaired pin by pin, the roughly 1,700 flop-driven macro inputs would take
about 8.6% of cell area in delay cells alone. Replicated inputs are therefore
driven from shared nets (the 12 index bits and 4 field masks of a connection
memory write, one write bus per column, a few BIST pattern nets), hold is
repaired once ahead of the fan-out, and unused mask and port inputs are tied.

12.4 Hold buffers
-----------------

Hold buffers must stay under 8% of cell area, which from release 2.0 is
taken without the spare cells. The budget is shared out as below, with areas
taken at 0.69 mm2 of cells.

==================  ============  ===========
Paths               Share         Area (um2)
==================  ============  ===========
Macro inputs        about 2%      13,800
Scan paths          3%            20,700
Functional paths    about 3%      20,700
Total               under 8%      55,200
==================  ============  ===========

13 Throughput
=============

Every lane takes and sends one bit per four core cycles, so the throughput
follows from the core clock of the speed grade, as listed below. These are
line bits, headers and idle bits included.

=============  ==========  ===========  ==================  ================
Grade          Core clock  Lane (Mb/s)  24 lanes, each way  Sign-off minimum
=============  ==========  ===========  ==================  ================
133.33 MHz     7.5 ns      33.33        800 Mb/s            800 Mb/s
150 MHz        6.666 ns    37.5         900 Mb/s            900 Mb/s
=============  ==========  ===========  ==================  ================

The workload run prints them as ``FIGURE rx_mbps`` and ``FIGURE tx_mbps``,
the line bits of all 24 lanes per microsecond over whole output frames, and
sign-off requires each to reach the minimum of its grade. In that run the
senders keep the nominal rate and the figures come from integer bit and cycle
counts, because the figure equals the minimum and a float quotient or a slow
sender would read just below it. Rate offsets are tested in other runs.

14 Sizing and verification
==========================

14.1 Sizing
-----------

At four words per FIFO the estimate is about 7,100 flip-flops and 26,000 to
30,000 cells after synthesis, three fifths of them in the lanes. Each step of
``FIFO_DEPTH`` moves about 2,400 cells. The depth is set after the first
synthesis to the value from 2 to 4 that gives the four complete words of
Section 4, with or without a holding register at the deserializer, and comes
nearest 32,000 cells. If the count is still off, the planned size is corrected
and no logic is added to reach it. Throughput does not depend on the depth.

The first synthesis of the full RTL gave 28,573, 30,318 and 32,211 cells at
depths 2, 3 and 4, with 7,849, 8,713 and 9,577 flip-flops (run record
sizing). Only depth 3 gives exactly four words, so ``FIFO_DEPTH`` is 3 and the
planned size is corrected to about 30,300 cells.

14.2 Protocol models
--------------------

The frame hand-off between the 24 lane writers and the one output reader, and
the connection-memory bank swap with its copy, are model-checked in Murphi
before their RTL is written. The models run at two lanes and the smallest
frame at which writes and reads collide, and ``make model`` runs them. The
model-checking record gives their sizes, what they leave out and the states
explored. Each counterexample became a rule of this specification and a
testbench case.

The models settled the following points.

* A lane must hold four complete words. Three FIFO entries alone, or two with
  a holding register, lose a word at the worst phase, while three entries with
  a holding register, or four entries, never do.
* The hand-off margin must count two idle bits of wander, as derived in
  Section 4.
* The bank ownership rule applies from the lane's first output frame on.
  Applied earlier, a first frame whose bank equals the reset value of the
  read-bank bit is held until the FIFO overflows.
* Without the copy after a swap, an update brings back the map from two swaps
  before. Without the clearing after reset, the first swap activates entries
  that were never written.
* A packet holds one command, so a swap never delays a later command of the
  same packet.

15 Release 1.2 engineering change
=================================

15.1 Method
-----------

Release 1.2 added the lost-alignment flags of Section 4.1 as a functional ECO
on the routed database of release 1.1, and changed the layout only where the
function needed it. Release 2.0 carries the same function in its RTL and is
laid out anew (Section 16), so this section records how release 1.2 was
built from its own commit. The ECO stage stays in the flow for later
functional changes on a routed database. In release 1.2, release 1.1's RTL,
model, testbench and flow scripts stayed as they were, so ``make`` still
built release 1.1's database first. The RTL, model and test changes were
patches in ``eco/``, which ``make eco-source`` applied to a copy of the
sources, and the ECO was one scripted stage on release 1.1's final database
(``flow/eco_function.tcl``, run by ``make eco``). Its steps are listed
below.

===================  ==========================================================
Step                 Action
===================  ==========================================================
Synthesis            Patched RTL with release 1.1's synthesis script
Difference           Registers of the new netlist matched to the old by name.
                     A register input has changed when its cone gives another
                     value under 4,096 random patterns at the cone inputs.
                     Only the cones of changed inputs and new registers are
                     copied. A cone stops at any net whose old cone has the
                     same structure and that the database still holds, and
                     the new netlist's buffers are not copied. Any register
                     added or removed outside the plan stops the stage
Netlist edit         New registers as scan flops, copied cells, a tie per
                     constant input, changed inputs reconnected
Placement            New cells start at the mean of their neighbours, the
                     cells that nothing reads any more are removed with their
                     diodes, and the new cells are legalized with every start
                     cell locked
Clock                Each new register takes a leaf buffer of its own shift
                     group within 50 um that drives fewer than eight loads.
                     Where none has room, new leaf buffers of the leaves'
                     size take up to eight registers each and hang on the
                     net above the nearest leaf of the group whose driver has
                     room, within 100 um, at the depth of every other leaf
Scan                 The new registers of a group go in as one run at the hop
                     of one of the group's chains that adds the least wire,
                     while the chains stay within 5%. The chain map is traced
                     again from the netlist, and the stage stops if a chain
                     register is clocked from another group
Repair               Design, setup and hold repair on the nets of new cells
                     and on the inputs of registers under changed clock nets,
                     first on the placement estimate and again on the
                     extracted layout with sign-off's corner scaling. Every
                     other cell and net is held, and a start cell keeps its
                     width
Routing              Wires are removed only from nets whose pins changed. The
                     router keeps the other wires, but may move neighbours of
                     the routed nets to clear its violations
Fill and GDS         Fill cells come back under their own names where no new
                     cell stands, the freed sites are filled, then the final
                     report, GDS and seal ring
===================  ==========================================================

The random patterns only select the inputs to change. Equal values are no
proof of equal function, so the sign-off's equivalence check of the layout
against the patched RTL's netlist has the last word. A first version of the
stage also reused old nets by value. It tied a frame bit's cone to logic of
lane 19's aligner that agreed with the wanted net on all its patterns, and
the equivalence check of that trial found 414 registers whose next states
differ. Reuse therefore rests on equal structure alone.

15.2 Cells, nets and registers
------------------------------

The patch of the status unit, as the difference of the two netlists and the
ECO stage's log give it for release 1.1's database, is listed below.

=========================  =====  ================================================
Item                       Count  Content
=========================  =====  ================================================
New registers              24     ``u_status_unit.lost_flag[0:23]``, as
                                  ``sg13g2_sdfrbpq_1`` with a tie on RESET_B
Changed register inputs    24     D of ``u_status_unit.frame_bits[48:71]``,
                                  page 0 slots 56 to 79
Copied cells               265    Set, clear and page-select logic of the flags
Ties                       24     One per new register
Cells removed              135    The old cones of the changed inputs where
                                  nothing else reads them
Leaf buffers               3      ``sg13g2_buf_4``, eight new registers each
Repair buffers             About  Mostly on the nets that start the copied cones
                           80     and already drove eight loads
Nets routed again          About  The nets of new cells, the 204 nets that start
                           650    the copied cones and take new loads, the changed
                                  inputs, the leaf nets and the nets above them,
                                  the scan hops and the repair's nets
=========================  =====  ================================================

The status frame register spans x = 1,190 to 1,830 um, across the group
boundary at x = 1,552.68 um, and the lane registers that the page reads lie
along the receive band. The copied cells and the 24 flag registers land west
of the boundary, beside the frame register's page-0 bits, so they belong to
group 0 and shift on edges 3 *n*. Every leaf of group 0 there already drives
eight loads, and the buffers above them drive seven, so three new leaf buffers
take the flags. All 24 flags join chain 1 in one run, which makes chain 1
1,533 registers long against 1,509 for the shortest (1.6%).

15.3 Goals
----------

The ECO is signed off by its own configuration, which includes the same
locked limits and keeps ports, pins, pin order, outline, placement and clock
tree of the start. Its goals come from the counts above.

===================  =====  =====================================================
Figure               Bound  Derivation
===================  =====  =====================================================
``cells_added``      450    24 registers, 265 copied cells, 24 ties, 3 leaf
                            buffers, about 80 repair buffers and a few diodes,
                            with room for 50 more
``nets_rerouted``    1,000  About 650 nets of the patch and its repair, and about
                            280 neighbours that the router moved in the trial
                            eco-03
===================  =====  =====================================================

The bound on ``nets_rerouted`` was first 800, with room for 150 neighbours
that the router might move. The trial eco-03 measured 917, of which 635 are
the nets whose pins changed, so the router moved about 280 neighbours to
clear its violations. The bound was raised to 1,000 from that measurement,
as the design review asked (row E5), before the release was built.

16 Spare cells and revision ID
==============================

16.1 Purpose
------------

Release 2.0 is a new set of base layers that carries release 1.2's function
in the RTL. It adds spare cells, so that a later fix can be made in the metal
and via layers alone, and a revision ID whose metal part such a fix steps.
The spares are sized for a fix of about ten gates and up to four flip-flops
in one of the configuration unit, the status unit, the output timer, a map
port or one lane's frame aligner. A metal-only release keeps every cell of
the base in its place, so it can use only the spares that stand near the
logic it changes.

16.2 Kinds
----------

Every spare site holds one cluster of the cells listed below. The gates are
the kinds that a small fix of decode, enable, select or count logic needs,
at the smallest drive, with one ``sg13g2_buf_4`` for a longer net and one
delay cell for a hold fix. The flops are the scan flop that every other
register uses. A unit site adds a select and a reset gate for each of its
two extra flops, and a second toggle, so that one unit cluster holds a
4-bit register with load enable and synchronous reset, or a 2-bit counter.

=========================  ====  ====  ==========  ===============================
Cell                       Grid  Unit  Area (um2)  Use
=========================  ====  ====  ==========  ===============================
``sg13g2_inv_1``           2     2     5.44        Inversion, polarity
``sg13g2_nand2_1``         2     2     7.26        Decode, gating
``sg13g2_nor2_1``          2     4     7.26        Decode, synchronous reset
``sg13g2_and2_1``          1     1     9.07        Enable terms
``sg13g2_or2_1``           1     1     9.07        Set and clear terms
``sg13g2_a21oi_1``         1     1     9.07        Set-reset and hold terms
``sg13g2_o21ai_1``         1     1     9.07        Set-reset and hold terms
``sg13g2_xor2_1``          1     2     14.52       Compare, parity, toggle
``sg13g2_mux2_1``          1     4     18.14       Select, load enable
``sg13g2_buf_4``           1     1     14.52       Drive of a longer net
``sg13g2_dlygate4sd3_1``   1     1     16.33       Hold on a path between groups
``sg13g2_sdfrbpq_1``       2     4     63.50       Registers
``sg13g2_tielo``           4     6     7.26        Gate inputs and flop D
``sg13g2_tiehi``           1     1     7.26        Flop RESET_B
=========================  ====  ====  ==========  ===============================

The area column is for one cell. A grid cluster holds 14 gates
(139.7 um2), 2 flops and 5 ties, 303.0 um2 in all, and a unit cluster 20
gates (223.1 um2), 4 flops and 7 ties, 527.9 um2.

16.3 Sites
----------

The sites are listed in ``flow/spare_sites.csv`` with their place and the
number of flops in their cluster. They were chosen on release 1.1's layout
(route-12), whose floorplan release 2.0 keeps, from the free row area and the
global route's use of Metal2 to Metal5 in tiles of about 100 um. Every site is
a window of about 30 x 30 um outside the macros' keep-outs with at least
400 um2 free, in a tile whose routing use is at most 65%, where the empty rows
already read about 39% for the grid and pins. The flow centres each
cluster on its site. Three sites of the central channel were later moved
by 50 to 90 um out of the channel mouths, which the placement holds at
half density (Section 10.3). The sites are of two kinds.

* A grid of 75 sites at a pitch of about 208 x 185 um, each point moved by up
  to 50 um to a window that qualifies. The points that fall in the macro rows
  or in the central channel above the middle column, whose tiles use 64 to
  73% of their routing, are left out. Each grid cluster has two flops.
* 37 unit sites with four flops each: one at the median of the cells of each
  of the configuration unit, the status unit, the output timer, the six map
  ports and the 24 frame aligners, and one more for each of the
  configuration unit, the output timer and map ports 2 and 4, whose cells
  spread furthest from the grid. Map port 2 keeps much of its logic in the
  central channel, so its second site stands there at 68% routing use, as
  the one exception to the limit.

Distances are Manhattan, measured from every cell of release 1.1 that belongs
to a unit, its logic assigned by its connections, and are listed below.

============================  =================  ==================
Unit                          Nearest site, max  Four flops, max
============================  =================  ==================
Configuration unit            269 um             298 um
Status unit                   160 um             245 um
Output timer                  231 um             247 um
Map ports                     134 to 264 um      235 to 296 um
Frame aligners                116 to 208 um      116 to 280 um
============================  =================  ==================

A fix of about ten gates and four flops in one of these units therefore finds
one cluster of 13 gates within 270 um and four flops within 300 um of every
cell it changes, and in all but map port 2 a second cluster within 275 um
for 95% of the cells. A fix that reaches that far drives the long net from
the cluster's ``sg13g2_buf_4``. The 112 sites hold 298 flops and 1,790 gates.

16.4 Connections
----------------

Every input of a spare gate is tied low, and its output is left open. The
low ties of a site serve at most eight pins each and only that site's pins,
so a fix that takes a spare input cuts no other cell's tie. A spare flop has
D tied low and RESET_B tied high from its site's ties, and SCE on the scan
enable of every other scan flop. Its clock and scan path are connected as
for every other register (Section 8). It joins the clock of the shift group
whose region holds it and a chain of that group, so it is clocked by its own
group's tree and shifted in its own group's chain from the start.

A fix uses a spare flop with the clock and scan path as they stand. It
connects D and Q only, and never moves the clock pin to another group's
tree. RESET_B stays on its tie, because every register of the design resets
synchronously and the reset registers shift with their chains in ``shift``.
A flop on the reset net would be cleared by the chain's data. A register
that needs a reset takes it in D through a spare ``nor2`` or ``and2``.

Every group is clocked together in ``func``, ``bist`` and ``capture``, so a
spare flop of the neighbouring group may serve a fix on a unit near a group
boundary, and is then timed as any path between groups. The groups' trees
may differ by up to the skew limit of 0.6 ns, and a path between two flops
of different groups through two gates then misses hold by about 0.3 ns at
the fast corner. Such a fix uses the cluster's delay cell, and is signed off
at both corners like any other. The spare map lists each flop's group,
clock net and chain.

16.5 Revision ID
----------------

The revision ID of status page 0 (interface specification, Section 9) has a
base part set in the RTL and a metal part set by tie cells. Each metal
revision bit N (0 to 7, bit 0 least significant) is the output of its own
``revision_bit`` instance, ``u_core.u_status_unit.metal_bit[N].u_revision_bit``,
which places the kit's cells directly, as the clock gates and scan output
muxes do. Its ``sg13g2_tielo`` ``u_low`` drives the net ``value``, which
reaches the page logic as a net of its own, so synthesis cannot fold it. Its
``sg13g2_tiehi`` ``u_high`` has its output open. The floorplan marks the 16
ties and the 8 nets fixed against dead-logic removal, tie repair and tie
sharing, and after global placement each ``u_high`` is placed beside its
``u_low``, which legalization may move by up to about 20 um. A metal-only release flips bit N by cutting ``value`` from
``u_low`` and joining it to ``u_high``, in the metal and via layers alone. The
base part is a constant of the RTL and changes only with new base layers.
The spare map lists the 16 revision ties with their places and nets.
Release 3.0 is a new set of base layers and reads 0x30 base and 0x00 metal,
with every ``value`` net on its ``u_low`` (Section 18.7).

16.6 Protection
---------------

The spares are added by the flow after global placement and the revision
bits are kept whole by synthesis. Each step that could remove or change them
is listed below with what prevents it.

=========================  =====================================================
Step                       Protection
=========================  =====================================================
Synthesis                  Spares do not exist yet. The revision ties are
                           kit cells placed in the RTL, so their outputs are
                           not constants to synthesis
Dead logic at floorplan    Spares do not exist yet. The revision ties are
                           marked fixed before it runs
Tie split and sharing      Spare and revision ties and their nets are marked
                           fixed, and the sharing leaves such ties alone
Repair and resizing        Spare gates, all spare and revision ties and the
                           tie nets are marked fixed. Spare flops are not,
                           because the tree builder must connect their clock
                           pins. Repair may resize one or buffer its scan input
Clock tree                 Spare flops are sinks of their group's tree
Antenna repair             May add a diode on a tie net, and removes no cell
Fill                       Fill goes only into rows left empty
=========================  =====================================================

The project's spare check (Section 16.8) fails if any spare or revision
cell is missing, has an input without a driver, or has an output that drives
a load. A spare flop's Q may reach, through buffers and delay cells only,
exactly one scan input or a chain's scan output mux, since hold repair and
design repair may buffer it. A spare flop may have been resized to another
drive of ``sg13g2_sdfrbpq``, and the map gives the cell it has.

16.7 Counting
-------------

The spares and the revision ties are cells of the layout, and they enter the
figures as below.

=========================  =====================================================
Figure                     Rule
=========================  =====================================================
Cells                      Counted in the placed and final cell counts. The
                           synthesized count has the revision bits and no spares
Starting utilization       Counted at global placement, after the tie sharing,
                           with the spares and the revision ties
Hold buffers               Share of the cell area without the spares, which
                           gives the higher share
Power                      Included in the measured power. The spare flops'
                           clock pins toggle on every edge
=========================  =====================================================

Up to release 1.2 the starting utilization was counted at the floorplan with
one tie cell per tied pin, 10,559 ties in release 1.1, of which the sharing
after global placement leaves 2,265. The other 8,294 ties, 60,195 um2 or 1.64
points, were counted but never placed. From release 2.0 the starting
utilization is therefore counted at global placement, once the ties are
shared and the spares and revision ties are in, on the same core area. Like
the floorplan's count it leaves out repair buffers, here the 4,700 or so
(about 36,500 um2, one point) that timing-driven global placement keeps, and
the placement check reports the figure with them too. It must stay under
52.5%, at most half a point over the target of 52%. The spares take
42,257 um2 (1.15 points) and the revision ties 116 um2. On release 1.1's
netlist the count would be about 51.6%. The floorplan's count is still
logged, and the placement check reports both counts and the spares' share
(run record of release 2.0).

The spare flops' clock pins take about 5.5 uW each at the workload, 1.6 mW
for the 298, and their leaves of the tree about as much again, some 3 mW or
2.5% of the core's power. The gates and ties draw only leakage.

16.8 Checks
-----------

``make checks`` runs the spare check on the final database. It counts the
spares of each kind at each site against the site list, with every cell of a
site within 60 um of the site's point, since legalization spreads a
cluster over the cells that global placement had put there. It checks every
connection of Section 16.4 and every revision tie of Section 16.5, with
each ``u_high`` within 25 um of its ``u_low``. It also measures, for the
registers of each unit of Section 16.3 in the new placement, the distance to
the nearest site and to four spare flops, and fails above 300 and 330 um,
which leaves 10% over the figures of Section 16.3 for the new placement. It writes the spare map,
``doc/spare_map.csv``, which is the input of the next metal-only release.
``make check-faults`` shows the check failing on a copy of the database with
a spare removed, an input opened and an output connected.

16.9 Equivalence
----------------

The synthesized netlist has the revision ties and no spares, and the final
netlist has both. Sign-off's equivalence and RTL checks compare functional
mode with ``scan_en`` at 0, where a spare flop holds its tied D and its Q
reaches only scan inputs, and a spare gate's output reaches nothing. A trial
on release 1.1's final netlist with 30 spare gates, four spare flops spliced
into a chain and two revision tie pairs added passed the equivalence, RTL
and structure checks with no added setting, so the spares need no entry in
the sign-off configuration. A spare flop that a metal-only change uses is a
register of the function, and sign-off pairs it with the RTL's register by
its next-state function, whatever its name (Section 17.2).

17 Release 2.1 metal-only change
================================

17.1 Function
-------------

Release 2.1 adds bit 2 of ``COUNT_CLEAR``, which clears the lost-alignment
flags without the lane counters (interface specification, Sections 8, 9 and
13). Bit 0 keeps clearing both. In the RTL the configuration unit registers
``flag_clear``, the OR of bits 0 and 2, in the cycle in which it registers
``count_clear`` from bit 0, and the status unit clears the flags on
``flag_clear`` where release 2.0 used ``count_clear``. A bit-2 clear
therefore takes effect on the flags in exactly the cycle of a bit-0 clear,
and a loss in that cycle still wins. The metal revision steps to 0x01.

The change is made in the metal and via layers of release 2.0 alone, with
release 2.0's spare cells and revision ties. No cell is added, removed,
moved or resized, and only the masks of Metal1 to Metal5 and Via1 to Via4
change (Section 17.6). Release 2.0 is built from its own commit, with its RTL
and scripts as they were taped out, so the layout that the change starts
from is the one the base masks were made from. The checkout's ``rtl/``,
model and testbench hold release 2.1, and its own full flow would lay out
a new base of release 2.1, which is not made.

17.2 Logic
----------

In release 2.0's netlist the register-write decode of ``COUNT_CLEAR`` is the
net ``net22396``. It is high unless a valid ``COUNT_CLEAR`` command stands
in the configuration unit with the control reset released, and its only
loads are the D gates of ``count_clear`` and ``clear_counters``, each a
``nor2`` of the decode and one inverted data bit. Data bits 0 and 2 are
``current_packet[76]`` and ``current_packet[78]``. No net holds the OR of
two data bits under the decode, so the new register takes the decode and
both bits afresh.

Synthesis shares one inverter of ``count_clear``, ``_50033_``, between the
flags and the counters. Through ``fanout29118`` and the buffers
``place23604`` to ``place23608`` it reaches 36 ``nand2`` gates, the 24 of
the flags and 12 that clear the counters of lanes 2, 3, 5 to 9, 11, 14, 18,
22 and 23. ``_50033_`` therefore stays on ``count_clear``, and the flags'
gates move to an inverted copy of the new register. The spares used are
listed below.

==================================  ====================  ==========================================
Spare                               Kind                  Function
==================================  ====================  ==========================================
``spare_g06_5_nor2_1_0``            ``sg13g2_nor2_1``     Neither bit 0 nor bit 2
                                                          (``flag_clear_bits_n``)
``spare_g06_5_buf_4_0``             ``sg13g2_buf_4``      Drives the 762 um net south
                                                          (``flag_clear_bits_far_n``)
``spare_config_unit_b_nor2_1_1``    ``sg13g2_nor2_1``     Next state, low while the decode is high
                                                          (``flag_clear_next``)
``spare_config_unit_b_flop_0``      ``sg13g2_sdfrbpq_1``  The registered clear of the flags
``spare_config_unit_b_inv_1_1``     ``sg13g2_inv_1``      Its inverse (``flag_clear_n``)
``spare_output_timer_b_buf_4_0``    ``sg13g2_buf_4``      Drives the flags' gates
                                                          (``flag_clear_far_n``)
==================================  ====================  ==========================================

The first gate and its buffer come from the grid site ``g06_5`` beside the
data registers, the next-state gate, the register and the inverter from the
configuration unit's second site, and the last buffer from the output
timer's second site, which stands among the flags' gates. The aligners'
sites keep their spares. The spares were taken where the router reaches
their pins with every neighbouring wire held. The trials took first
``config_unit_b``'s ``inv_1_0`` and ``buf_4``, whose pins the neighbouring
scan and tie wires left no room to reach, and then each of the four nor2
gates of ``config_unit_a``, where the tie net that loses the gate's inputs
could not be routed again past the cluster's other tie net. ``g06_5`` routed
with no held net moved. The register
takes its synchronous reset through D, as Section 16.4 asks, because the
decode already holds the control reset. Its RESET_B stays on its tie, and
its clock, scan input and scan enable stay as they are. Its Q,
``spare_config_unit_b_flop_0_scan_q``, keeps its scan load and gains the
inverter.

The flags' gates take ``flag_clear_far_n`` as below. The buffers
``place23604`` and ``place23607`` drive flag gates only and move whole.
``place23606`` drives seven flag gates and one counter gate, ``_60765_``,
so it moves whole and ``_60765_`` goes back onto ``net29117``, the
inverted ``count_clear`` that ``place23606`` read. The other three flag
gates move on their own.

=========================  =============  =======================  ========
Pin                        Release 2.0    Release 2.1              Flags
=========================  =============  =======================  ========
``place23604/A``           ``net23604``   ``flag_clear_far_n``     6
``place23606/A``           ``net29117``   ``flag_clear_far_n``     7
``place23607/A``           ``net23607``   ``flag_clear_far_n``     8
``_69162_/A``              ``net23604``   ``flag_clear_far_n``     1
``_69182_/A``              ``net23604``   ``flag_clear_far_n``     1
``_69228_/A``              ``net23607``   ``flag_clear_far_n``     1
``_60765_/A``              ``net23605``   ``net29117``             0
=========================  =============  =======================  ========

The distances between the cells that each new connection joins, centre to
centre, are listed below.

=======================================================  ===============
Connection                                               Distance
=======================================================  ===============
``current_packet[78]`` register to the first nor2        146 um
``current_packet[76]`` register to the first nor2        199 um
First nor2 to the first buffer                           3 um
First buffer to the second nor2                          762 um
Decode driver ``place22397`` to the second nor2          140 um
Second nor2 to the register                              12 um
Register to the inverter                                 22 um
Inverter to the second buffer                            246 um
Second buffer to the moved loads                         46 to 659 um
=======================================================  ===============

``count_clear``'s own register stands 201 um from ``_50033_``, and the
flags' gates lay 260 to 790 um beyond, so the flags' clear path keeps about
its length.

Sign-off's equivalence and RTL checks compare the layout with release 2.1's
RTL synthesized by release 2.0's script. They pair the RTL's
``u_config_unit.flag_clear`` with ``spare_config_unit_b_flop_0`` by its
next-state function, since renamed registers need no setting.

17.3 Nets
---------

Every net whose pins change is routed again whole, 20 in all: the two data
bits and the decode, which gain a spare input, ``net23604``, ``net23605``,
``net23607`` and ``net29117``, which lose or gain loads, the register's Q,
the five new nets, the six tie nets that lose the used spares' inputs, and
``value`` of ``metal_bit[0]``. The router is given only these nets, with every other wire
of the chip held as fixed shapes (Section 17.8).

17.4 Timing
-----------

All of the new logic is in shift group 1. The data bits and the decode come
from group 1's registers, the spare register is on group 1's south feed, and
so are the flags, so no new path crosses between groups, and the cluster's
delay cell is not needed. The decode tap leaves ``place22397`` through the
same nand4 and three buffers as ``count_clear``'s D and runs 140 um to the
second nor2. On trial metal-06, timed on its extraction with the sign-off
scaling and 5% of derate, the paths of the new register read as below.

====================================================  =========  =========
Path                                                  Slow (ns)  Fast (ns)
====================================================  =========  =========
Setup into the register (from ``control_run_q``)      +2.712     --
Setup from the register (to ``lost_flag[13]``)        +4.998     --
Hold into the register (from ``current_packet[78]``)  +1.249     +0.402
Hold into ``count_clear``, for comparison             +1.391     +0.424
Hold from the register (its scan load)                +0.590     +0.216
====================================================  =========  =========

The shortest path into the register comes from a data bit, not from the
decode tap. A path between groups would take the delay cell (Section
16.4).

17.5 Revision
-------------

Metal revision bit 0 flips as Section 16.5 plans. The net ``value`` of
``metal_bit[0]`` leaves ``u_low`` and joins ``u_high``, which stands 14 um
from it and 17 um from the page logic's gate. The revision reads 0x20 base
and 0x01 metal.

17.6 Masks
----------

The router works on Metal2 to Metal4, with pin access on Metal1. The masks
that change and the reason for each are listed below.

======  =================================================================
Mask    Reason
======  =================================================================
Metal1  Pin access of the moved pins, and the tie stubs cut
Via1    Pin vias of every moved pin
Metal2  Vertical runs, among them the 762 um net
Via2    Joins between Metal2 and Metal3
Metal3  Horizontal runs, among them the flags' net
Via3    Joins to Metal4
Metal4  The two data bits already run on Metal4, and routed again whole
        they leave and take Metal4 tracks
Via4    ``net23604`` and ``net23607``, which lose flag gates, ran partly
        on Metal5, and routed again whole on Metal2 to Metal4 they leave
        their Via4 cuts
Metal5  As above, their Metal5 runs go. No new shape is drawn on Metal5
======  =================================================================

The top metals and every base layer are held whole, fill included. The
fill of the changed masks is made again from the new wires, and every
other layer's fill is copied from release 2.0's GDS. The route stage stops
if a changed net's old wire uses a layer outside the list, and the
layer-by-layer comparison of the GDS with release 2.0's fails on any other
layer. The first list, Metal1 to Metal4, came from the nets of the first
plan, and the comparison of trial metal-06 showed the Metal5 and Via4
shapes gone. A stage that cut only the stubs of a net that loses pins,
and kept the rest of its wire, would hold Metal5 and Via4, and keeping the
held parts of the two data bits and routing only their new branches would
hold Metal4 and Via3 as well. The router routes a net whole, so neither was
done in this release.

17.7 Antenna
------------

No diode can be added. After the global route of the changed nets, the
route stage inserts jumpers alone (``repair_antennas -jumper_only``), which
break a long run near the gate with a hop to another of the planned
layers. The trial metal-02, which had no such step, left
``flag_clear_far_n`` reaching the gate of ``_69228_`` at a ratio of 216
against 200 on Metal3, and from metal-03 on the step put one jumper into
that net and none was left. After detailed routing the stage runs the antenna check on
the routed nets and stops on any violation, and sign-off checks the whole
chip.

17.8 Method
-----------

``make base`` builds release 2.0 in an archive of its commit and checks its
databases after fill and at the end against the checksums of its release
runs (acbc6c08 and 27a15dce). ``make metal`` then runs the change as stages
on its final database.

===================  ==========================================================
Stage                Action
===================  ==========================================================
Edit                 Each pin of ``eco/release-2.1.csv`` moves from the net
                     the plan gives, or the stage stops. A spare must stand
                     in release 2.0's spare map, free and in the same place,
                     with the pin on the net the map gives. Any other cell
                     may move an input alone. The changed nets lose their
                     wires
Route                In a session read from the edited DEF, every other net is
                     made special with its wires as fixed shapes, and only
                     the changed nets are routed, on Metal2 to Metal4, with
                     the antenna check after. A held net beside a violation
                     that the router cannot clear is routed again with the
                     changed nets in a second round, and is counted in
                     ``nets_rerouted``
Splice               The new routes are written into the edited database
Finish               Final report, extraction and timing in every mode
GDS                  Merged GDS, seal ring, and fill on the changed masks
===================  ==========================================================

17.9 Goals
----------

The change is signed off by its own configuration, with the locked limits
and a ``[frozen]`` table whose start is release 2.0's final database. It
keeps ports, pins, pin order, outline, placement, clock tree and base
layers. Its ``layers`` are the layers that must stay shape for shape as
they were, since sign-off holds unchanged what the table names: Cont and
the top layers. The nine changed masks are judged by ``nets_rerouted`` and
by the GDS comparison. The goals are set from the
trials metal-01 and metal-06 (run table).

===================  =====  =====================================================
Figure               Bound  Derivation
===================  =====  =====================================================
``cells_added``      1      No cell is added. Sign-off counts a cell only while
                            a pin of it is connected, so the flip of revision
                            bit 0 reads as ``u_high`` added, in metal-01
``cells_removed``    1      As above, ``u_low`` removed
``cells_resized``    0      No cell may be resized in a metal-only release
``cells_moved``      0      As above, moved
``nets_rerouted``    20     The 20 nets of Section 17.3, which metal-06 routed
                            with no held neighbour
===================  =====  =====================================================

``base_layers``, kept, proves that every cell of release 2.0, fill cells
included, stands in its place, so the two counts above are no cells.

Timing, power and IR drop may move slightly, on the two data bits and the
decode, which carry more wire, and on the flags' clear, whose register has
changed. Every other figure of release 2.0 must hold.

17.10 Next base
---------------

The worst functional setup path of release 2.0 runs from
``lane_select[2]`` to ``bit_valid_read`` in the slot reader of frame store
group 1, in shift group 0, and carries 1.40 ns of hold delay cells
(``hold28237``, ``hold28238``) behind the register's output, on a stem that
it shares with 16 endpoints. The tree stage's hold repair placed them at its 0.15 ns
margin on a trial route. That repair walks a violating path from its start
and delays the first net whose loads all lack margin, here the shared stem,
and it never takes a cell out again. The hold-critical branch is the frame
store's port B, which has delay cells of its own further down, and with the
two stem cells at zero delay every endpoint behind them keeps at least
0.318 ns of hold at the fast corner, while the setup path gains 1.0 ns. The
next base should repair hold with a setup margin that keeps the repair off
such a stem, and end the routed repair with a pass that removes delay cells
whose endpoints keep their margin without them.

The same path crosses a 0.51 pF net (``place21849`` to ``place21848``) and
six placement buffers, because the 24-to-1 select of ``show`` and
``read_bank`` by source lane sits among the lane registers, about 1.1 mm
east of both flops. Of the 0.335 ns
between its two clock arrivals, 0.244 ns is common path and comes back, so
the path's real skew is the derate on two 1.2 ns branches. The next base
should register a copy of the select beside each column's slot readers.

Group 1's south tap holds 62% of the group's registers, and on the
placement estimate it arrived 0.27 ns after the north tap and 0.76 ns after
the column taps, so the balance steps padded the other taps. They put up to
eight balance buffers on the paths of 67 clock pins under group 1's second
column tap, five on the tap's feed and three at each of 16 leaves, and the
routed repair's insertion trim removed one a leaf. Those pins are still the
latest, at 3.375 ns, which sets the chip's insertion. On the trial route the
south tap was no longer late. The next base should split the south tap in
two, balance the taps on the trial route only, cap the balance below the
insertion target, and allow at most three balance buffers above a pin.

18 150 MHz speed grade
======================

18.1 Grade
----------

Release 3.0 is a new base layout, signed off at two speed grades. The
133.33 MHz grade is the one that Sections 1 to 17 describe. The 150 MHz
grade runs the core clock at 6.666 ns in ``func`` and ``bist``, so that
every lane takes and sends one bit per four cycles at 37.5 Mb/s. Its limits
differ from the specification's only in the items below.

============================  ==================  ==================
Item                          133.33 MHz grade    150 MHz grade
============================  ==================  ==================
``core_clk`` in ``func`` and  7.5 ns              6.666 ns
``bist``
``tx_data`` output delay      -4.5 ns             -5.334 ns
Throughput, each way          800 Mb/s            900 Mb/s
============================  ==================  ==================

The ``tx_data`` budget stays clock pad to data pad within 12 ns into 10 pF,
one period plus 5.334 ns. The test clock, the uncertainties, the derates, the
other port budgets, the outline of 4,025.28 x 1,810.62 um, the pads and
pinout, the 12 macros, the six chains in three groups, the spares and every
other target keep their values.

One layout is judged at both grades. ``signoff/phenakite.toml`` judges it at
7.5 ns with ``design.json``, and ``signoff/phenakite_150.toml`` at 6.666 ns
with ``design_150.json``, which differs only in the clock period, so that the
testbench and the workload run at 6.666 ns. Each grade's core clock and
``tx_data`` budget stand in a file of their own,
``constraints/core_clk_133.sdc`` and ``constraints/core_clk_150.sdc``, which
``func`` and ``bist`` read ahead of ``core_clk.sdc``. The flow takes the file
named by ``SPEED_GRADE`` (133 by default, or 150) and sign-off the one named
by the configuration's ``grade``. The release layout is built with
``SPEED_GRADE=150``, so that synthesis, placement, the tree and every repair
work against the faster clock. Every setup check on ``core_clk`` then has
0.834 ns more slack at 133.33 MHz, the ``tx_data`` budget is 12 ns at both
grades, and hold and the test clock modes do not depend on the grade.

Today's RTL (release 2.1's function, base revision 0x30) was placed at
6.666 ns in trial place-10 and timed again on the global route of the
unchanged clock tree in cts-30 (run record trial-150). The classes within
0.3 ns of failing at global route are listed below with the part of this
section that removes each.

=======================  =================  =====  =======  ========  =====================================
Start                    End                Count  Failing  WNS (ns)  Fix
=======================  =================  =====  =======  ========  =====================================
Memory BIST agent        Memory BIST agent  3      2        -0.519    Reductions registered, Section 18.3
Frame store macro        Memory BIST agent  132    2        -0.287    Capture beside the macro, macro
                                                                      clock, Sections 18.2 and 18.8
Slot reader              Slot reader        4      3        -0.117    Column copy of ``show``, 18.4
Configuration            Configuration      15     2        -0.074    CRC check registered, 18.3
Frame store macro        Slot reader        128    2        -0.071    Macro clock, 18.2 and 18.8
Connection memory macro  Slot reader        190    0        +0.047    Capture register, 18.2
Slot reader              Frame store macro  2      0        +0.088    Column copy of ``read_bank``, 18.4
Lane hand-off            Write collector    6      0        +0.221    None, left to repair
Frame aligner            Frame aligner      2      0        +0.240    None, left to repair
Lane hand-off            Lane hand-off      1      0        +0.292    None, left to repair
=======================  =================  =====  =======  ========  =====================================

The last three classes are logic within a lane or between a lane and its
collector, made of small gates that the repair can size. Should a hand-off
class fail after routing, the lane's word valid is computed a cycle ahead
into a register of its own, which changes no cycle count.

18.2 Memories
-------------

The macros' clock-to-output arcs at the slow corner (1.08 V, 125 C) are
listed below, interpolated at the clock slew and output load. They are the
``cell_rise`` and ``cell_fall`` tables of the arc ``B_CLK`` to ``B_DOUT``
(and ``A_CLK`` to ``A_DOUT``) in
``RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib``, and of ``A_CLK`` to
``A_DOUT`` in ``RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib``. The
fast libraries give 1.91 to 2.03 ns at the same points.

================  ==========  ====================  ====================
Clock slew at     Load        Frame store, rise /   Connection memory,
the macro                     fall (ns)             rise / fall (ns)
================  ==========  ====================  ====================
0.15 ns           10 fF       5.333 / 5.218         5.337 / 5.221
0.25 ns           10 fF       5.361 / 5.246         5.365 / 5.249
0.25 ns           40 fF       5.425 / 5.298         5.428 / 5.301
0.25 ns           64 fF       5.472 / 5.333         5.472 / 5.336
================  ==========  ====================  ====================

The outputs' ``max_capacitance`` is 64 fF. A register beside its macro
loads the output with its D pin (2.6 fF) and at most 40 um of wire, about
10 fF at slow, and the tree brings the macro clock pin at most 0.25 ns of
slew. The late derate of 5% then makes 5.633 ns of the connection memory's
5.365 ns. The slack of that capture is derived below, with the register's
setup from ``sg13g2_stdcell_slow_1p08V_125C.lib`` (``sg13g2_sdfrbpq_1``, arc
``setup_rising`` of D, at 0.08 ns data slew and 0.09 ns clock slew).

=====================================================  ==========  ==========
Term                                                   6.666 ns    7.5 ns
=====================================================  ==========  ==========
Period                                                 6.666       7.500
Setup uncertainty                                      -0.225      -0.225
Clock-to-output, 1.05 x 5.365 ns (rising data)         -5.633      -5.633
Wire, pin to register, at most 40 um                   -0.010      -0.010
Register setup, rising D                               -0.325      -0.325
Macro clock late against the register, allowance       -0.100      -0.100
Slack                                                  +0.373      +1.207
=====================================================  ==========  ==========

The table leaves out the 5% derate on the two clock branches below their
common point. With branches of about 1.2 ns, as in Section 17.10, it costs
0.09 to 0.12 ns, and a clock slew of 0.35 ns at the macro in place of
0.25 ns costs 0.03 ns more, which leaves about +0.22 ns (design review X2).
The tree therefore keeps the macros' clock slew at 0.25 ns at slow.

Falling data gives +0.481 ns (1.05 x 5.249 ns and a setup of 0.339 ns), and
the frame store's outputs +0.376 and +0.484 ns. At 6.666 ns every macro
output is therefore captured by a plain register within 40 um of its pins,
with no gate in front of it, on the same shift group's tree as its macro.
A capture or reduction register belongs to its macro's shift group, for
its clock and for its chain, wherever the group boundary of Section 8
falls, because a boundary inside column 0 would otherwise put the capture
registers of the pins at its east end on another group's tree, whose
unshared branches cost 0.20 to 0.30 ns of derate. The floorplan and scan
check of release 3.0 must fail a capture register outside its macro's group
(design review X1).
Two gates of about 0.13 ns each would take most of the margin, and so would
a register on the far side of a macro. The allowance of 0.10 ns binds the tree
as well. In cts-30 the macros' clock pins arrived 0.49 to 0.56 ns after their
capture registers', because the macro balance aims at the mean of all
registers (Section 18.8), and the trial's clock-to-output of 5.57 to 5.82 ns
on those paths includes the load of registers up to 449 um away.

The first register of each macro output in today's RTL is listed below with
the register of release 3.0.

====================  ====================================  ============================  ==========================================
Macro output          First register today                  In front of it                Release 3.0
====================  ====================================  ============================  ==========================================
Connection memory     ``u_slot_reader.index[47:0]``         Its load enable, a nand2 and  ``u_conn_memory.read_data_q[47:0]``, a
``A_DOUT[47:0]``                                            an o21ai (0.259 ns in         plain register in the wrapper. The index
                                                            place-10)                     register loads from it one edge later
Connection memory     ``u_mbist_agent.map_q[47:0]``         Nothing                       Removed. The agent reads ``read_data_q``,
``A_DOUT[47:0]``                                                                          which loads at the same edge
Frame store           ``u_slot_reader.store_data[31:0]``    Nothing. Synthesis merges     Kept, within 40 um of the pins
``B_DOUT[31:0]``                                            the agent's ``store_b_q``
                                                            into it
Frame store           ``u_mbist_agent.store_a_q[31:0]``     Nothing, but 449 um from the  Kept, moved within 40 um of the pins
``A_DOUT[31:0]``                                            pins in cts-30
====================  ====================================  ============================  ==========================================

The connection memory's output is the only one with logic in front of its
first register. The kit has no enable flop, so the index register's enable
is a multiplexer ahead of D. In place-10 that path had +0.261 ns with ideal
clocks. The macro clock's slew adds 0.085 ns and the allowance 0.100 ns,
which leaves about +0.08 ns, and cts-30 measured +0.047 ns. Routing moves
setup by more than that between the rounds of the routed repair (0.1 to
0.2 ns in route-16).

The macros' inputs are met with margin. The slacks below are taken at
6.666 ns with the macro setup at 0.25 ns clock slew and 0.15 ns data slew
(the larger of the rise and fall constraints of the Liberty files above), a
flop clock-to-output of 0.44 ns (``sg13g2_sdfrbpq_1``, 25 fF), the wire at
0.73 ns/mm (Section 18.4), one hold delay cell of 0.76 ns at slow
(``sg13g2_dlygate4sd3_1`` on the worst ``func`` path of signoff-25) where hold
repair puts one, the 5% derate and the same 0.10 ns allowance.

=========================  ===================================  ======  =======  ======  =====  =====  ======
Input                      Driven by                            Q       Wire     Logic   Hold   Setup  Slack
=========================  ===================================  ======  =======  ======  =====  =====  ======
Connection memory          ``u_map_port.memory_address``        0.44    0.02     --      0.76   -0.68  +5.74
``A_ADDR``
Connection memory          ``u_map_port.memory_enable``, scan   0.44    0.02     0.10    0.76   0.35   +4.60
``A_MEN``                  gate
Connection memory          ``read_data_q`` through the copy     0.44    0.02     0.20    0.76   -0.85  +5.70
``A_DIN``                  multiplexer
Frame store ``A_DIN``      Column register ``data_q``           0.44    0.29     --      0.76   -0.80  +5.58
Frame store ``A_MEN``,     Column register ``valid_q``, scan    0.44    0.29     0.10    0.76   0.35   +4.32
``A_WEN``                  gate
Frame store ``B_ADDR``     ``read_data_q`` or ``index``, field  0.44    0.29     1.25    0.76   -0.68  +4.15
                           and read-bank select
Frame store ``B_MEN``,     ``lane_select``, scan gate           0.44    0.05     0.25    0.76   0.35   +4.41
``B_REN``
BIST pattern nets          ``u_mbist_sequencer``, 2.3 mm        0.44    1.68     0.10    --     0.35   +3.66
=========================  ===================================  ======  =======  ======  =====  =====  ======

Input setup therefore needs no register. The inputs' hold (Section 12.3)
does not depend on the grade.

18.3 Cycle bounds
-----------------

The slot read path, from the connection memory to the output pad, takes at
most 7 cycles. Today's path (Section 6.1) is listed below with edges counted
from the connection-memory read, which is the edge at the end of cycle
27 + 4 *s* of the output frame for slot *s*, and with *k* the lane of the
group (0 to 3).

=====  =======================================================  ==============================
Edge   Stage                                                    Register
=====  =======================================================  ==============================
0      Connection memory reads the active bank                  Macro
1      Index register, through its load enable from ``A_DOUT``  ``u_slot_reader.index``
2+k    Frame store port B reads lane *k* from field *k*         Macro
3+k    Frame-store data register                                ``u_slot_reader.store_data``
4+k    Bit select, header and idle insertion, output register   ``tx_bit``
=====  =======================================================  ==============================

The planned path is listed below. The capture register takes the place of
the index register at edge 1. Lane 0 forms its frame store address from
field 0 of the capture register in the cycle in which it took it from the
index register, and the index register, now fields 1 to 3, loads from the
capture register at edge 2, while lane 0 reads.

=====  =======================================================  ==============================
Edge   Stage                                                    Register
=====  =======================================================  ==============================
0      Connection memory reads the active bank                  Macro
1      Capture register, every cycle, no logic                  ``u_conn_memory.read_data_q``
2      Frame store port B reads lane 0 from field 0 of the      Macro, and
       capture register. Index register loads fields 1 to 3,    ``u_slot_reader.index``
       enabled by ``lane_select[0]``
2+k    Frame store port B reads lane *k* (1 to 3) from field    Macro
       *k* of the index register
3+k    Frame-store data register                                ``u_slot_reader.store_data``
4+k    Bit select, header and idle insertion, output register   ``tx_bit``
=====  =======================================================  ==============================

Lane 3 still reaches its output register at edge 7, so the path keeps its 7
cycles and every output keeps its bit timing. The index register is needed
from edge 2 to edge 5, and the next slot's read loads the capture register
at edge 5 and the index register at edge 6. The capture register is read
only between edges 1 and 2, so a shadow write in a free cycle may change
``A_DOUT`` and the register from edge 2 on. The copy after a swap writes the
capture register's word in cycle 29 + 4 *s*, as it wrote the index
register's, so it stays two cycles after its read.

Each phase picker's decision and phase update close in one cycle. The picker
holds a window of four samples, a 3-bit count to the next decision and the
decided bit, all within one lane's cell area. Its worst paths in place-10,
timed again with placement parasitics and ideal clocks, are listed below.

====================================  =======  ======================  ==========
Path                                  Cells    Arrival and setup (ns)  Slack (ns)
====================================  =======  ======================  ==========
Window to count (edge detection,      4 gates  2.003 + 0.390           +4.048
reload choice, next count)
Count to count (decision, reload or   4 gates  1.691 + 0.376           +4.374
decrement)
Count to decision flag                2 gates  1.408 + 0.515           +4.518
Window to decided bit (majority)      2 gates  1.567 + 0.367           +4.507
====================================  =======  ======================  ==========

At 6.666 ns the budget is 6.441 ns after uncertainty. The picker's registers
hang on one or two leaves, so their skew is a few tens of picoseconds, and a
decision and phase update need at most 2.4 ns with setup, well within the
cycle. The worst of them starts at a window register that drives 0.13 pF,
which takes 0.86 ns of its 2.0 ns and which the repair can size. The picker
therefore keeps its one-cycle loop and needs no change.

Each input frame leaves whole in the next output frame. The hand-off margin
of Section 4 is counted in cycles, and one idle bit is four cycles at either
grade, so its terms (write path 5, one arbiter round 24, wander 8, in all 37,
rounded up to 40) stay as they are. Release 3.0 adds no register to the write
path and no cycle to the read path. The one cycle it does add lies between a
lane's ``read_bank`` and ``show`` registers and the slot readers (Section
18.4). The lane's registers change at the end of cycle 0 of an output frame
and the column copies at the end of cycle 1, while the first port B read is
in cycle 29 and the last in cycle 540. The next frame starts in cycle 548 at
the earliest, so the copies change at the end of cycle 549 at the earliest,
after the last read. The bank release, which the lane judges from its own registers and
``reads_done`` (cycle 541), does not change. The margin of 40 cycles
therefore holds, which is 267 ns at 150 MHz against 300 ns at 133.33 MHz.

The BIST agent's compare misses by 0.519 ns in cts-30, through 18 cells over
2.1 mm from the macro output registers into ``fail``. Release 3.0 registers,
beside each macro's capture register, the two reductions of its word (all bits
1, any bit 1), six registers a group, and ``fail`` takes them one cycle later.
The sequencer gives ``compare_a``, ``compare_b`` and ``expected`` a third
stage to match. Counting from the edge *T* at which the sequencer leaves the
march, the last read's result reaches ``fail`` at *T* + 4, one edge later than
today, and the sequencer loads ``done`` and its ``fail`` at *T* + 6 after its
five drain cycles. The drain absorbs the added stage, so the result still
appears at edge *h* + 3,852 (Section 7.3).

The configuration unit accepts a packet at cycle *E* + 2 through a path from
the CRC register, its zero compare and the acceptance into the load enables of
the 104-bit packet registers, which misses by 0.074 ns in cts-30. The design
keeps the cycle and moves the compare ahead of a register. The new register
``crc_zero`` loads the zero check of the next CRC value whenever the CRC
loads, so it equals the compare of the stored CRC in every cycle, and the
acceptance starts from it. That takes the nor4 and nand4 of the compare (1.53
ns in place-10) out of the path.

The cycle counts that the interface specification fixes are listed below.
Every one holds at 150 MHz with the registers of this section. No count
needs to change, because every added register either replaces one at the
same edge or lies on a path with slack to spare in cycles.

==========  ==============================================================  ==============================
Interface   Count                                                           At 150 MHz
section
==========  ==============================================================  ==============================
3.1         One bit per four cycles, and frames of 548, 552 or 556 cycles   Kept
3.3         Output lane *j* changes its bit (*j* mod 4) cycles after the    Kept, the read path keeps its
            first lane of its group                                         lane stagger
4.1         Decisions 4 cycles apart, 5 after an early and 3 after a late   Kept, one-cycle picker loop
            window
4.2         A lane takes a bit in cycle *W* + 3 and leaves the aligned      Kept, receive path unchanged
            state in the cycle after it takes the third bad sequence bit
4.3         Hand-off margin of 40 cycles. A data frame is written 3 cycles  Kept, write path unchanged
            after its last word leaves, with up to 24 cycles less margin
            after a configuration frame
7.2         Acceptance at *E* + 2. Busy for 1 cycle (``REG_WRITE``,         Kept, CRC check registered
            ``STATUS``), 1 + up to 6 (``MAP_ENTRY``), about 171             ahead
            (``MAP_FILL``), and to the copy's end in cycle 541 (``SWAP``)
10          ``tx_data[0]`` rises at edge *h* + 3,852                        Kept, the drain absorbs the
                                                                            compare stage
11          In reset at edges *l* + 3 to *h* + 2. Header bit 7 of the       Kept
            first output frame on ``tx_data[0]`` from edge *h* + 10,
            clearing in about 342 cycles
13          A packet counted and executing from *E* + 3                     Kept
13.1        Slot read in cycle 27 + 4 *s*, copy write in 29 + 4 *s* and     Kept, the copy reads the
            the last in 537, shadow writes outside 4 *m* + 3, writes at     capture register in the same
            the memory within 3 cycles, a ``SWAP`` that starts in *X*       cycle
            acting at the first frame start from *X* + 1 (*E* + 4), first
            read of a new bank in cycle 27
13.2        A FIFO word waits at most 24 cycles and is written 3 cycles     Kept
            after it leaves. Last port B read in cycle 540, and a waiting
            word at port A in cycle 545 at the earliest
13.3        ``REG_WRITE`` acts in *E* + 4. A status frame that starts at    Kept
            *L* - 2 or earlier is sent whole, and from *L* - 1 on it is
            discarded
13.5        Loss in *E* + *n* + 1, a clear acting from *E* + 5, and a loss  Kept
            from *E* + 4 on surviving the clear
13.7        ``BIST_EN`` rises at edge *h* + 3, and the first test access    Kept, sequencer pattern
            comes at edge *h* + 8                                           registers unchanged
==========  ==============================================================  ==============================

18.4 Long paths
---------------

Wire delay is estimated from the flow's wire RC (2.07 ohm/um and 0.173 fF/um,
scaled by 1.12 at slow, ``flow/parasitics.tcl``) and the slow Liberty's
buffers. An ``sg13g2_buf_4`` every 500 um gives 0.69 ns/mm, an
``sg13g2_buf_8`` every 500 um 0.52 ns/mm. The estimate below takes the buffer
that the repair mostly uses, 0.73 ns/mm with the 5% derate.

The 32-bit write bus, with its 8-bit address and valid, runs from the three
collectors through the merge register and one register per column to port A
of the six frame stores. Its hops are listed below, first as the floorplan of
Section 10 spaces the units (core from x = 351 to 3,674 um, macro columns
from x = 881, 1,661 and 2,441 um, central channel from y = 951 to 1,052 um)
and then as place-10 placed them. The estimate adds the flop's 0.44 ns, the
select logic, the register setup or macro setup, the hold delay cell at
port A and the derate. It takes 0.6 ns of skew between groups, and 0.10 ns
at port A, whose column register shares its macros' group.

=========================  ==================  ============  =========  ==========  ==============
Hop                        Placed at (um)      Length        Wire (ns)  Estimated   place-10 slack
                                                                        slack (ns)  (ns)
=========================  ==================  ============  =========  ==========  ==============
FIFO head to collector     (716, 892),         Up to 1.1 mm  0.80       Logic       +0.427, and
                           (2,173, 469),                                bound       +0.221 in
                           (3,431, 847)                                             cts-30
Collector to merge         (2,412, 903), the   0.7 to        1.24       +3.4        +2.34
                           mouth of column     1.7 mm
                           channel 1
Merge to column register   (939, 1,005),       0.2 to        1.17       +3.8        +3.79
                           (1,762, 1,005),     1.6 mm
                           (2,542, 998)
Column register to port A  Both frame stores   Up to 0.4 mm  0.29       +5.6        +6.25
                           of the column
=========================  ==================  ============  =========  ==========  ==============

The place-10 slacks are taken with ideal clocks. The floorplan's spacing gives
lengths of the same order, at most about 1.5 mm from an outer collector
through a column channel to the middle of the central channel, against the 1
mm that Section 10.3 expected. The first hop is bound by the collector's grant
and the lane's bank check, weak gates over 1.1 mm, and not by its wire
(Section 18.1). The merge input's worst path starts at the collectors' turn
register, whose select fans out to 123 bits. The write bus keeps its three
registers where the placement puts them, and release 3.0 adds none. A fourth
stage would change the interface's three cycles from the FIFO to port A and
the five cycles of the hand-off margin, and nothing needs it.

The select of ``show`` and ``read_bank`` by source lane is the worst path of
release 2.0 (Section 17.10) and, in cts-30, misses by 0.117 ns into
``bit_valid_read`` and has +0.088 ns into ``B_ADDR[7]``. In place-10 the port
B address ran from group 4's index register at x = 3,055 um to the select
among the lane registers at x = 1,702 um and back to the macro at x = 2,766
um, 2.9 mm of wire. Release 3.0 registers a copy of the 24 ``show`` and 24
``read_bank`` bits of the lanes in the central channel of each column, beside
the two slot readers that it serves, at about x = 950, 1,770 and 2,550 um.
That is 48 registers a column, 144 in all, named ``column[c].show_copy[23:0]``
and ``column[c].read_bank_copy[23:0]``. The copies take no reset, since they
load the lanes' reset values while a reset lasts. The longest hop into them,
from lane 23 to column 0, is about 3.2 mm, 2.3 ns of wire and about 3.2 ns of
path with setup, which leaves +2.6 ns after 0.6 ns of skew. The select then
stays within the slot reader, about 1.3 ns of logic from the capture or index
register to ``B_ADDR`` and ``bit_valid_read``. The copy adds one cycle between
a lane's registers and its readers, which Section 18.3 shows harmless.

18.5 Registers and area
-----------------------

The registers that release 3.0 adds and removes are listed below by unit. The
flow maps every register to ``sg13g2_sdfrbpq_1``, 63.504 um2 in
``sg13g2_stdcell_slow_1p08V_125C.lib``.

============================  ====================================  ========  ======  =====
Unit                          Register                              Per unit  Units   Flops
============================  ====================================  ========  ======  =====
Connection memory wrapper     ``read_data_q[47:0]``, capture        48        6       +288
Memory BIST agent             ``map_q[47:0]``, removed              48        6       -288
Slot reader                   ``index[11:0]``, field 0, removed     12        6       -72
Column copy of the lane       ``show_copy[23:0]``,                  48        3       +144
state                         ``read_bank_copy[23:0]``
Memory BIST agent and         Word reductions (all ones, any one)   6         6       +36
connection memory wrapper     of port A, port B and the
                              connection memory
Memory BIST sequencer         Third stage of ``compare_a``,         3         1       +3
                              ``compare_b``, ``expected``
Configuration unit            ``crc_zero``                          1         1       +1
Added                                                                                 472
Removed                                                                               360
Net                                                                                   +112
============================  ====================================  ========  ======  =====

The 472 added flops take 29,974 um2 and the 360 removed ones 22,861 um2, a
net 7,112 um2. The index register's 12 fewer enables save a nand2 and an
o21ai each, 1,176 um2, and the other changes move logic without adding any.
The net change of about 5,940 um2 is 0.16 points of the core's
3,679,868 um2.

The starting utilization is counted at global placement after the tie sharing,
with the spares and without the repair buffers (Section 16.7). For today's RTL
the floorplan count in place-10's floorplan log is 52.25%, against 52.15% for
release 2.0, whose count at global placement was 51.68%. Today's RTL is
therefore at about 51.78%, and these registers bring it to about 51.94%,
within the 52.5% that the same outline allows. The 52.83% that place-10
reports at global placement counts the placement buffers, as the 52.71% of
release 2.0 did.

The output timer's kept lane distances (Section 3.2) add 24 registers of 9
bits (a 5-bit residue and four flags), the followed lane's number and frame
count, a 32-frame epoch counter, an averager of about 40 registers and
their logic. With them, and with ties shared within 60 um, the release 3.0
base (route-24) counts 53.18% in its floorplan log and 52.49% at global
placement, within the same 52.5% but over the 52% at which the core was
sized.

18.6 Power and IR drop
----------------------

Power at the workload scales with the clock, because the workload keeps one
bit per four cycles on every lane and so the same activity per cycle. The pads
switch with the output bits, which come 1.125 times as often too, and the
leakage of 0.02 mW is left unscaled. Release 2.1's measured power (power-07,
typical corner, at 133.33 MHz) scaled by 7.5/6.666 = 1.125 is listed below.
The added flops count at 5.47 uW each (power-07's mean for
``sg13g2_sdfrbpq_1``) and 3.6 uW each for their share of the clock network,
10.2 uW at 150 MHz.

========================  ================  ==============
Group                     133.33 MHz (mW)   150 MHz (mW)
========================  ================  ==============
Clock network             33.82             38.05
Sequential                51.63             58.09
Combinational             3.89              4.38
Macros                    20.36             22.91
Net 112 added flops       --                1.14
Core                      109.71            124.57
Pads                      16.41             18.46
Total                     126.13            143.03
========================  ================  ==============

The aim of at most 87 mW on the core stays open, and at 150 MHz it is
missed by 37.6 mW.

Static drop is linear in current, so the functional drops of release 2.1
(ir-func, signoff-25) scale by 124.57 / 109.71 = 1.136. They are listed below
against the limit of 2% at 1.25 times the workload's power, which is 1.6% at
the workload's power as the locked limits state.

====  ============  ============  ==============  ========  ====
Rail  Workload,     Workload,     x1.25,          Limit     Fits
      133.33 MHz    150 MHz       150 MHz
====  ============  ============  ==============  ========  ====
VDD   5.11 mV       5.80 mV       7.25 mV         24 mV     yes
      (0.426%)      (0.484%)      (0.604%)        (2%)
VSS   6.09 mV       6.91 mV       8.64 mV         24 mV     yes
      (0.508%)      (0.576%)      (0.720%)        (2%)
====  ============  ============  ==============  ========  ====

The shift case runs on the unchanged test clock, and the 112 flops add 1.2%
to its toggling, so its 0.18% per rail (ir-shift) becomes about 2.20 mV
(0.18%) against 2%.

18.7 Revision
-------------

Release 3.0 reads 0x30 base and 0x00 metal in status page 0. The base part is
the RTL's constant and the metal part comes from the eight revision ties,
each ``value`` on its ``u_low`` (Section 16.5). A metal-only change of
release 3.0 steps the metal part from 0x00 at both grades.

18.8 Flow
---------

The flow changes that Section 17.10 asks for, and the two that this section
adds, are listed below with their intent and targets.

=================================  =================================================================
Change                             Intent and target
=================================  =================================================================
Hold repair off setup-critical     Hold is repaired with a setup margin, so that a delay cell never
stems                              goes on a net shared with a setup-critical endpoint, as the
                                   1.40 ns on ``lane_select[2]`` of release 2.0 did
Delay cell removal                 The routed repair ends with a pass that removes every delay cell
                                   whose endpoints keep their hold margin without it
Group 1's south tap                Split in two, so that no tap holds 62% of a group's registers
Tap balance                        On the trial route only, capped below the insertion target
Balance buffers                    At most three above any clock pin
Tree targets                       Insertion at most 3.5 ns and skew at most 0.6 ns at global
                                   route, without the routed repair's insertion trim
Macro capture placement            Every capture register of Section 18.2, and the reduction
                                   registers of its word, within 40 um of its macro's pins
Macro clock balance                Each macro clock pin no more than 0.10 ns after its capture
                                   registers' clock pins at slow, rather than balanced to the mean
                                   of all registers
=================================  =================================================================
