.. ------------------------------------------------------------------
.. test_plan.rst      Runs, checks and mutant record of the testbench
.. ------------------------------------------------------------------

=========================
Phenakite-CDR test plan
=========================

1 Testbench
===========

The chip is verified at its ports by one self-checking testbench
(``tb/phenakite_tb.sv``), written from the Phenakite-CDR interface
specification and not from the RTL. It instantiates ``phenakite`` once as
``dut``, drives the 24 input lanes from sender models and receives the 24
output lanes. Packets, connection maps and status pages come from the
frame-level reference model (``model/phenakite_model.py``), whose generator
``model/gen_cases.py`` writes them to ``tests/cases``. The bench predicts
every other outcome itself: which input frame each output frame carries, the
lock of each lane, the output frame timing and the status counters.

Each run is selected by a plusarg and named after it, as the sign-off command
names it (``test=workload``). The bench runs at both speed grades of release
3.0, with a core clock of 7.5 ns (``signoff/phenakite.toml``) and of 6.666 ns
(``signoff/phenakite_150.toml``), and ``make bench`` runs both (Section 9).
In the sign-off bench check at 7.5 ns (``make bench-133``, four runs at a
time) on the RTL of commit dcb0bd1, the twelve runs took 36.3 s of
simulation in all, against the sign-off command's 40 s. Built directly with
Verilator on the same RTL, ``test=crossbar`` takes about 5 s and
``test=lanes`` about 29 s, for 2,491,817 cycles, of which the stopped
reference of Section 3.7 takes about 14 s and 1,124,435 cycles. The lone
reference of Section 3.8 lengthens ``test=ppm`` from 49,698 to 117,066
cycles. In the same check on the RTL of commit f56c203, on a machine shared
with a layout run, it took ``test=ppm`` from 0.8 s to 1.9 s, and the twelve
runs took 41.6 s in all against 42.0 s before it, because the load of the
machine varied by more than the test adds.

The testbench, model and cases in ``tb/``, ``model/`` and ``tests/cases/``
hold release 1.2's changes, the release 2.0 checks of the revision ID
(Section 4) and of losses counted to the cycle (Section 3.1), the release
2.1 check of the flag clear, bit 2 of ``COUNT_CLEAR`` (Section 3.2), and
release 3.0's base revision 0x30 and metal revision 0x00 with the check of
the first output header after each reset (Section 4), and release 3.0's
checks of reference changes (Section 3.3) and of status frames at lane 0's
hand-off margin (Section 3.4). The model offers the ``REF_LANE`` writes of
Section 3.3's timed changes as a set from which the bench picks one at a
time, so it does not act on them itself.

Section numbers below refer to the Phenakite-CDR interface specification (I)
and the Phenakite-CDR specification (S). Rows of the Phenakite-CDR design
review are given by their identifiers (R1, S4).

2 Checks in every run
=====================

The outputs are sampled in every cycle of the chip clock, and the checks
below apply to every run, in every mode that the run uses.

=====================================  ==============================================  ===========
Check                                  Rule                                            Items
=====================================  ==============================================  ===========
Reset window                           Every output is 0 from edge *l* + 3 to *h* + 2  I11, S7.3
                                       (edges as interface Section 11 names them)
Line format                            Sync field, type, PRBS7 sequence bit, 1 to 3    I3.1, I3.2
                                       idle bits, no change inside a bit
Lane offset                            Output lane *j* starts each frame *j* mod 4     I3.3
                                       cycles after lane 4 (*j* div 4)
Slot bits                              Every slot bit equals the bit that the active   I4.3, I5.1
                                       map selects from the frame that the hand-off
                                       rule allows, or 0 where the map sends 0
First frame                            A lane's first frame follows the lock rule and  I4.2, I4.3
                                       leaves at least the margin after its last bit
Status frames                          Sent exactly when a ``STATUS`` packet is due,   I9, S4.1
                                       with the page that the log of packets gives
Lost-alignment flags                   Slots 56 to 79 of page 0 set for every loss     I9, I13.5
                                       that the bench caused since the last clear of
                                       the flags (``COUNT_CLEAR`` bit 0 or 2) or
                                       reset
Revision ID                            Slots 80 to 87 of page 0 at 0x30, 88 to 95 at   I9, I11,
                                       0x00, 96 to 127 at 0, and the first page 0      I13.3
                                       after each reset checked on its own
First header                           Header bit 7 of the first output frame after    I11
                                       each reset on ``tx_data[0]`` at edge *h* + 10
Output timer                           Output frames hold their distance to the        I6, S3.2
                                       reference lane within six cycles, and send 2
                                       idle bits while no lane can be aligned
Queue drop                             On a lane that may slip, no output frame shows  I4.3
                                       a frame that began while two earlier frames
                                       waited (Section 6)
Memory enable rule                     No macro access next to a ``BIST_EN`` edge      S7.4, R6
                                       (assertion in the memory wrappers)
Watchdog                               The run ends within its cycle budget            --
=====================================  ==============================================  ===========

The bench knows each loss of alignment that it causes only within a window.
A lane that stops sending loses alignment at its third missing header,
within four frames of its last frame. A loss placed by sequence errors is
taken to fall within 24 cycles of the end of its third bad sequence bit,
until the checks of Section 3.1 fix it to the cycle. A clear of the flags,
by ``COUNT_CLEAR`` bit 0 or bit 2, is taken to act within 20 cycles of the
end of its packet's slot 127 at the pin, and
a reset within five cycles of the fall of ``rst_n``, which also cancels any
loss still to come. The flags are then predicted as listed below, and a
masked flag is not compared.

============================================  ==============================
Case                                          Flag expected
============================================  ==============================
No loss since the last clear or reset         0
Loss window wholly between that clear and     1
the status frame's start
Loss window that overlaps the clear, or the   Masked
status frame's start
Lane whose alignment the bench cannot tell    Masked until the next clear
when it stops sending
Lane placed around the clear or a status      Masked, checked by Sections
frame's start (Sections 3.1 and 3.2)          3.1 and 3.2
============================================  ==============================

3 Runs
======

The runs are listed below in the order of ``design.json``.

===================  ===============================================  ===============================================  =================
Run                  Drives                                           Checks                                           Items
===================  ===============================================  ===============================================  =================
``test=workload``    Alternating bits on all lanes at the nominal     Line bits in and out over 10 whole output        S13, I5.1, R4
                     rate, every slot routed                          frames, each at least 800 Mb/s
``test=skew``        Lanes placed three cycles apart across the       Side of the boundary taken by each lane's        I4.3, S4, R1
                     hand-off margin, in three placements, and one    first frame, slack never below the margin
                     lane swept across it
``test=crossbar``    Fills and entries that give every lane of each   Every slot bit, including lanes 2 and 3 of a     I5.1, S6.1, R2,
                     group its own source lane, word and bit, then    group, which select after the index reloads,     I4.3, I6
                     reference lanes on frames of 556 cycles          then the frames that each lane drops
                     (Section 6)
``test=update``      Partial maps, successive swaps, writes right     Entries not written keep their value after each  I5.1, I7.2, R5
                     after a swap                                     swap, and a write after a swap is never lost
``test=bist``        Traffic and a map, a reset with a packet in      See Section 4                                    I10, I11, S7.4,
                     flight, the self-test with short resets and                                                       R6, S4
                     resets while it reads all-1 words, a return to
                     functional mode
``test=lookalike``   Header look-alikes of eight kinds ahead of each  Lock at the 16th real header on 23 lanes, a      I4.2, R7, S1, S5
                     lane's first real header, phase steps while      configuration frame with a bad CRC discarded
                     candidates are followed
``test=ppm``         Senders at -200 to +2000 ppm with jitter, and    Bits neither dropped nor repeated, whole-frame   I4.1, I4.3, R8,
                     five lanes 4 or 5 cycles a frame off the         slips only on the off-rate lanes, slip counters  I8, I6
                     system frame period, a flag clear before the     on status page 3, kept by the flag clear, then
                     ``STATUS`` of page 3, then lane 23 alone after   output frames within 4 cycles of their distance
                     a reset, 100 ppm fast (Section 3.8)              to lane 23 (Section 3.8)
``test=status``      Header errors of every kind on every lane, CRC   All four status pages and the counters, with     I4.2, I7.1, I8,
                     errors, unknown commands and addresses, lanes    all three ``COUNT_CLEAR`` bits, flags that stay  I9, R3, I13.3,
                     0, 9, 17 and 23 silent for three frames,         set after the lanes align again, lane counts     I13.5
                     losses on twelve lanes around a lane clear and   kept by the flag clear, and the cycles in which
                     on four next to a status frame's start, then     a clear or a status frame's start meets a loss
                     losses on eight lanes around a flag clear and    (Sections 3.1 and 3.2)
                     around a clear of bits 0 and 2
``test=reset``       See Section 4                                    See Section 4                                    I7.2, I11, S5,
                                                                                                                       R5, S4
``test=lanes``       Frames without transitions, ``REF_LANE`` = 7     Reference choice, offset taken anew at each      I6, I4.3, S3,
                     and its drift, loss of the reference and of      change, lost lanes sent as 0 from the next       I13.5, S4
                     another lane, noise on a dead input, revival,    output frame, flags of lanes 5 and 7 set while
                     then timed and random reference changes among    they are lost and after they align again, then
                     lanes 100 ppm fast, with a loss of the           output frames within 8 cycles of their
                     reference (Section 3.3), then changes to lanes   distance to lane 12 and no slip, then within 4
                     at spread phases, lanes that return at new       cycles of it where every reference was measured
                     phases and a move of the output frames           against lane 0 alone (Section 3.5), then every
                     (Section 3.5), then lanes 0 and 1 lost and       output frame at its first distance to lane 12
                     found (Section 3.6) and reference lane 0         around 60 stops of the reference (Section 3.7)
                     stopped in mid-frame 60 times (Section 3.7)
``test=config``      Fills past lane 23, zero fills, entries for      Every field and ignore rule, rejected counts,    I7.1, I7.2, I8,
                     lanes 24 to 31, unknown codes and registers,     the queue dropping a ``SWAP`` when full, then    I9, I13.3
                     back-to-back ``SWAP`` packets, then lane 0       each status frame where its packet's frame
                     moved through its hand-off margin with           appears, before and after a configuration
                     ``STATUS`` packets (Section 3.4)                 frame with *S* - *E* = 1
``test=capture``     Capture mode on ``test_clk``: a shift under      Lock and reference tracking on ``test_clk``,     I12, S7.1, S8
                     reset, lanes at a bit per four test-clock        every slot 0 while the map is invalid, then the
                     cycles, loss and revival of lane 0, then two     shift phases of Section 5
                     shift windows
===================  ===============================================  ===============================================  =================

3.1 Losses counted to the cycle
-------------------------------

In ``test=status`` twelve lanes (10 to 16 and 18 to 22) run at lane 0's
phase, each a whole number of cycles from it, with no jitter. Around the
lane clear (``COUNT_CLEAR`` bit 0) each of them gets three consecutive
sequence errors, and the sequence bit of the third ends 5 cycles before to 6
cycles after the end of the clear packet's slot 127 at the pin, one lane to
each offset. The slots of the frames around a loss are sent as 0, so that
the outputs send 0 whichever frames the loss discards.

The bench counts the cycles from the pin edges as the interface
specification defines them (I4.2, I13, I13.5). A bit is taken in cycle
*W* + 3, where *W* is the last rising edge before the bit ends at the pin,
and every bit end used lies at least an eighth of a cycle from an edge, so
that *W* is never a race. Cycle *E* is therefore *W* + 3 for slot 127 of the
clear packet at ``rx_data[0]``, and a lane leaves the aligned state in cycle
*L* = *W* + 4 for the sequence bit of its third bad header. With *n* edges
between the two bit ends, *L* is *E* + *n* + 1, so the twelve lanes lose
alignment in cycles *E* - 4 to *E* + 7. The flags are read from the next
page 0. Because the clear acts from *E* + 5, each flag must read 1 exactly
when *L* is *E* + 4 or later, and the run fails unless one lane lost
alignment in each of *E* + 3, *E* + 4 and *E* + 5. The next clear of both
counter groups comes while these lanes still search, and every flag must
then read 0.

Lanes 10 to 13 are then moved by whole cycles while they still search, so
that the last edge that samples their sequence bits falls 4 cycles (lane 10)
or 3 cycles (lanes 11 to 13) before every output frame start, the output
frames being 552 cycles apart. Once they have aligned again, the bench sends
a ``STATUS`` for page 0 and places three bad headers on each lane, so that
lane 10 leaves the aligned state in the start cycle *S* of that status frame
and lanes 11 to 13 in *S* + 1. *S* is the cycle in which header bit 7 of the
frame first drives ``tx_data[0]``, as the bench samples it (I13). The third
bad header carries a wrong sequence bit on lanes 10 and 11, a wrong sync
field on lane 12 and the reserved type on lane 13, since every kind of
header error is decided in the cycle in which the lane takes the sequence
bit (I4.2). The check takes *L* and *S* from the pins as above, not from the
placement, and fails unless one lane lost alignment in *S* and one in
*S* + 1.

The placed losses and the flags that each must give are listed below.

==============  ===========  =====================  ===========================
Case            Lanes        Cycle of the loss      Flags expected
==============  ===========  =====================  ===========================
Lane clear      10 to 16,    *E* - 4 to *E* + 3     Lost 0
                18
Lane clear      19 to 22     *E* + 4 to *E* + 7     Lost 1
Status frame    10           *S*                    Aligned 0, lost 1
Status frame    11, 12, 13   *S* + 1                Aligned 1, lost 0
==============  ===========  =====================  ===========================

3.2 Flag clear
--------------

From release 2.1 bit 2 of ``COUNT_CLEAR`` clears the lost-alignment flags
alone, from the same cycle *E* + 5 as bit 0 (I8, I9, I13.5). ``test=status``
checks it in two more phases after those of Section 3.1. Each places the
losses of Section 3.1 again on the eight lanes of the lane clear that still
sit at lane 0's phase (14 to 16 and 18 to 22), which then lose alignment in
cycles *E* to *E* + 7 of the clear, and fails unless one lane lost alignment
in each of *E* + 3, *E* + 4 and *E* + 5. The two phases are listed below.

====================  =============================================  ==============================================
Clear                 Before the clear                               Checked after the clear
====================  =============================================  ==============================================
Flag clear (bit 2)    Two header errors on each of lanes 1 to 8,     Pages 1, 2 and 3 show every lane count as
                      lanes 0, 9, 17 and 23 silent for three         before the clear. Page 0 shows every flag at
                      frames, the flags of lanes 10 to 13 still      0 but those of the losses in *E* + 4 or
                      set from their losses at the status frame's    later, and the packet counters kept
                      start
Lane and flag clear   Lanes 0, 9, 17 and 23 silent for three         Page 1 shows every count of lanes 0 to 7 at 0.
(bits 0 and 2)        frames again                                   Page 0 shows the flags as for the flag clear,
                                                                     and the packet counters kept
====================  =============================================  ==============================================

``test=ppm`` sends a flag clear just before its ``STATUS`` of page 3, whose
slip counters of lanes 16, 19, 20, 21 and 23 must then read as the bench
counted them, at least 1 each.

These checks were seen to fail on four changed copies of the RTL, built
outside the repository, and every run passes on the RTL as it stands. The
copies and the runs that fail on them are listed below.

=========================================  ====================================================
Change                                     Failure
=========================================  ====================================================
Bit 2 ignored, as in release 2.0           ``test=status``: flags of the losses in *E* to
                                           *E* + 3 and the older flags set after the flag clear
Bit 2 also clears the lane counters        ``test=status`` pages 1 to 3, ``test=ppm`` page 3
Bit 2 holds off bit 0's clear of the       ``test=status``: page 1 after the lane and flag
lane counters                              clear
Flags cleared one cycle late               ``test=status``: the loss in *E* + 4 cleared, in
                                           all three clears
=========================================  ====================================================

3.3 Reference changes
---------------------

``test=lanes`` ends with changes of reference among lanes that all hold
the system frame period (I6, S3.2). Lanes 1 to 23 stop for seven frames
and return with the timing below, while lane 0, the lowest-numbered aligned
lane, is the reference.

=========  ===============================================  ===============================================
Lanes      Sender                                           Placement
=========  ===============================================  ===============================================
0          Nominal rate, two idle bits                      Unchanged, carries the packets
1 to 11    Bits 100 ppm short (``FAST_PPM``), idle runs     Lane *k* returns (24 - 4 *k*) / 11 cycles
           that hold the system frame period, three bits    ahead of its frame grid, so the lanes send
           about once in 72 frames                          their idle runs of three bits in turn, about
                                                            6.6 frames apart
12 to 23   Nominal rate, two idle bits                      Lane 12 + *i* takes slot 127 48 + 2 *i* cycles
                                                            before an output frame start (``NEAR_SLACK``)
=========  ===============================================  ===============================================

The run then has two parts.

* Timed changes. Each ``REF_LANE`` write goes in the lane 0 frame before the
  present reference sends its next idle run of three bits, and names the
  aligned lane of lanes 1 to 11 whose own next such run is furthest away.
  Each reference is therefore held for about 66 frames, from the late end
  of its wander to the early end. The bench finds these frames from the
  sender's own idle rule. There are eight writes. Between the fourth and
  the fifth, the reference stops sending after the frame before its idle
  run of three bits, instead of being replaced, so that lane 0 takes over
  when the reference loses alignment. The stopped lane returns 12 cycles
  later (``RETURN_CYCLES``), half the 24-cycle range of a kept distance
  (I6), and takes the reference back as soon as it aligns, since
  ``REF_LANE`` still names it. A timer that kept the distance from before
  the loss would move the output frames by 12 cycles there.
* Random changes. The model draws 40 writes of lanes 1 to 11, never the same
  lane twice in a row (``model/gen_cases.py``, seed 7), and the bench sends
  them 2 to 5 lane 0 frames apart, as it draws from its own seed. Status
  pages 0 to 3 follow.

At the start of each part the bench measures the distance from a frame
start of lane 12 to the next output frame start. In every later output frame
whose reference the bench can tell, that distance must stay within 8 cycles
(``WANDER_CYCLES``) of the first one. I6 keeps the output frames at the
phase against which the lanes were measured, moved only by the reference's
wander and 2 cycles. The bench's senders wander by at most half a bit, so
the output frames stay within 4 cycles of that phase, and the first distance
may itself lie 4 cycles from it. The 8 cycles are also the wander term of
the hand-off margin (S4). The frames in which the bench cannot tell the
reference, from a reference's last frame until it has surely lost alignment
and while a named reference may be aligning again, are recorded but not
judged. Every lane holds the frame period, so the scoreboard fails any slip,
and the slip counters of pages 1 to 3 must read 0.

The checks fail on the RTL of commit 71c9a3a, before the repair of the
output timer, and pass on the RTL of the repair (commit 2197831) and on the
present RTL (commit 73eec78), which registers the timer's new paths. The
largest distances from the first one are listed below in cycles. They are
the same at 7.5 ns and at 6.666 ns, where the timed changes of commit
71c9a3a first fail in output frame 276.

================  =======================  =====================  =====================
Part              Commit 71c9a3a           Commit 2197831         Commit 73eec78
================  =======================  =====================  =====================
Timed changes     -24, beyond 8 from       4, and 8 in the ten    4, and 4 in the ten
                  output frame 275, after  frames not judged      frames not judged
                  the third write
Random changes    20, beyond 8 from        8                      8
                  output frame 750
================  =======================  =====================  =====================

The lines below are from 7.5 ns.

::

  ERROR lanes t=1142895 ns: timed REF_LANE writes: output frame 275 starts -12.00 cycles off its
        distance to the frames of input lane 12, more than the 8 cycles of wander in the hand-off margin
  ERROR lanes t=3109395 ns: random REF_LANE writes: output frame 750 starts 12.00 cycles off its
        distance to the frames of input lane 12, more than the 8 cycles of wander in the hand-off margin

The repaired RTL reaches the 8 cycles in the random changes. Output frame
starts move against lane 12 in steps of 4 cycles, so the next step, 12
cycles, fails. I6 bounds the move by the phase against which the lanes were
measured, but a kept distance taken at a lane's first frame start, before
its mean replaces it, also holds wherever the output frames stood at that
moment, and I6 does not bound that part.

3.4 Status frames at the hand-off margin
----------------------------------------

``test=config`` ends with lane 0 moving through its hand-off margin while it
carries ``STATUS`` packets (I4.3, I9, I13.3). A ``REF_LANE`` write makes
lane 1 the reference. Lane 0 stops for seven frames and returns with cycle
*E* of its frames 77 cycles (``MARGIN_START``) ahead of the output frame
starts *S*, where *E* is the cycle in which lane 0 takes slot 127 (I13). From
the next frame on, lane 0 sends an idle run of three bits after each of 22
frames, so that each frame comes 4 cycles later against the output frames.
Its frames around the margin are listed below by the *S* - *E* of the output
frame in which each is due.

===============  ==========================  ===================================================
*S* - *E*        Lane 0 frame                Expected outcome
===============  ==========================  ===================================================
45               ``STATUS``                  Status frame in the output frame that shows it
41               Data                        Shown
37 to 1          Ten ``STATUS_PAGE`` writes  Shown in turn, the last one cycle after its *E*
-3               Data                        Not yet left at *S*, so the frame before is shown
                                             again and lane 0 counts a slip
545              ``STATUS_PAGE`` = 1         Shown
541              ``STATUS``                  Status frame of page 1, with lane 0's slip
541              Data, ``STATUS_PAGE`` = 0,  A status frame for each ``STATUS`` where its frame
                 ``STATUS``, data,           appears, the last with no configuration frame
                 ``STATUS``, data            after it
===============  ==========================  ===================================================

Every frame from *S* - *E* = 37 down to 1 is a configuration frame, because
a data frame may wait 24 cycles for the write bus (I13.2) and could miss its
output frame before the planned one. The bench fails the run unless the last
``STATUS_PAGE`` write was shown with *S* - *E* = 1, with its slot 127
ending clear of a clock edge, and lane 0 slipped exactly once.

Where lane 0 sends random slots and its frames have been placed by the
scoreboard, the bench expects each status frame in the output frame that
shows lane 0's frame of the packet, slips included. Elsewhere it keeps the
offset of the first status frame of the run, as before.

The checks fail on the RTL of commit 71c9a3a, before the repair of the
status queue, with the lines below (7.5 ns), and pass on the RTL of commits
2197831 and 73eec78 at both periods.

::

  ERROR config t=480375 ns: output frame 115 carries data on lane 0 where the status frame for lane 0
        frame 112 is due
  ERROR config t=488655 ns: output lane 0 sends a status frame in output frame 117 with no STATUS
        packet due
  ERROR config t=492795 ns: output frame 118 carries data on lane 0 where the status frame for lane 0
        frame 115 is due

3.5 Kept distances
------------------

``test=lanes`` then checks the kept distances themselves (I6), with
references whose distances the bench knows. Every lane in this part but
lanes 1 to 11 sends at the nominal rate with two idle bits, so that its
first distance and its mean are equal, and the output frame phase is
judged against lane 12 as in Section 3.3. The steps are listed below.

===========  ==================================================  ===============================================
Step         Stimulus                                            Check
===========  ==================================================  ===============================================
Spread       ``REF_LANE`` = 0, then 13, 19, 15, 21, 17 and 23,   Output frames within 8 cycles of their phase
             four lane 0 frames apart. The six lanes take slot   with lane 0 as the reference
             127 4 cycles apart and cover 20 of the 24 cycles
             of a kept distance
Returns      Every lane but 0 and 12 stops. Lanes 9, 15 and 21   Output frames within 4 cycles of their phase
             return 12 cycles later, and lanes 15 and 21 stop    with lane 0 as the reference, from the sixth
             and return again 12 cycles earlier. Each takes the  output frame after each write
             reference two lane 0 frames after it aligns.
             Before the second return ``REF_LANE`` names lane
             15, which takes the reference as it aligns
Means        Lanes 0, 9, 12 and 15 alone for 264 frames, then    Output frames within 4 cycles of their phase
             lane 0 moves 8 cycles later in two frames. Lane 21  before the move, from the sixth output frame
             aligns twice, one cycle apart, with 136 frames      after each write
             after each. Then ``REF_LANE`` = 15, then 9
===========  ==================================================  ===============================================

A timer that kept one distance for all lanes would have to move the output
frames by at least 10 cycles at one of the six lanes of the first step, and
by at least 8 in steps of one idle bit, which the allowance of 8 cycles
does not fail in every case. The means of these lanes were taken while the
references of Section 3.3 wandered, so the step keeps the allowance of
Section 3.3. A timer that
used a distance kept from before a loss moves them at one of the two
returns at least, because the two moves differ by 12 cycles. After the move
of lane 0, lanes 15 and 9 must bring the output frames back to the phase at
which they were measured, so a timer that took either lane at its present
distance, or measured its mean again after the move, stays 8 cycles away.

The allowance of 4 cycles follows from I6 for a reference without wander,
whose output frames stay within 3 cycles of the offset and move in steps of
one idle bit. The 264 frames are four rounds of the averager over the four
aligned lanes, 64 frames each, with 8 to spare, so that every mean is in
place before lane 0 moves. I6 states no time for the means, and the bench
takes them as done after one round per aligned lane. The frames between a
write and the sixth output frame after it, in which the timer moves the
output frames by one idle bit a frame, are recorded but not judged, and so
are the frames after the move of lane 0.

3.6 Lanes lost and found
------------------------

``test=lanes`` ends with two returning references (I6, S3.2). Every lane
stops and the chip is reset, so ``REF_LANE`` holds its reset value 0. Lanes
0 and 1 then send bits 100 ppm short (``FAST_PPM``) and hold the system frame
period with an idle run of three bits about once in 72 frames. Lanes 2 to 23
send at the nominal rate, and lane 12 + *i* takes slot 127 46 + 2 *i* cycles
before an output frame start. Once every lane is aligned and the first map
is swapped in, ten rounds follow.

=====  ===================================================  ===============================================
Step   Stimulus                                             Expected
=====  ===================================================  ===============================================
1      Lane 1 stops when lane 0's next idle run of three    Lane 1 aligns again while lane 0 is the
       bits is 34 frames away, and sends again half a bit   reference
       behind its frame grid once it has lost alignment
2      Lane 0 stops when that run is 3 frames away, and     Lane 1 is the reference while lane 0 is not
       returns in the same way                              aligned, and lane 0 is the reference again
                                                            once it aligns
=====  ===================================================  ===============================================

No sender leaves the system frame period, so the scoreboard fails any slip.
The output frames must stay within 8 cycles (``WANDER_CYCLES``) of their
first distance to lane 12, as in Section 3.3, in every frame whose reference
the bench can tell. The largest distances from the first one after each
round are listed below in cycles, from both periods, which give the same
figures.

===========================  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
RTL                          1     2     3     4     5     6     7     8     9     10
===========================  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Commit 73eec78               -4    -8    -12   -16   -20   -24   -28   -32   -36   -44
Commit 8ed96cc               -4    -4    -4    -4    -4    -4    -4    -4    -4    -4
===========================  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

On the RTL of commit 73eec78 the run fails in round 3 and lane 12 slips in
round 8, followed by lanes 14 to 17 and 20 (7.5 ns):

::

  ERROR lanes t=7746367 ns: lanes 0 and 1 lost and found: output frame 1871 starts -12.00 cycles
        off its distance to the frames of input lane 12, more than the 8 cycles allowed
  ERROR lanes t=9302857 ns: input lane 12 repeats a frame in output frame 2247: a slip on a lane
        that holds the system frame period

The repaired RTL ends each round at 0 cycles from the first distance and
reaches -4 within a round, while lane 1 is followed.

3.7 Stopped reference
---------------------

``test=lanes`` ends with a reference whose sender stops in mid-frame (I4.2,
I6). Every lane stops and the chip is reset, so ``REF_LANE`` holds its reset
value 0. Every sender then keeps the nominal rate with two idle bits, and the
lanes are placed as below by the end of their slot 127 at the pin.

=========  ===============================================================
Lanes      Placement
=========  ===============================================================
0          200 cycles before an output frame start, and at a new phase in
           each round
1          100 cycles before an output frame start, the lane followed
           while lane 0 is not aligned
2 to 11    Lane *k* 28 + *k* cycles before an output frame start, inside
           the hand-off margin, so each frame waits 581 to 590 cycles for
           the output frame after that one
12 to 23   Lane 12 + *i* 46 + 2 *i* cycles before an output frame start.
           The last words of lanes 12, 13 and 17 wait for the write
           arbiter, so their frames wait 597 to 607 cycles for the output
           frame after that one
=========  ===============================================================

Once every lane is aligned and the first map is swapped in, 70 output
frames pass, so that lane 1 is settled, and 60 rounds follow. The draws come
from the bench's seed.

=====  ===================================================  ===============================================
Step   Stimulus                                             Expected
=====  ===================================================  ===============================================
1      Lane 0's sender stops at the end of a bit, at a      Lane 0 leaves the aligned state after its
       random cycle of its frame, and its line stays at 0   third header error and lane 1 is followed, with
                                                            the output frames at their phase
2      Lane 0 sends again at a random phase, 8 to 12        Lane 0 aligns again and takes its kept distance
       output frames after the stop                         at that phase
3      The next round starts three output frames after      --
       lane 0 is surely aligned
=====  ===================================================  ===============================================

Every output frame is judged against lane 12, including those in which the
bench cannot tell the reference. Output frames start on whole output bits
and lane 12 keeps its own bit grid, so the distance between them moves in
steps of 4 cycles. I6 keeps the output frames at their phase while the
followed lane's sender is stopped and whichever lane is followed, within 3
cycles of the offset, so every output frame must show its first distance to
lane 12. A stop after header bit 7 and within the header leaves a header
that begins in time and fails, which I6 lets move the output frames by one
bit, so 4 cycles are allowed in the 11 output frames after such a stop. Lane
0 leaves the aligned state about two frames after that header, and lane 1
must bring the output frames back from the third output frame after its
next frame start. The bench fails the first output frame beyond its
allowance, each round that ends at a new distance more than 3 cycles from
the first, and the run when any round had an output frame beyond its
allowance. Every sender holds the system frame period, so the scoreboard
fails any slip or lost frame.

The results are listed below, at both periods. The draws put 2 of the 60
stops between header bit 7 and the end of the header, 57 in the slots and
one in the idle bits.

================  =============================================  =============================================
RTL               7.5 ns                                         6.666 ns
================  =============================================  =============================================
Commit c657b94    Fails. Output frames beyond their allowance    Fails. Output frames beyond their allowance
                  in 60 rounds, first 4 cycles late in output    in 59 rounds, first 4 cycles late in output
                  frame 2585, in round 1. They end a round 24    frame 2585, in round 1. They end a round 24
                  cycles late in round 7, then 48, 72 and 96 in  cycles late in round 22, then 48, 72 and 96
                  rounds 22, 28 and 32                           in rounds 50, 51 and 55
Commit dcb0bd1    Passes, every output frame at its first        Passes, every output frame at its first
                  distance                                       distance
================  =============================================  =============================================

On the RTL of commit c657b94 the timer followed the aligner's headers after
each run of four zeros, 560 cycles apart, and moved the output frames up to
12 cycles later before lane 0 left the aligned state. Where the gap reached
12 cycles, the change to lane 1 read its kept distance the wrong way and the
output frames moved 24 cycles later for good. No lane slipped there, as
Section 8 explains. The lines below are from 7.5 ns.

::

  ERROR lanes t=10698510 ns: reference lane 0 stopped in mid-frame: output frame 2585 starts 4.00 cycles
        off its distance to the frames of input lane 12, more than the 3 cycles allowed
  ERROR lanes t=11621947 ns: round 7 of the stopped reference: output frames end the round 24.00 cycles
        off their distance to the frames of input lane 12, more than the 3 cycles allowed
  ERROR lanes t=18693607 ns: in 60 of 60 rounds of the stopped reference, output frames moved beyond
        their allowance against input lane 12

The RTL of commit dcb0bd1 measures only the frame starts that the sender
timed (I6), and no output frame of the 60 rounds moved from its first
distance, the two stops in the header included.

3.8 Lone reference off the nominal rate
---------------------------------------

``test=ppm`` ends with a reference that has no settled lane to fall back on
(I6). Every lane stops and the chip is reset, so no lane is settled and
``REF_LANE`` holds its reset value 0. Lane 23 alone then sends again, 100 ppm
fast (``LONE_PPM``) with two idle bits, so its frames are 0.055 cycles
shorter than the system frame period. It is the lowest-numbered aligned lane
and therefore the reference, and the output frames can follow it only
through the frame starts that it flags to the timer. Its headers begin about
half a frame before an output frame start (``LONE_LEAD``), clear of the idle
decision 47 cycles before each start.

The output frames are judged against lane 23 in every output frame from the
first cycle in which the lane may be aligned, for 100 output frames
(``LONE_FRAMES``). I6 keeps them within 3 cycles of the offset that the
timer takes at the lane's first frame start after it aligns. The chip takes
that frame start and every later one in a whole cycle, which the bench sees
only at the pin, so the bench allows 4 cycles (``LONE_LIMIT``) from its
first distance. That distance is taken at most 6 lane frames, or 0.35 cycles
of drift, before the timer takes its offset (Section 9.2). Output frames
that kept 2 idle bits would leave the 4 cycles 73 output frames after the
first distance. A timer that follows the lane corrects the distance by one
bit about every 72 frames, so the 100 frames hold one or two corrections.

The results are listed below, at both periods. The copy of the RTL is
described in Section 7.1.

=====================  =========================================  =========================================
RTL                    7.5 ns                                     6.666 ns
=====================  =========================================  =========================================
Commit f56c203         Passes, output frames at most 2.18 cycles  Passes, output frames at most 2.18 cycles
                       from their first distance                  from their first distance
Copy with lane 23's    Fails. Output frame 186 starts 4.03        Fails. Output frame 186 starts 4.03
frame starts flagged   cycles off, 73 frames after the first      cycles off, 73 frames after the first
only after an error    distance                                   distance
=====================  =========================================  =========================================

The line below is from 7.5 ns.

::

  ERROR ppm t=770317 ns: input lane 23 alone, 100 ppm fast: output frame 186 starts 4.03 cycles
        off its distance to the frames of input lane 23, more than the 4 cycles allowed

4 Reset tests
=============

The reset tests assert ``rst_n`` while frames and packets are in flight and
start traffic in cycle *h* + 2, in ``func`` and in
``bist`` mode. The expected outcome is taken from Sections 5.2, 7.2 and 11
of the interface specification. The reference model resets its packet
state at each reset, so counters, registers and both banks start again from
their reset values, and every packet cut by a reset is marked as discarded.

``test=reset`` runs in ``func`` mode with ``scan_en`` toggling at random,
which must have no effect there. Its steps are listed below.

====  ================================================================  ===========================================
Step  Stimulus                                                          Expected outcome
====  ================================================================  ===========================================
1     Map active, lanes 0, 12 and 23 silent for three frames, then      Page 0 shows the flags of lanes 0, 12 and
      ``STATUS`` once they align again                                  23 with every lane aligned, and the
                                                                        revision ID
2     A ``SWAP`` received 6 cycles before ``rst_n`` falls               The swap never takes effect
3     Reset ends so that the idle bit before a lane 0 header falls in   The bit is received, every lane aligns
      the first cycle after it, with a ``STATUS`` in that frame         afresh, no status frame is sent because
                                                                        lane 0 is not aligned
4     ``STATUS`` in lane 0's 17th frame after the reset, then a fill    The status frame shows every flag at 0,
      of lanes 0 to 11, ``SWAP``, ``STATUS``                            one packet and the revision ID. Lanes 12
                                                                        to 23 send 0 (banks cleared), counters
                                                                        count from the reset
5     Lanes 0, 12 and 23 silent again, then ``rst_n`` low for one       The packet is lost, outputs are 0 for the
      cycle halfway through a packet                                    one reset cycle, the map is invalid
6     ``rst_n`` low for two cycles 150 cycles later, while the banks    The clearing starts again and completes
      are being cleared
7     ``STATUS``, fill of lanes 12 to 15, four entries, ``SWAP``,       Every flag at 0 and the revision ID, only
      ``STATUS``                                                        the written entries route a slot, page 0
                                                                        counts five packets
====  ================================================================  ===========================================

Lane 0 sends its first ``STATUS`` after the reset in its 17th frame, the
first that it surely takes. The header two bits after the reset carries the
line's first rising edge, and the phase picker locks only within two bits
after a transition (I4.1), so that header may be lost.

The revision ID is held in no register, so the first status page 0 after
any reset must read it (I9, I11, I13.3). The bench counts the resets and
checks the first page 0 after each one on its own: slots 80 to 87 must read
0x30, slots 88 to 95 0x00 and slots 96 to 127 0. ``test=reset`` fails unless
it has read that page after three resets: the power-on reset, the reset of
steps 2 and 3 and the reset of step 6. No status frame comes between the
resets of steps 5 and 6. ``test=bist`` fails unless it has read the page
after its return from ``bist`` to ``func`` mode in step 5. Every other page
0 of every run is checked for the same slots by the rule of Section 2.

After every reset in ``func`` or ``capture`` mode, header bit 7 of the first
output frame must reach ``tx_data[0]`` at edge *h* + 10, where edge *h* is
the first to sample ``rst_n`` high (I11). Every run checks it after each of
its resets. A changed copy of the RTL with one more output register (Section
9.3) sends that bit at edge *h* + 11 and fails all twelve runs.

``test=bist`` moves from ``func`` to ``bist`` mode and back, always under
reset. Its steps are listed below. After every reset ``tx_data[0]`` must
rise exactly at edge *h* + 3,852 (I10). ``tx_data[1]`` must be
0 at that edge and after it, and every other output must stay at 0. The
bounds of 2,560 cycles, since March C- makes ten accesses to every one of the
256 words of a single-port connection memory, and 20,000 cycles are checked
first, with their own message.

====  ================================================================  ===========================================
Step  Stimulus                                                          Expected outcome
====  ================================================================  ===========================================
1     Traffic and a full map in ``func`` mode, ``rst_n`` falls with a   Outputs 0 from the fourth edge, no macro
      packet in flight and the slot reads running                       access next to the ``BIST_EN`` edge
2     ``bist`` mode under reset, the test starting in the first cycle   The test restarts after each reset and
      after it ends, then resets of 1, 2 and 3 cycles, each 2, 700      passes at its exact edge
      and 2,001 cycles after the one before ends
3     A reset after done, then resets of 4 and 8 cycles 1,540 and       The test restarts after each reset and
      3,080 edges after the one before ends, where March C- reads       passes at its exact edge, so no word read
      all-1 words                                                       before a reset is compared after it
4     A reset after done, then a one-cycle reset in the test's last     done falls with the reset and the next
      cycles, then a whole test from a long reset                       test passes at its exact edge
5     ``func`` mode under reset, lane 0's idle bit in the first cycle   Every lane aligns afresh. The memories
      after it ends, then a fill of lanes 16 to 19, four entries,       hold the test's last pattern (source index
      ``SWAP`` and ``STATUS``                                           0), so only the clearing after reset keeps
                                                                        the other entries at "send 0". Page 0
                                                                        shows the revision ID
====  ================================================================  ===========================================

5 Scan shift
============

In ``shift`` mode group *g* is clocked on test-clock edges 3 *n* + *g*,
counted from the first edge after ``scan_en`` rises (I12, S8). At the end of
``test=capture`` the bench raises ``scan_en`` for two windows of 4,800
test-clock edges, which begin on different phases of the test clock, and
drives a pattern on the six scan inputs that toggles every three edges. Each
window is longer than a chain, so the pattern reaches every register of a
netlist.

The checks hold for the RTL, where every register is on group 0's gate, and
for a scan netlist alike.

* A scan output ``tx_data[4c]`` changes only on the edges of group *c* div 2.
* Every other output changes on one phase alone, the same in both windows.
* Every output that is not a scan output changes at least once.

6 Frame drops
=============

A frame that begins while two earlier frames of its lane still wait to be
shown is dropped (I4.3). The interface specification does not say whether a
frame begins at its header or once its first word (slots 0 to 31) has been
taken, which it puts about four cycles after the slot ends at the input. The
bench takes the later reading and allows exactly four cycles
(``BEGIN_CYCLES``). A frame shown by an output frame waits until the first
cycle of that output frame. On every lane that may slip, the bench fails a
run when an output frame shows frame *n* of a lane and all of the following
hold.

* The two output frames before it showed frames *n* - 2 and *n* - 1.
* The output frame that showed frame *n* - 2 started more than a quarter
  cycle after the end of slot 31 of frame *n* plus ``BEGIN_CYCLES``. The
  quarter cycle covers the sampling of the output start.
* An idle run of at least two bits precedes frame *n*, so frame *n* - 1 has
  been taken before the header of frame *n* arrives.

The stimulus closes ``test=crossbar``. Lane 0 sends frames of 556 cycles
(three idle bits), and the output frames follow it as the reference lane, so
every other lane gains 4 cycles a frame and drops one frame in 139. Before
each drop the bench moves every lane by whole cycles, so that slot 31 of the
frame to be dropped ends 5.3 cycles (within half a cycle) before the output
frame that shows frame *n* - 2. The words of frame *n* - 1 wait in the FIFO
for the bank release after the last read in cycle 540. When slot 31 of frame
*n* is taken the first of them has normally left, so the FIFO has room and
only the queue rule drops the frame. A write collector that serves other
lanes of its group first keeps the FIFO full, and the frame is then dropped
by the FIFO rule, under which a hand-off without the queue rule would drop it
too. Each lane therefore drops three times,
and between the drops the lanes are moved by one bit a frame for a few
frames, so that the lanes of one collector drop in different frames and in a
different order each time. Lane 1 then takes over the reference through
``REF_LANE``, and lane 0 drops one frame.

The stimulus was checked with a build in which ``queue_full`` of one lane,
chosen at run time, is held at 0 (mutant 29 placed on any lane). That build
is not part of the repository. ``test=crossbar`` fails for each of the 24
lanes, with 1 to 12 frames shown against the rule, and passes with no lane
changed. Lanes 14, 15, 16, 22 and 23 show a single such frame.

7 Mutants
=========

7.1 Results
-----------

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic, and requires 26 and 14 of them to be caught. The draw is the same on
the RTL with one frame-start register per lane as before it. The results
are listed below for three stages of the testbench, each from ``signoff run
signoff/phenakite.toml --only mutants`` on the present RTL.

=================  ====================  ====================  ====================
Draw               Before Sections 4, 5  Before Section 6      This testbench
=================  ====================  ====================  ====================
All modules        27 of 30              28 of 30              29 of 30
Control logic      19 of 20              19 of 20              19 of 20
=================  ====================  ====================  ====================

On the release 1.2 RTL, with the lost-alignment flags and the checks of
Sections 2, 3.1 and 4, the check caught 29 of 30 and 19 of 20 again, with
the survivors and equivalents below. That draw holds no mutant of the flag
logic, and mutant 94 of control logic (a constant in the map port's reset
branch) was set aside by the check's rule and redrawn.

On the release 2.1 RTL, with the checks of Section 3.2, the check caught 29
of 30 and 19 of 20 once more. The draw is the same, with the same survivors
(18 and 95) and mutant 94 set aside again, and it holds no mutant of the
flag clear or of the revision ties.

On the release 3.0 RTL (base revision 0x30, metal revision 0x00), with the
first header check of Section 4, the check at 7.5 ns caught 29 of 30 over
all modules, with mutants 14 and 27 proved equivalent, and 19 of 20 in
control logic, with mutant 104 proved equivalent and mutant 94 set aside.
The draw and the survivors (18 and 95) are those of release 2.1 (Section 9.1).

On the present RTL (commit 73eec78), whose output timer keeps a distance
for each lane, and with the checks of Sections 3.3 and 3.4, the check at
7.5 ns caught 28 of 30 over all modules, with mutant 27 proved equivalent,
and 17 of 20 in control logic, with mutant 106 proved equivalent and mutant
96 set aside, in 445 s. The testbench without Sections 3.3 and 3.4 catches
the same mutants of this draw. The draw holds new mutants of the timer, and
four of the survivors are among them.

* 4 and 28 (all modules) and 90 (control logic) change when a lane's mean
  replaces its kept distance, or keep it from being stored. With the
  bench's senders the mean differs from the first distance by at most 2
  cycles (Section 8).
* 95 (control logic) sets the valid flag of a kept distance while its lane
  is not aligned, so no lane takes a distance at its first frame start. A
  copy of the RTL with this change, run from registers at 0 as the bench
  runs, fails ``test=lanes`` with a move of 12 cycles at output frame 317.
  The check runs its netlist from registers at 1, and there the mutant
  passed every run.

With the checks of Section 3.5 the check at 7.5 ns, on the same RTL and
draw, caught 29 of 30 over all modules, with mutant 27 proved equivalent,
and 19 of 20 in control logic, with mutant 106 proved equivalent and mutant
96 set aside, in 429 s. Mutants 28, 90 and 95 fail ``test=lanes``. Each of
them changes the kept distance of one lane, as its netlist shows.

* 28 inverts the refined flag of lane 9 in every cycle after the lane's
  first distance, so the averager measures lane 9 again whenever it reaches
  the lane while the flag reads 0. A mean taken after the move of lane 0
  holds the moved phase, and the output frames stay 8 cycles off when
  lane 9 takes the reference.
* 90 never loads the kept distance of lane 21, which keeps its value from
  the start. The output frames move 8 cycles when lane 21 takes the
  reference after its first return.
* 95 inverts the valid flag of lane 15, which then reads 1 while the lane
  is lost and changes in every cycle while it is aligned. The output frames
  stay 8 cycles off when lane 15 takes the reference after the move of
  lane 0.
* 4 survives. It keeps a mean that is finished in the cycle before a new
  reference is taken at its present distance, where the RTL discards it
  and measures the lane again. I6 does not say which of the two a timer
  does, and the averager's cycles are not seen at the ports, so no check
  drawn from the interface specification can place a reference there.

The first lines of the three failures are given below.

::

  28  ERROR lanes t=6806535 ns: means of input lanes 15 and 9: output frame 1643 starts 8.00 cycles
      off its distance to the frames of input lane 12, more than the 4 cycles allowed
  90  ERROR lanes t=3953955 ns: REF_LANE writes of lanes aligned again: output frame 954 starts
      -8.00 cycles off its distance to the frames of input lane 12, more than the 4 cycles allowed
  95  ERROR lanes t=6756885 ns: means of input lanes 15 and 9: output frame 1631 starts 8.00 cycles
      off its distance to the frames of input lane 12, more than the 4 cycles allowed

Survivor 97 is the equivalent mutant of Section 7.2 (95 of the earlier
draw).

On the RTL of commit 8ed96cc, whose timer follows settled lanes, and with
the checks of Section 3.6, the check at 7.5 ns (CI's run on a clean checkout
of commit 9a8cd76, 368 s on six threads) caught 29 of 30 over all modules
and 19 of 20 in control logic, with the same survivors, 4 and 97. The mean
is now discarded at every capture of a followed lane, so survivor 4 keeps a
mean finished in the cycle before the timer takes a new lane to follow. I6
does not say whether such a mean is kept, and no port shows that cycle.

On the RTL of commit f56c203, whose frame aligners flag to the timer only
the frame starts that the sender timed (I6), the check at 7.5 ns left
mutant 26 of the draw over all modules as a survivor. It inverts the term
``error_run_q == 2'd0`` of ``header_begin`` in lane 23's frame aligner, so
that lane 23 flags a frame start only after a header error and none while it
is clean. The output frames then keep 2 idle bits while lane 23 is followed.
Lane 23 was never followed without a settled lane to fall back on, so no run
saw it. The lone reference of Section 3.8 was added for this mutant. The
change was applied by hand to a copy of that RTL, for lane 23 alone, and
``test=ppm`` fails on the copy at 7.5 ns and at 6.666 ns, in output frame
186 with the line of Section 3.8. On the unmodified RTL it passes at both
periods, and so do the sign-off bench checks of both configurations, 12 of
12 runs each. The sign-off mutant check has not been run again with this
testbench.

The survivors and proved equivalents of the draw are listed below, before
and after the frame-drop test of Section 6. Mutant 23 (group 0 clock gate,
``GATE`` stuck at 0) survived before Sections 4 and 5 and is caught by
``test=capture``.

======  ============================================================  ============  ===================
Mutant  Change                                                        Before        After
======  ============================================================  ============  ===================
14      ``mbist_sequencer``: held ``bist_enable`` stuck at 1 in the   equivalent    equivalent
        reset branch
18      Group 3 connection memory: ``A_REN`` stuck at 1               survived      survived, outside
                                                                                    defined behaviour
27      Lane 3 aligner: bit 3 of ``FREE`` inverted for the second     equivalent    equivalent
        tracker
29      Lane 23 hand-off: ``!consume`` stuck at 0, so ``queue_full``  survived      caught,
        is always 0                                                                 ``test=crossbar``
95      ``config_unit``: ``issue_cycle`` stuck at 1 for               survived,     survived,
        ``map_first`` in the clearing state                           equivalent    equivalent
104     Lane 18 hand-off: ``!config_frame`` stuck at 1 in ``push``    equivalent    equivalent
======  ============================================================  ============  ===================

7.2 Equivalent mutants
----------------------

No input sequence at the ports can show the mutants below.

* 14. The held value of ``bist_enable`` is used only in reset while a
  memory enable is still set. The enables are set only in the march state,
  which is entered after ``bist_enable`` has risen, and ``bist_enable``
  falls only once all enables are low. So whenever the held value is used it
  is already 1.
* 27. Bit 3 of the second tracker's position is read only by the idle decode,
  which also needs bits 7:6 at 10. The values 0xFF and 0xF7 both decode as a
  free tracker, which keeps its position until a new candidate loads 7.
* 95. ``map_first`` is read by the map ports only in the cycle in which
  ``map_write`` is set. In the clearing state ``map_write`` is set exactly in
  the issue cycles, in which both versions load 0, so the mutant changes
  ``map_first`` only in cycles that nothing reads. The proof did not finish
  within its time, so the check counts it as a survivor.
* 104. Configuration frames are accepted on lane 0 alone, so the aligners of
  lanes 1 to 23 never raise ``config_frame`` and the term is constant there.

7.3 Surviving mutants
---------------------

Mutant 18 changes the ports only through an output that the specifications
leave undefined, so no port sequence within defined behaviour can show it.
The argument follows.

* With ``A_REN`` held at 1 the macro also reads in every write cycle. The
  kit's model then writes through, so its output register takes the written
  word instead of keeping the last word read. Reads alone are unchanged,
  since the map port already sets ``A_REN`` with every slot read.
* In ``func`` mode the slot reader loads the output register into its index
  register only in the cycle after a slot read, and the map port clears the
  write enable in every cycle in which it issues a read. The access just
  before each load is therefore the read itself, and the index register
  takes the same word as in the design. The copy after a swap writes the
  index register back and never the macro output. A write that comes after
  a read changes the output register only until the next read, which is
  loaded the cycle after it.
* In ``bist`` mode ``BIST_EN`` selects ``A_BIST_REN``, so the pin is not
  used, and the functional port is held in reset for the whole mode. Every
  compare of the self-test follows a self-test read.
* In ``capture`` and ``shift`` every ``MEN`` is held low, and the output
  register keeps the last access of the ``func`` mode before the reset. With
  the mutant that is the written word whenever a write came last. After a
  swap in ``capture`` mode the index register loads this word and the slot
  bits are taken from the held output of a frame store, which differs from
  the design's. The interface specification says only that the macro
  enables are held low in the scan modes and defines no slot bit there, so
  no self-checking test can predict these bits.

The sign-off check does not set mutant 18 aside as an idle-pin change,
because the held output does reach ``tx_data`` in ``capture`` mode. It stays
listed as a survivor.

An assertion in the testbench could see the mutant directly. With it the
read enable of group 3's connection memory is high in every cycle, where
the interface specification has a connection memory read only in cycle
27 + 4 *s* of an output frame (I13.1). A trial bench, not part of the
repository, compared the ``A_REN`` pin of each of the six macros with those
cycles in every cycle of ``func`` mode. It passed all twelve runs on the
RTL. With the pin of group 3 tied to 1 it failed eleven of them as soon as
the first output frame after reset was seen, and ``test=capture`` passed,
because the trial does not judge capture mode.

Such an assertion cannot stand in the testbench, and would not count against
mutant 18 if it did, for the reasons below.

* The sign-off command's design check fails a bench that reaches inside the
  design. The trial's references to the six macro pins failed its
  ``bench/inside`` item.
* The mutant check simulates the RTL as Yosys reads it, flattened into one
  module and without assertions. The macro then stands in the top module as
  ``\u_core.group[3].u_conn_memory.u_sram``, so the trial bench did not
  build (``Can't find definition of 'u_core' in dotted scope``) and the
  check could not run.
* An assertion in the ``conn_memory`` wrapper would be dropped in the same
  way. It would also see the wrapper's ``read_enable`` port, which the
  mutant leaves as it is, since the mutant changes the macro pin behind it.

Mutant 18 therefore still survives, and only a test of capture mode after a
swap could show it at the ports, where no slot bit is defined.

The assertion stands instead as a project check outside the sign-off
bench (``make check-read-enable``). A simulation top wraps the sign-off
testbench and compares the ``A_REN`` pin of each of the six connection
memories with the read cycles of I13.1 in every ``func`` cycle of the
twelve runs. It counts the output frame from header bit 7 on
``tx_data[0]``, not from the output timer, so that a fault in the timer's
read schedule cannot move the reference with the reads. The results are
given below.

====================  ==========================================================
Run                   Result
====================  ==========================================================
RTL                   Pass: 309,384 reads in each memory over 1,338,004
                      ``func`` cycles and 2,429 output frames, about 135 s
Group 3's pin tied    Fail, as ``make check-fault-read-enable`` expects: group 3
high (mutant 18)      high in 1,028,620 cycles outside its reads, first in cycle
                      4 of ``test=workload``
====================  ==========================================================

The sign-off command's mutant check does not run this check, so its bar
still counts mutant 18 as a survivor.

The check builds the bench with Verilator, as the sign-off bench check
does, because Icarus Verilog does not accept the testbench. The
simulation has two states, so an unknown ``A_REN`` is not seen, and
``test=capture`` has no ``func`` cycle to judge. A read enable tied low
in a trial copy was reported as missed reads in every group.

7.4 Register clock gates
------------------------

Register clock gates were in the RTL from commit f88ff22 until commit
840bab4 took them out again, because their layout missed the clock limits
(Phenakite-CDR specification, Section 11.2). Release 1.1 therefore has the RTL
and the draw of release 1.0, and the figures of Sections 7.1 to 7.3 hold for
it. On the gated RTL the check caught 29 of 30 and 19 of 20, with the
testbench unchanged, and two mutants survived.

* 11 (all modules). In the self-test sequencer, bit 1 of the state is held
  at 1 in the idle decode, so the count of the entry wait starts from 7 in
  place of 2. The self-test then starts 5 cycles later and ends 5 cycles
  later. The testbench accepts the end of the self-test anywhere between
  2,560 and 20,000 cycles, so no run can see it. A run that checks the exact
  start of the self-test would catch it. The testbench was locked for
  release 1.1. From release 1.2 on ``test=bist`` checks the exact edge
  (Section 4), which a start 5 cycles late fails.
* 94 (control logic). This is mutant 95 of the earlier draw, ``issue_cycle``
  stuck at 1 for ``map_first`` in the clearing state, equivalent as argued
  in Section 7.2. Its proof again did not finish within its time.

8 Listed misses and weaknesses
==============================

No run fails on the present RTL, and the weaknesses below are known.

* The losses of Section 3.1 are checked to the cycle, against the cycles
  that the interface specification defines from the pin edges. They are
  placed only at lane 0's phase within the clock cycle, with the bit ends
  about a quarter cycle (1.97 ns) before a rising edge, on steady pickers
  without jitter. A design whose loss cycle depended on that phase, or on a
  picker step just before the header, would pass.
* The lane clear is checked to the cycle only through the flags. No header
  error or slip is placed next to a clear, so the clear of the lane
  counters from cycle *E* + 5 is not checked to the cycle. In the same way
  the flag clear is seen to keep the lane counters only in pages read
  frames after it, and after a clear of bits 0 and 2 only page 1 is read,
  which holds none of the lanes placed around it.
* The status frame's start is checked against losses in cycles *S* and
  *S* + 1 of one status frame, on four lanes, with the aligned and lost
  flags of page 0. A loss by an idle run of 0 or 4 bits is not placed there,
  and a lane that stops sending loses alignment somewhere in the four frames
  after its last frame, so its flags are masked in status frames that start
  in that time.
* The revision ID is read after the power-on reset, after resets in
  ``func`` mode and after a ``bist`` session. No run returns from ``capture``
  or ``shift`` to ``func`` mode, so the ID after a scan session is not read.
  The bench sees only the values, not whether a bit comes from a tie cell
  with a spare tie beside it (I9).
* No memory fault can be put in at the ports, so ``tx_data[1]`` is checked
  only at 0, and its rise at the edge of ``tx_data[0]`` is never seen.
* The reference changes of Section 3.3 are judged against lane 12 alone,
  with senders that wander by half a bit. A sender that waits until it is
  almost a bit early before its idle run of three bits wanders twice as far
  and is not driven. The output frames may move 8 cycles from their first
  distance in either direction, so a timer that moved up to two bits away
  and back at every change would pass.
* The frames between a reference's last frame and its loss of alignment,
  and those in which a named reference aligns again, are not judged. On
  the RTL of commit 2197831 the output frames move 8 cycles later in the
  frames after the reference stops, while it still counts as aligned, and
  come back once lane 0 takes over, and on the present RTL they move 4
  cycles there. A timer that ran further there and returned would pass.
* A timer that never replaced a kept distance by the lane's mean would pass.
  The lanes of Section 3.5 send at the nominal rate, so their mean equals
  their first distance, and the senders of Section 3.3 wander by half a
  bit, so the two differ by at most 2 cycles there. No sender wanders a
  full bit either way, although the hand-off margin allows it (S4).
* I6 refines each lane's kept distance over 64 of its frames, one lane at a
  time. The timed changes last about 530 frames, so some references are
  taken before their mean is in place and some after, and no run separates
  the two. Section 3.5 takes the means as done after one round of 64
  frames per aligned lane, which I6 does not state.
* A timer that measured a mean again after the output frames moved is seen
  only where the new mean is in place before the lane takes the reference.
  Lane 21 aligns twice in Section 3.5 for that reason, and a timer whose
  averager waited longer between rounds would pass.
* A new mean that meets a reference taken at its present distance is not
  placed. I6 does not say whether such a mean is kept, and the cycle in
  which it is finished is not seen at the ports.
* The random changes show a walk only as far as the draw takes them. On
  the RTL of commit 71c9a3a, six of eight draws of 40 writes (seeds 1 to
  8) moved the output frames more than 8 cycles, and the draw kept (seed
  7) moved them 20 cycles. The timed changes fail that RTL on every run.
* Lanes 12 to 23 sit 48 to 70 cycles from the output frames, and the
  RTL of commit 71c9a3a walked about 20 cycles, so no lane slipped there.
  The phase check stands in for those slips.
* The lanes lost and found of Section 3.6 return within about 30 frames,
  before the returning lane settles. A returning lane that stays 32 to 64
  frames, long enough to settle, and is then the base of the other one's
  kept distance carries its drift into that distance once, and a run of
  such rounds could still walk the output frames. No run places it.
* In the first 32 to 64 output frames after a reset no lane is settled, and
  lanes lost and found then still take their distances from output frames
  that follow a returning lane. No run places a loss there.
* While a stopped reference still counts as aligned, Section 3.6 records
  the output frames but does not judge them. A stopped reference is placed
  by Section 3.7, which judges every output frame around 60 stops of
  reference lane 0 at random points of its frame. Only 2 of those stops
  fall within the header after bit 7, where I6 lets a failed header move
  the output frames by one bit.
* A kept distance is held modulo 24 cycles, so a move of 12 cycles or more
  between the capture and the change of followed lane is taken the wrong
  way. Section 3.6 met a 12-cycle gap once on the RTL of commit 266db2c,
  and Section 3.7 meets it from the aligner's headers after runs of four
  zeros on the RTL of commit c657b94. The RTL of commit dcb0bd1 does not
  measure those headers (I6), and no stop of Section 3.7 moves its output
  frames.
* Lanes 2 to 11 of Section 3.7 wait 581 to 590 cycles for their output
  frame, and lanes 12, 13 and 17 597 to 607. A frame is dropped when the
  lane takes slot 31 of the frame two later while it still waits, about
  720 cycles after its end, so only a move of about 120 cycles makes one
  of these lanes slip. On the RTL of commit c657b94 the output frames
  moved 96 cycles in 60 rounds and no lane slipped. The phase check stands
  in for those slips.
* A configuration frame at the hand-off margin is placed only at *S* - *E*
  = 1. At *S* - *E* = 0 I4.3 does not say whether the frame has left, and
  *S* - *E* = 2 is not placed, so the order of the status queue is checked
  only where its push and pop fall in one cycle at *S* - *E* = 1.
* The bench sees a slip of lane 0 at a configuration frame only at lane 0's
  next data frame, so its status frame rule holds only where every
  configuration frame leaves before its output frame starts, as in the
  stimulus of Section 3.4.
* After a reset the map is invalid until the first swap, which needs lane 0
  aligned, so the first frame of a lane that aligns after a reset is never
  seen at an output. The bit in cycle *h* + 2 is therefore
  checked only through the alignment window of about five frames, and a lost
  bit that delays lock by one frame would pass.
* The interface specification does not say whether a frame "begins" at its
  header or at its first word for the drop rule of Section 4.3, a spread of
  160 cycles, and gives the time at which a slot is taken only as about four
  cycles. The frame-drop check of Section 6 reads both in the way that drops
  the fewest frames, so it checks only the frames that every reading drops.
  Elsewhere the bench accepts a drop anywhere in that spread.
* The frame-drop stimulus reaches the cycles in which only the queue rule
  drops a frame through the placement of each lane and the order in which
  the write collectors serve the lanes. Lanes 14, 15, 16, 22 and 23 show a
  single frame against the rule when it is changed, so other traffic in
  ``test=crossbar`` could move them out of reach without any run failing.
* Mutant 18 survives the sign-off command's mutant check, as given in
  Section 7.3. The command allows the bench no reference inside the design
  and runs its mutants on a flattened netlist without assertions. The
  project's ``make check-read-enable`` sees the mutant's change and fails
  on it, outside that count.

9 Speed grades and cycle counts
===============================

9.1 Runs at both periods
------------------------

Release 3.0 has one layout, signed off with a core clock of 7.5 ns and of
6.666 ns. The bench passes at both, and ``make bench`` runs it at both
(``make bench-133`` and ``make bench-150``, results in
``build/signoff_bench_133`` and ``build/signoff_bench_150``). Mutants and
coverage run at 7.5 ns. The runs on the release 3.0 RTL and this testbench
are listed below by their output folders.

========  =================  ==================================  ========================================
Run       Started (UTC)      Check                               Result
========  =================  ==================================  ========================================
b150      2026-12-24 05:14   ``signoff/phenakite_150.toml``,     PASS, 12 of 12 runs, ``bench_rx_mbps``
                             lock, design and bench              900, ``bench_tx_mbps`` 900,
                                                                 ``bench_cycles`` 18,795
b133      2026-12-24 05:12   ``signoff/phenakite.toml``, lock,   PASS, 12 of 12 runs, ``bench_rx_mbps``
                             design and bench                    800, ``bench_tx_mbps`` 800,
                                                                 ``bench_cycles`` 18,795
m133      2026-12-24 05:18   ``signoff/phenakite.toml``,         PASS, 29 of 30 over all modules, 19 of
                             mutants                             20 in control logic, 429 s
c133      2026-12-23 18:52   ``signoff/phenakite.toml``,         PASS, lines 99.23% (898 of 905),
                             coverage                            branches 98.98% (387 of 391)
========  =================  ==================================  ========================================

Coverage (c133) was run before the checks of Sections 3.3 to 3.5 and has not
been run again since. The lock item of b133 and b150 read N/A, since those
runs were made in a copy of the tree without the locked limits beside it.

The workload counts 33,120 line bits in and 33,120 out over 5,520 cycles
(output frames 24 to 33) at both periods. At 6.666 ns that is 900.09 Mb/s,
which the integer quotient prints as 900, and at 7.5 ns exactly 800. The
figure of the faster grade is therefore above 900 and not rounded up to it,
since 6.666 ns is slightly shorter than a 150 MHz period. The bench fails a
figure below 800, the goal of Specification Section 13, and the limits of
the 150 MHz grade hold the figures to 900.

9.2 Fixed cycle counts
----------------------

Every cycle count that the bench or the model uses is listed below. A count
taken from the interface specification is checked exactly. A bench
allowance is a window that the bench leaves open where it cannot tell the
cycle.

==========================  ============================================  ========================
Item                        Value in the bench                            Source
==========================  ============================================  ========================
Frame length                552 cycles (``FRAME_CYCLES``), 548 to 556     I3.1, I13
                            with 1 to 3 idle bits
Output bits                 One every 4 cycles, lane *j* (*j* mod 4)      I3.3
                            cycles after lane 4 (*j* div 4)
Reset window                Outputs 0 from edge *l* + 3 to *h* + 2,       I11
                            *l* the first edge to sample ``rst_n`` low
First header                Edge *h* + 10 (``FIRST_HEADER_EDGE``)         I11
Self-test result            Edge *h* + 3,852 (``BIST_DONE_EDGE``)         I10
Self-test bounds            2,560 to 20,000 cycles, checked before the    Bench allowance
                            exact edge
Bit taken, alignment lost   Cycle *W* + 3 (``TAKE_CYCLES``), loss in *W*  I4.2, I13.5
                            + 4 (``LOSS_CYCLES``)
Counter and flag clear      From cycle *E* + 5 (``CLEAR_CYCLES``)         I8, I13.3, I13.5
Status page                 Taken in the start cycle *S* of its output    I13.3, I13.5
                            frame, so a loss in *S* is shown and one in
                            *S* + 1 is not
Status frame                In the output frame that shows lane 0's       I9, I4.3, the three
                            frame of the packet, slips included, where    frames a bench allowance
                            lane 0's random slots place its frames, and
                            elsewhere the first one within three frames
Status at the margin        Last ``STATUS_PAGE`` write before lane 0's    I13, stimulus check
                            slip shown with *S* - *E* = 1
                            (``MARGIN_START`` 77, Section 3.4)
Flag clear window           20 cycles after slot 127 ends at the pin      Bench allowance
                            (``CLEAR_LAG_CYCLES``), where *E* + 5 falls
                            within 8
Loss window                 24 cycles after the third bad sequence bit    Bench allowance
                            ends (``LOSS_LAG_CYCLES``), where *W* + 4
                            falls within 4
Reset of the flags          5 cycles after ``rst_n`` falls, where the     Bench allowance
                            reset acts within 4
Silent lane                 Alignment lost within four frames of its      Bench allowance
                            last frame
Lock                        Not aligned within 14.5 frames of the lane's  Bench allowance (I4.2)
                            first frame, aligned by 19.5
Hand-off margin             40 cycles from the frame leaving the lane to  I4.3
                            the output frame start (``MARGIN``), used
                            only through the two rows below
Earliest first frame        33 cycles after slot 127 ends at the pin      Bench allowance
                            (``MARGIN`` - ``READ_CYCLES``), where the
                            margin gives at least 42
Latest first frame          776 cycles (``MARGIN`` + ``FRAME_CYCLES`` +   Bench allowance
                            184)
Hand-off boundary           Lanes 3 cycles or more past the boundary of   Bench allowance
                            the first placement keep their side
                            (``TURN_CYCLES``)
Learned frame               Ended at least 30 cycles before the output    Bench allowance
                            frame
Frame begun (drop rule)     4.25 cycles after slot 31 ends at the pin     Bench allowance (I4.2,
                            (``BEGIN_CYCLES``), where *W* + 3 falls       I4.3)
                            within 3
Output timer                6 cycles from the distance of the third       Bench allowance (I6)
                            steady frame, plus twice the jitter, plus 4
                            or 16 in runs that move the reference
Output frame phase          8 cycles (``WANDER_CYCLES``) from the          I6, S4
                            distance to a frame start of lane 12 at the
                            start of each part of Section 3.3, in output
                            frames whose reference the bench can tell
Kept distance phase         4 cycles (``SETTLE_CYCLES``) from the          I6
                            distance to a frame start of lane 12 with
                            lane 0 as the reference, from the sixth
                            output frame after each ``REF_LANE`` write
                            of Section 3.5 (``SETTLE_FRAMES``)
Lone reference phase        4 cycles (``LONE_LIMIT``) from the first      I6, bench allowance
                            distance to a frame start of lane 23 alone
                            in Section 3.8, the 3 cycles of I6 and one
                            for the whole cycle in which the chip takes
                            each frame start
Means in place              264 frames with four lanes aligned, one       Bench allowance (I6)
                            round of 64 frames per lane and 8 to spare
                            (``MEAN_LANES``, ``MEAN_FRAMES``)
Idle bits, no lane aligned  2                                             I6
Swap                        New map from the first output frame that      Bench allowance (I13.1)
                            starts after slot 127 of the ``SWAP`` ends
                            at the pin, at the latest three frames after
                            it or after the swap before it, where I13.1
                            gives the first start at or after *E* + 4
Map copy and writes         Outcome only: entries not written keep their  I13.1, no cycle checked
                            value and a write right after a swap is
                            never lost
Connection memory reads     ``A_REN`` high exactly in cycle 27 + 4 *s*    I13.1
                            (``make check-read-enable``)
Reference model             40-cycle margin, 552-cycle frames, 1 to 3     I4.3, I3.1, I6
                            idle bits
Stimulus placements         Drops 5.3 cycles ahead of the output frame    Stimulus, no check
                            (``DROP_LEAD_TENTHS``), returning reference
                            65 cycles ahead (``REFERENCE_SLACK``), lanes
                            12 to 23 taking slot 127 48 to 70 cycles
                            ahead (``NEAR_SLACK``), senders 100 ppm fast
                            (``FAST_PPM``)
==========================  ============================================  ========================

Each allowance but the four below is wider than the interface
specification requires. These four rest on more than it gives.

* The output timer is held to 6 cycles from the distance seen at the third
  steady frame, because the bench cannot see the offset that the timer
  holds. I6 keeps the distance within 3 cycles of that offset, and within
  8 in the output frame in which the followed lane's frame length changes
  by a bit and the one after, so two distances can differ by up to 11
  cycles and a timer that used the whole of I6's band could fail this
  check.
* The boundary of the hand-off is found at the pins in the first placement
  of ``test=skew`` and used again in the other two. I13.2 lets a word wait
  up to 24 cycles for the write arbiter, so the check relies on each lane
  waiting about as long in every placement.
* The means of Section 3.5 are taken as done 264 frames after the set of
  aligned lanes last changed. I6 gives the averager no time, so a timer
  whose averager took longer could fail the check after the move of
  lane 0.
* The lone reference of Section 3.8 takes its first distance up to 6 lane
  frames before the timer takes its offset, and lane 23 drifts 0.055 cycles
  a frame in that time. A timer that let the distance reach the full 3
  cycles of I6 on the side toward which the lane drifts could exceed the 4
  cycles by up to 0.35 cycles. The RTL keeps the distance within 2 cycles
  of its offset.

The output frame phase of Section 3.3 leaves no room beyond I6. A timer
that used the whole of I6's band at the first measurement and at a later
one, with a reference at the end of its wander each time, would reach the
8 cycles exactly.

9.3 Register stages
-------------------

The 150 MHz grade may add register stages to the read and write paths: (a)
a capture register at the connection memory output, (b) a registered copy
of the source-lane select of ``show`` and ``read_bank`` at the slot readers,
(c) one more register on the frame-store write bus, and (d) one more output
register at the pads. Changed copies of the RTL, built outside the
repository, were run through the bench at 6.666 ns, and ``make
check-read-enable`` was run on those that passed. The results are listed
below.

===========  ========================================  ====================  ==================
Stage        Change in the copy                        Bench at 6.666 ns     Read enable check
===========  ========================================  ====================  ==================
(a)          Capture register between the connection   Fail, 11 of 12 runs   Not run
             memory and the index register, index
             load one cycle later
(a) moved    As (a), with the slot reads one cycle     Pass, 12 of 12 runs   Fail
             earlier (26 + 4 *s*) and shadow writes
             kept out of that cycle
(b), (c)     Registered copy of ``read_bank`` and      Pass, 12 of 12 runs   Pass
             ``show`` at each slot reader, one more
             register on each column of the
             frame-store write bus
(d)          One more output register, reset with the  Fail, 12 of 12 runs   Not run
             chip
===========  ========================================  ====================  ==================

The failing lines are given below, from ``test=workload`` and, for (d), also
from ``test=bist`` and ``test=status``.

::

  (a)        ERROR workload t=88431 ns: output frame 23 has 1536 ones in slots that must send 0
  (a) moved  FAIL read_enable: connection memory A_REN off its read cycles: group 0 high in
             201095 cycles outside its reads and low in 201094 of its reads, first in cycle 50
             of test=workload (and the same in groups 1 to 5)
  (d)        ERROR workload t=166 ns: header bit 7 of the first output frame reaches tx_data[0]
             at edge 12 after rst_n is first sampled high, expected at edge 11
  (d)        ERROR bist t=137379 ns: after short resets: memory self-test done at edge 3851
             after the reset ended, expected at edge 3850
  (d)        ERROR status t=548445 ns: status frame starting in cycle S = 81729: input lane 10
             left the aligned state in cycle S + 0, so aligned 0 and lost 1 are expected,
             seen 1 and 0

No stage was rejected by a bench allowance, so none was widened. Each
rejection comes from a count that the interface specification fixes, and
the checks stay as they are.

* (a) I13.1 reads the connection memory in cycle 27 + 4 *s*, and I3.1 and
  I3.3 put slot *s* of output lane 4 *g* + *k* on its pin from cycle
  32 + 4 *s* + *k*. From the read to the output register of lane 3 that is
  7 edges, the whole read path of S6.1. A capture register makes the path
  8 edges, so the chip
  either sends each slot bit a cycle late, which every run sees, or reads
  one cycle earlier than I13.1 allows, which the read enable check sees. A
  further capture register at port B of the frame stores, whose data
  register already sits at the port, would move the reads to cycle
  25 + 4 *s*, the cycle of the copy writes, so the copy would move as well.
  Stage (a) therefore needs a longer read path in S6.1 and new cycles in
  I13.1 (slot read, copy write and the cycle kept free of shadow writes).
* (b) and (c) change no cycle at the ports. ``read_bank`` and ``show``
  change only after an output frame start and are first used by a port B
  read in cycle 29. With (c) port A writes a word four cycles after it
  leaves the lane, where I4.3 and I13.2 say three, and the first word after
  a bank release reaches port A in cycle 546, not 545. The hand-off margin
  counts from the word leaving the lane, so no port shows the difference.
* (d) I11 fixes the first header at edge *h* + 10, I10 the self-test
  result at edge *h* + 3,852 and I13.3 the status page at the start cycle
  *S* seen at the pin. An output register adds an edge to each, so a design
  with (d) must start its output frames, end its self-test and take its
  status page one cycle earlier inside the chip.

9.4 Registers of the 150 MHz plan
---------------------------------

The registers that Specification Section 18 plans for release 3.0 were
first tried on a copy of the RTL, with the testbench of commit dc78ac2
unchanged, and are now in the RTL (commit 71c9a3a). In the copy each connection memory wrapper has the
capture register ``read_data_q``, loaded every cycle. Lane 0 takes field 0
from it, the index register of the slot reader holds fields 1 to 3 and
loads at edge 2, and the copy after a swap writes the capture register's
word. The BIST agent's ``map_q`` is removed, the all-ones and any-one
reductions of each word are registered beside its capture register, and
the sequencer's compare has a third stage within its five drain cycles.
Each column registers ``show_copy`` and ``read_bank_copy`` for its two slot
readers, and the configuration unit has ``crc_zero``. Counted after
elaboration in Yosys, the copy has 6,175 flops against 6,063, 112 more, as
S18.5 lists. Unlike stage (a) of Section 9.3, the slot read path keeps its 7
edges, so no count of the interface specification moves. The runs on the
copy are listed below. The lock item reads N/A there, since the copy has no
lock to compare with.

===============  ===================================  =============================================
Run              Check                                Result
===============  ===================================  =============================================
b150             ``signoff/phenakite_150.toml``,      PASS, 12 of 12 runs, ``bench_rx_mbps`` 900,
                 lock, design and bench               ``bench_tx_mbps`` 900, ``bench_cycles`` 18,795
b133             ``signoff/phenakite.toml``, lock,    PASS, 12 of 12 runs, ``bench_rx_mbps`` 800,
                 design and bench                     ``bench_tx_mbps`` 800, ``bench_cycles`` 18,795
m133             ``signoff/phenakite.toml``,          PASS, 29 of 30 over all modules, 19 of 20 in
                 mutants                              control logic, 267 s
Read enable      ``make check-read-enable``           PASS, 201,094 reads a memory over 870,931
                                                      cycles of 12 runs, at 7.5 ns and at 6.666 ns
Read enable      ``make check-fault-read-enable``     Fails as expected, group 3 alone
fault
Four-state       ``make check-four-state``            PASS, ``func`` known for 14,000 cycles,
                                                      ``bist`` for 22,000
===============  ===================================  =============================================

Two copies with one of these registers wrongly timed were run through the
bench at 7.5 ns, and each failed. The first writes the copy from the index
register, the second leaves the compare at two stages.

::

  copy from index  ERROR update t=136755 ns: output frame 32 has 639 ones in slots that must send 0
  two stages       ERROR bist t=154560 ns: memory self-test reports a fault at cycle 20608

The changed RTL draws other mutants, and mutant 4 of its draw survived the
testbench of commit dc78ac2. It sets bit 0 of the sequencer's
``compare_a_q`` in reset, which makes one port A compare two cycles after a
reset ends, against the words that the macros read last before it. Every
reset of that ``test=bist`` fell where the self-test had last read all-0
words, which the compare after a reset takes as a pass. The same spurious
compare arises with two stages, so the weakness does not come from the added
stage. Survivor 95 is the equivalent mutant of Section 7.2.

Step 3 of ``test=bist`` (Section 4) was added for this mutant. March C- reads
all-1 words in its third and fifth elements, which hold about 30 to 50% and
70 to 90% of its accesses, so the step resets the self-test at 40% and 80%
of its 3,850 edges. The macros then hold all-1 words through the reset, and
the restarted test must still report a pass at its exact edge (I10, I11).
The mutation was applied by hand to a copy of the present RTL and to a copy
of the planned RTL. The runs are listed below, each with ``--only
design,bench`` or ``--only lock,design,bench``. The lock item reads N/A in
the copies.

====================  ===================================  ================================================
Tree                  Check                                Result
====================  ===================================  ================================================
Present RTL           ``signoff/phenakite.toml``           PASS, 12 of 12 runs, ``bench_rx_mbps`` 800
Present RTL           ``signoff/phenakite_150.toml``       PASS, 12 of 12 runs, ``bench_rx_mbps`` 900
Planned RTL           ``signoff/phenakite.toml``           PASS, 12 of 12 runs, ``bench_rx_mbps`` 800
Planned RTL           ``signoff/phenakite_150.toml``       PASS, 12 of 12 runs, ``bench_rx_mbps`` 900
Present, mutated      ``signoff/phenakite.toml``, without  PASS, 12 of 12 runs (mutant survives)
                      step 3
Planned, mutated      ``signoff/phenakite.toml``, without  PASS, 12 of 12 runs (mutant survives)
                      step 3
Present, mutated      ``signoff/phenakite.toml``           FAIL, ``test=bist``, 11 of 12 runs pass
Planned, mutated      ``signoff/phenakite.toml``           FAIL, ``test=bist``, 11 of 12 runs pass
====================  ===================================  ================================================

Both mutated copies fail at the end of the test that follows the two
resets, with the line below. The mutant check at 7.5 ns on the planned copy
with step 3 catches 30 of 30 over all modules, mutant 4 included, and 19
of 20 in control logic (survivor 95), in 247 s. ``test=bist`` now takes
59,100 cycles at 7.5 ns, against 50,268 before, which adds about 0.2 s of
Verilator time.

::

  ERROR bist t=219795 ns: memory self-test reports a fault at cycle 29306
