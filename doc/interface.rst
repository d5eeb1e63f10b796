.. ------------------------------------------------------------------
.. interface.rst      Ports, line format, registers and packets
.. ------------------------------------------------------------------

=====================================
Phenakite-CDR interface specification
=====================================

1 Design
========

Phenakite-CDR receives 24 serial lanes on ``rx_data[23:0]`` and sends 24 serial
lanes on ``tx_data[23:0]``. Every lane carries frames of 128 time slots at one
bit per four ``core_clk`` cycles (33.33 Mb/s at 133.33 MHz). The receive side
recovers each lane's bits by four-times oversampling, finds its frames and
stores them. The transmit side builds one output frame on every output lane,
and each of its slots carries one bit taken from any slot of any input lane,
as a connection map in the chip selects. The map and a few lane registers are
written by configuration packets on input lane 0, and status returns on output
lane 0.

All times below are in ``core_clk`` cycles unless stated otherwise.

2 Ports
=======

The chip has the signal ports below. Each sits on its own pad.

==================  =========  ======================================================
Port                Direction  Function
==================  =========  ======================================================
``core_clk``        in         Core clock, 133.33 MHz (7.5 ns)
``test_clk``        in         Scan clock, 50 MHz (20 ns), asynchronous to ``core_clk``
``rst_n``           in         Synchronous reset, active low, sampled by ``core_clk``
``test_mode[1:0]``  in         Mode select, static while the chip runs
``scan_en``         in         Scan shift enable
``rx_data[23:0]``   in         Input lanes, asynchronous to ``core_clk``
``tx_data[23:0]``   out        Output lanes
==================  =========  ======================================================

The modes are selected as follows. ``test_mode`` may change only while
``rst_n`` is low.

===========  =================  ===========  ==========================================
Mode         ``test_mode``      ``scan_en``  Function
===========  =================  ===========  ==========================================
``func``     00 (11 alike)      0            Normal operation
``bist``     01                 0            Memory self-test, result on ``tx_data[1:0]``
``capture``  10                 0            Scan capture on ``test_clk``
``shift``    10                 1            Scan shift on ``test_clk``
===========  =================  ===========  ==========================================

3 Line format
=============

3.1 Frames
----------

A frame is an 8-bit header, 128 slot bits and an idle run of 1, 2 or 3 bits.
Bits are sent header bit 7 first, then slot 0 to slot 127, then the idle run.
Each bit lasts four ``core_clk`` cycles at the nominal rate. A frame therefore
lasts 137 to 139 bits, and 138 bits (552 cycles) with the nominal two idle
bits.

The header is laid out as follows.

=======  ================  =====================================================
Bits     Field             Value
=======  ================  =====================================================
7:3      Sync              ``10111``
2:1      Type              ``00`` data, ``01`` configuration, ``10`` status, ``11`` reserved
0        Sequence          Next bit of the sender's sequence (Section 3.2)
=======  ================  =====================================================

The idle level is 0, the inverse of header bit 7. A configuration frame is
accepted only on input lane 0. A status frame is sent only on output lane 0.
A receiver treats a status or reserved type on any input lane, and a
configuration type on lanes 1 to 23, as a header error.

3.2 Frame sequence
------------------

Every sender, the chip's outputs included, fills the sequence bit of
consecutive frames with consecutive bits of the PRBS7 sequence
x\ :sup:`7` + x\ :sup:`6` + 1, so that bit *n* equals bit *n* - 6 XOR bit
*n* - 7. Any nonzero start state is allowed. A receiver predicts each
sequence bit from the seven before it. Static or periodic user data in the
slots can imitate the sync and type fields but not this sequence, so a lane
locks only to real headers.

3.3 Output timing
-----------------

The chip sends every output lane with the same frame timing. Output lane *j*
changes its bit on every fourth ``core_clk`` edge, (*j* mod 4) cycles after
lane 4 (*j* div 4), the first lane of its group. The output frame period
follows the reference lane (Section 6).

4 Receiving
===========

4.1 Bit recovery
----------------

Each input passes a two-stage synchronizer and is sampled on every
``core_clk`` edge. The phase picker takes one decision per bit from a window
of four samples, by majority. Decisions are normally 4 cycles apart. A
transition between the first and second samples of the window means that the
window started early, and the next decision comes 5 cycles later. A transition
between the third and fourth samples means that it started late, and the next
decision comes 3 cycles later. A transition between two windows moves nothing,
and neither do transitions at both ends of one window. A transition between
the second and third samples alone moves the next decision 5 cycles later, and
the 2-2 tie that it gives is decided by the third sample.

With this rule the picker locks within two bits after any transition. For any
data it tracks a sender that is up to 1,800 ppm off the nominal rate, and
within that range it neither drops nor repeats a bit when its phase wraps. The
bound is set by a fast sender, whose longest run of equal bits in a frame (134
bits, or 536 samples) must drift by less than one sample.

4.2 Frame lock
--------------

A lane that is not aligned searches for a 0 followed by the sync field and a
valid type. It follows up to two candidates at once, each with its own frame
timing, header count and sequence predictor. A header found in the search
starts a new candidate unless two candidates are already followed or it is
the expected header of one of them. A candidate expects each further header 1
to 3 idle bits after the end of the frame before it. The lane is aligned when
a candidate completes 16 consecutive headers at frame spacing, of which the
last 9 carry the sequence bit predicted from the 7 before, from a nonzero
predictor state. A candidate that fails any of these is dropped, and its place
is free for the next header found. With at most one header look-alike in the
slots of each frame, the lane is therefore aligned at the 16th real header
after the first real header that it receives while it follows fewer than two
candidates.

An aligned lane checks every header. A header error is a wrong sync or type
field, a sequence bit other than the predicted one, or an idle run of 0 or more
than 3 bits. An aligned lane predicts each sequence bit from its own predicted
sequence, so one wrong sequence bit counts as one header error. The lane keeps
its frame timing across single errors and counts each one. After four idle
bits an aligned lane takes the next bit as header bit 7 and counts a header
error. A frame whose sync or type field is wrong is taken as a data frame.
On lane 0 a header with the right sync field and the configuration type makes
a configuration frame even when its sequence bit or idle run is in error, and
the packet's CRC then decides whether it acts. After 3 consecutive header
errors the lane is no longer aligned and searches again.

A lane takes a bit in cycle *W* + 3, where edge *W* takes the fourth sample
of the picker's window for that bit. While the picker's phase is steady, *W*
is the last edge at which the pin still holds the bit. A lane is aligned from
the cycle after it takes the sequence bit of its 16th header. Every kind of
header error is decided in the cycle in which the lane takes the header's
sequence bit, although a wrong sync or type field is seen from header bit 1
on and a wrong idle run at header bit 7. The lane leaves the aligned state in the cycle
after it takes the sequence bit of the third consecutive header in error, and
its aligned flag reads 0 from that cycle.

4.3 Hand-off to the output frames
---------------------------------

Every input frame of an aligned lane leaves whole in exactly one output frame.
When a lane becomes aligned, its first complete frame goes into the first
output frame that starts at least 40 cycles after the frame has left the lane.
The frame whose header completes the 16 is the lane's first complete frame.
A data frame has left when its last word leaves for the frame stores, which
write it three cycles later. A configuration frame has left when its last slot
has been received. Because the words of a data frame can wait up to one round
of the write arbiter, a lane whose first frame is a configuration frame runs
with up to 24 cycles less margin for its data frames.
Each later input frame of the lane goes into the output frame after the one
that carried the frame before it.

A lane that runs off the system frame rate by more than that margin slips by
whole frames, never by part of one, and counts each slip. When the frame due
at an output frame start has not wholly left the lane, the lane's previous
frame is shown again. When a lane takes slot 31 of a frame while two earlier
frames of the lane still wait to be shown, or when one of its words finds the
lane's FIFO full, that frame is dropped.

When a lane loses alignment its waiting frames and words are discarded, its
slots are sent as 0 from the next output frame on, and no slip is counted.

A configuration frame on lane 0 takes its place in this order but is not
stored. The output frame in which it would appear shows lane 0's previous data
frame again, and no slip is counted.

Slots taken from a lane that is not aligned, or from a lane that has not yet
delivered a frame since it became aligned, are sent as 0.

5 Crossbar
==========

5.1 Connection map
------------------

Every slot of every output lane has a 12-bit source index ``{lane[4:0],
slot[6:0]}``. The output bit is the bit of that slot of that input lane's frame
carried by the output frame (Section 4.3). Source lanes 24 to 31 mean "send 0".

The map is held twice, as an active and a shadow bank. The output frames read
only the active bank. Configuration packets write only the shadow bank. A swap
makes the shadow bank active at the start of an output frame, never within
one. The new shadow bank is then refilled from the new active bank, so that
the next update changes only the entries it writes.

5.2 After reset
---------------

After reset both banks are cleared to "send 0" before any configuration packet
acts, and the map is invalid. While the map is invalid every slot bit is sent
as 0. The first swap makes it valid.

6 Output frames
===============

The output frames run whenever the chip is out of reset, on all 24 lanes
together. Each has the header of Section 3.1 with type data (status on lane 0
where Section 9 says so), the chip's own sequence bit, 128 slots and 1 to 3
idle bits.

The output frame timer follows an aligned lane. The reference is the lane
named by the ``REF_LANE`` register while that lane is aligned. Otherwise it is
the lowest-numbered aligned lane. The status page shows the reference. The
timer holds an offset, the distance from each frame start of the lane it
follows to the next output frame start. It picks 1, 2 or 3 idle bits for each
output frame, 47 cycles before that frame starts, so that the distance stays
within 3 cycles of the offset. In the output frame in which the followed
lane's frame length changes by a bit, and in the one after it, the distance
may be off by up to 8 cycles, because a frame start that moves after the
decision is followed one frame late. With no aligned lane the timer sends 2
idle bits.

The timer measures only the frame starts that the followed lane's sender
timed: a header that begins after 1 to 3 idle bits while the lane's last
header passed its checks. A header that the lane takes after four idle bits
(Section 4.2) or with no idle bit is not measured, and neither is any header
after a header error until one passes again. Without a measurement the timer
completes the correction for the last measured frame start and then sends 2
idle bits. A followed lane whose sender stops therefore leaves the output
frames at their phase until it leaves the aligned state, and a header that
begins in time but fails its checks moves them by at most one bit. Kept
distances and their means below are taken at measured frame starts only.

Each aligned lane keeps its distance to the output frames, modulo 24 cycles,
taken at one of its frame starts as described below. The timer then replaces
the kept distances, one lane at a time, by each lane's mean over 64 of its
frames, which cancels the wander of its idle bits. A mean starts again
whenever the timer takes a new lane to follow.

A lane takes its kept distance at the first of its frame starts after it
becomes aligned at which the timer follows a settled lane and at least seven
output frames have started since the timer took that lane, or at its first
frame start while no aligned lane is settled. The seven frames let the output
frames reach the settled lane's offset first. A lane is settled once it has
held its kept distance across two boundaries of the 32-frame epochs that the
timer counts from reset, so 32 to 64 output frames after the distance was
taken.

The timer follows the reference once the reference has a kept distance, and
until then the lowest-numbered settled lane. While no aligned lane is settled,
as after reset, it follows the reference, and a reference with no kept
distance is taken at its present distance. When the followed lane changes,
the timer takes as its new offset the new lane's kept distance, at the value
within 12 cycles of its present distance. The distance then moves to the new
offset by one bit per output frame, from the third output frame that starts
after the new lane's first frame start at the latest.

While any aligned lane is settled, a lane that aligns again is therefore
measured only against output frames that follow a settled lane. The output
frames stay at the phase against which the settled lanes were measured,
however often other lanes are lost and found, the reference changes or the
followed lane's sender stops, and move from it only by the wander of the
followed lane and of the lane that it was measured against, and by the one
bit of a failed header above. A lane that loses
alignment loses its kept distance and its settled state.

Because every lane's sender holds the system frame period, every input frame
of every lane then leaves in the output frame chosen by the rule of Section
4.3, whatever the lanes' skew.

7 Configuration packets
=======================

7.1 Format
----------

A configuration packet is the 128 slots of a configuration frame on input lane
0. Slot 0 is sent first, and every multi-bit field is sent most significant bit
first. Slots 112 to 127 hold a CRC-16 (polynomial 0x1021, initial value 0xFFFF,
not reflected, no final inversion) over slots 0 to 111. A packet with a wrong
CRC is discarded and counted. Slots 0 to 3 hold the command.

The commands are listed below. Unused slots are sent as 0.

=======  ==============  ==================================================================
Code     Command         Fields (slot numbers)
=======  ==============  ==================================================================
0x1      ``MAP_ENTRY``   Count - 1 (4-5), then entries of 24 bits from slot 8: output lane
                         [4:0], output slot [6:0], source index [11:0]
0x2      ``MAP_FILL``    First output lane (4-8), last output lane (9-13), lane step
                         (14-18), slot step (19-25), zero flag (26)
0x3      ``SWAP``        None
0x4      ``REG_WRITE``   Address (4-11), data (12-27)
0x5      ``STATUS``      None
=======  ==============  ==================================================================

``MAP_ENTRY`` writes 1 to 4 shadow entries in order, so where two entries of
one packet name the same output lane and slot, the later one stands. An entry
whose output lane is 24 or more is ignored.

``MAP_FILL`` writes every slot *s* of every output lane *o* from the first to
the last with the source lane (*o* + lane step) mod 24 and the source slot
(*s* + slot step) mod 128, or with source lane 31 when the zero flag is set.
A last lane above 23 acts as 23, and a first lane above the last writes
nothing.

``SWAP`` makes the shadow bank active at the first output frame start after
every earlier packet has finished.

``REG_WRITE`` writes a register of Section 8.

``STATUS`` sends one status frame (Section 9).

Any other code is discarded and counted as rejected.

7.2 Ordering
------------

Packets act in the order received. The configuration unit executes one packet
and holds one more. A packet with a good CRC and a known command is accepted
two cycles after lane 0 receives its last slot if a place is free. A packet
that finds both places taken, counting the cycle in which the executing packet
finishes, is discarded and counted as rejected. Each command keeps the unit
busy for the time listed below, from the cycle in which it starts to execute.

===============  ===========================================================
Command          Busy for
===============  ===========================================================
``REG_WRITE``    1 cycle
``STATUS``       1 cycle
``MAP_ENTRY``    1 cycle, then up to 6 cycles for its 1 to 4 writes
``MAP_FILL``     1 cycle, then 128 write cycles (about 171 cycles)
``SWAP``         Until the next output frame start, then to the end of the
                 copy in cycle 541 of that output frame (Section 13.1)
===============  ===========================================================

A host that sends one packet per frame therefore never fills the queue unless
it sends two ``SWAP`` packets less than three frames apart. Where a packet
meets other requests, the outcome is given in Section 13.

8 Registers
===========

The registers are written by ``REG_WRITE`` and reset as listed. A write to
another address has no effect. Data bits above a register's width are
ignored.

=======  ================  =====  =======  =================================================
Address  Name              Bits   Reset    Function
=======  ================  =====  =======  =================================================
0x00     ``REF_LANE``      4:0    0        Preferred reference lane for the output timer.
                                           Values 24 to 31 name no lane
0x01     ``STATUS_PAGE``   1:0    0        Page sent by the ``STATUS`` command
0x02     ``COUNT_CLEAR``   2:0    --       Bit 0 clears the lane counters and the
                                           lost-alignment flags, bit 1 the packet counters
                                           and bit 2 the lost-alignment flags alone. Not
                                           stored
=======  ================  =====  =======  =================================================

The bits of ``COUNT_CLEAR`` act independently, so a write with bits 0 and 2
set acts as one with bit 0 alone. Bit 2 acts from release 2.1 on, and
earlier releases ignore it.

9 Status frames
===============

A ``STATUS`` packet makes output lane 0 send one status frame in place of its
routed slots. It is sent in the output frame in which the packet's frame would
have appeared under the rule of Section 4.3, with header type status, and holds
the page selected by ``STATUS_PAGE`` as captured at that frame's start.
Counters are 8 bits wide and saturate at 255.

Page 0 holds the chip state.

=========  =================================================================
Slots      Content
=========  =================================================================
0-23       Aligned flag of lanes 0 to 23
24         Map valid
25         Active bank
26-30      Present reference lane
31         Reference present (0 while the timer free-runs)
32-39      Packets accepted
40-47      Packets with a CRC error
48-55      Packets rejected (unknown command or full queue)
56-79      Lost-alignment flag of lanes 0 to 23
80-87      Base revision
88-95      Metal revision
96-127     0
=========  =================================================================

A lane's lost-alignment flag is set when the lane leaves the aligned state of
Section 4.2, and holds, whether or not the lane aligns again, until bit 0 or
bit 2 of ``COUNT_CLEAR`` or a reset clears it. Bit 2 clears the flags without
touching the lane counters of pages 1 to 3. Becoming aligned sets nothing, so
a lane that has aligned once since the last clear and never lost it shows 0.
The flag tells a lane that lost its frame timing from one that only saw
header errors. Releases 1.0 and 1.1 send 0 in slots 56 to 79.

Slots 80 to 95 hold the revision ID, each byte with its most significant bit
first, as the counters. The base revision gives the major release in its
upper four bits and the minor release in its lower four. It reads 0x20 in
releases 2.0 and 2.1 and 0x30 in release 3.0, and changes only with a new
set of base layers. The metal revision is stepped by each release that
changes only the metal and via layers, and reads 0x00 in release 2.0, 0x01
in release 2.1 and 0x00 in release 3.0. Each of its bits comes from a tie
cell of its own, beside which stands a tie cell of the other value, so that
a change in metal and via layers alone can flip any bit on its own.
Releases 1.0 to 1.2 send 0 in slots 80 to 95.

Pages 1, 2 and 3 hold the lane counters of lanes 0 to 7, 8 to 15 and 16 to 23.
Lane *i* of the page occupies slots 16 *i* to 16 *i* + 15.

================  ========================================
Slots             Content
================  ========================================
16i to 16i+7      Slips of the lane
16i+8 to 16i+15   Header errors of the lane
================  ========================================

10 Memory self-test
===================

In ``bist`` mode the chip tests all 12 memories through their test ports once
the reset ends, with a March C- algorithm (writes and reads of all-0 and all-1
words, up and down the address space). The frame stores are written on port A
and read on port B and port A. ``tx_data[0]`` rises at edge *h* + 3,852
(Section 11), and at the same edge ``tx_data[1]`` goes high if any read
differed. Both hold until the next reset, and a reset during the test restarts
it. Every other output stays at 0, and ``rx_data`` is ignored.

11 Reset
========

``rst_n`` is sampled on every rising edge of the registers' clock, which is
``core_clk`` in ``func`` and ``bist`` and ``test_clk`` in ``capture``, by one
register at its pad, and passed through two further register stages. Edge *l*
is the first edge at which that register samples ``rst_n`` low, and edge *h*
the first after it at which it samples ``rst_n`` high. The logic is in reset
at edges *l* + 3 to *h* + 2, at which its registers take their reset values,
so it stays in reset for as many edges as ``rst_n`` was sampled low. It runs
normally from edge *h* + 3. Every unit enters and leaves reset at the same
edge. In ``shift`` the reset registers shift with their chains and
``rst_n`` has no effect.

While the logic is in reset no port accepts a transfer. No input bit is
decided, so no frame and no configuration packet is received, and every output
is at the idle level 0 from edge *l* + 3. Reset clears every lane's lock,
FIFO, hand-off queue, counters and lost-alignment flag, discards the executing
and the waiting configuration packet and any status frame not yet sent, sets
the registers to their reset values, makes the map invalid and sets the active
bank to 0. A macro access registered at edge *l* + 2 still completes at edge
*l* + 3, and no later one starts. The revision ID of status page 0 is held in
no register, so no reset changes it.

After a reset in ``func`` mode the following holds:

* The clearing of both connection-memory banks starts at edge *h* + 3 and
  takes about 342 cycles (Section 5.2).
* The first output frame has the free-running timing. Its header bit 7 is on
  ``tx_data[0]`` from edge *h* + 10, so cycle *h* + 10 is its cycle 0
  (Section 13).
* Every lane searches for lock afresh, and an input bit that arrives in cycle
  *h* + 2 is received normally. Lane 0 needs 16 headers to align again, so
  no packet can act before the clearing has ended.

In ``bist`` mode the functional logic stays in reset for as long as the mode
lasts, so no clearing runs and only the self-test reaches the memories, and
the self-test logic is held in reset in every other mode.

The ``test_clk`` logic outside the scan modes is the shift sequencer alone.
``rst_n`` does not reset it. It is set to its first state at every
``test_clk`` edge at which ``scan_en`` is low or ``test_mode`` is not 10, and
has no effect in the other modes. A reset of either clock domain therefore
leaves the other as it is.

12 Scan
=======

In ``capture`` and ``shift`` modes every register is clocked by ``test_clk``.
Every register except the first stages of the input synchronizers and the
shift sequencer is on a scan chain. The six scan chains shift in on
``rx_data[4c]`` and out on ``tx_data[4c]`` for chain *c*. The chains are
grouped in three shift groups, and group *g* (chains 2 *g* and 2 *g* + 1)
shifts on test-clock edges 3 *n* + *g*, so one bit enters each chain every
three ``test_clk`` cycles. Edge 0 is the first rising edge at which
``scan_en`` is high, and the sequencer takes its first state only at an edge
at which it is low. The Pinout and chain map lists each chain's length and
group, and the Phenakite-CDR integration notes give the tester's timing.

13 Requests that meet
=====================

This section gives the outcome wherever two requests can meet on one address
or resource, or states that their order is free. Cycle *k* is the
``core_clk`` period that begins at rising edge *k*, so a register loaded at
edge *k* holds its new value in cycle *k*, and Section 4.2 counts in the same
way. Two cycle counts are used. Cycle *n* of an output frame is the *n*-th ``core_clk`` cycle after its start,
and cycle 0 is the first cycle of header bit 7 on ``tx_data[0]``. An output
frame lasts 548, 552 or 556 cycles. Cycle *E* of a packet is the cycle in
which lane 0 takes slot 127 of the packet's frame (Section 4.2), the third
cycle after the last edge that samples the bit at ``rx_data[0]``. The packet is accepted in cycle *E* + 2 and
counted from cycle *E* + 3, and with the queue empty it starts to execute in
cycle *E* + 3.

13.1 Connection map
-------------------

Each connection memory has one port, which serves the slot reads, the shadow
writes of ``MAP_ENTRY`` and ``MAP_FILL``, the clearing after reset and the
copy after a swap. Each of these has its own cycles, so no access is ever
lost. The cycles are listed below for slot *s* (0 to 127).

====================  ====================================  ==========================
Access                Cycle of the output frame             Bank
====================  ====================================  ==========================
Slot read             27 + 4 *s*                            Active
Copy write            29 + 4 *s*, first frame after a swap  Shadow
Shadow write, clear   Cycles other than 4 *m* + 3, never    Shadow, or both when
                      while a copy runs                     clearing
====================  ====================================  ==========================

Where these requests meet, the outcome is as follows.

* Shadow writes and a later ``SWAP``. The swap waits until every earlier
  packet has finished, and each write of those packets reaches the memory
  within 3 cycles of its packet finishing, before the first read of the new
  active bank in cycle 27. The new active bank therefore holds every entry
  written before the ``SWAP`` and none written after it.
* ``SWAP`` and the output frames. The active bank changes at the end of the
  start cycle of an output frame, so all 128 slots of every output frame come
  from one bank. A ``SWAP`` that starts to execute in cycle *X* takes effect
  at the first output frame start in cycle *X* + 1 or later, which with an
  empty queue is the first at or after cycle *E* + 4.
* The copy and later shadow writes. In the first output frame after a swap,
  each slot's word is written back into the new shadow bank two cycles after
  its read, the last in cycle 537. The ``SWAP`` finishes in cycle 541, so a
  write of a later packet is never overwritten by the copy and changes only
  the entries it names.
* The clearing and packets. A packet accepted during the clearing would wait
  until it ends, and in practice none can arrive, because lane 0 needs 16
  headers to align after a reset. The slot reads go on during the clearing,
  and every slot bit is sent as 0 while the map is invalid.
* Two ``SWAP`` packets take effect at two different output frame starts, the
  second at the earliest at the start after the first one's copy.

13.2 Frame stores
-----------------

Port A of every frame store takes the write bus and port B the slot reads. The
24 lanes share the write bus through three collectors of eight lanes, which
take turns every cycle in a fixed rotation and serve their lanes round robin,
one word in each turn. A word at the head of a lane's FIFO therefore waits at
most 24 cycles, and port A writes it three cycles after it leaves the lane.

Port A and port B never meet on a word. A lane writes into a bank only while
that bank holds no frame still waiting to be shown and is not read by the
current output frame, whose last port B read is in cycle 540. Words that come
earlier wait in the lane's FIFO, and the first of them reaches port A in
cycle 545 at the earliest.

13.3 Status frames
------------------

A status frame holds the page as it stands in the start cycle of its output
frame, the value of ``STATUS_PAGE`` included. The outcomes below follow.

* ``STATUS`` and a ``SWAP``. A swap that takes effect at the start of the
  status frame's output frame is not yet shown, and one that took effect at
  an earlier start is. A ``STATUS`` in the lane 0 frame that follows a
  ``SWAP`` therefore shows the swap, provided that the ``SWAP`` started to
  execute at once, with no earlier packet still executing or waiting.
* ``STATUS`` and a later packet. A ``REG_WRITE`` takes effect in cycle
  *E* + 4 of its packet and a ``COUNT_CLEAR`` clears the counters and flags
  from cycle *E* + 5. A packet in the lane 0 frame directly after the
  ``STATUS`` packet may or may not be counted, and its register write may or
  may not be seen, in that status frame, depending on lane 0's phase to the
  output frames. The order is free there. A packet two or more frames later
  is never seen.
* ``STATUS`` and an earlier ``REG_WRITE``. A ``STATUS`` in any later frame
  sees the value written, since the write takes effect long before the status
  frame of a later packet starts.
* ``STATUS`` and the queue. A ``STATUS`` needs no wait for the packets before
  it. Its status frame is sent in the output frame where its own frame would
  appear (Section 4.3). A ``STATUS`` that is rejected or fails the CRC sends
  no status frame, and lane 0 then shows its previous data frame again, as for
  any configuration frame.
* Two ``STATUS`` packets give two status frames, each in its own output frame
  and with the page as it stands at that frame's start.
* ``STATUS`` and a reset. The first status frame of page 0 after any reset,
  in ``func`` mode or after a scan or self-test session, reads the revision
  ID of Section 9 (0x30 and 0x00 in release 3.0), as every later one does.
* ``STATUS`` and a dropped frame. When lane 0 drops a configuration frame
  (Section 4.3), its packet still acts, but a ``STATUS`` in it sends no status
  frame.
* ``STATUS`` and a loss of alignment. When lane 0 leaves the aligned state
  in cycle *L* (Section 13.5), a status frame whose start cycle *S* is *L* - 2
  or earlier is sent to its end, and one whose *S* is *L* - 1 or later is
  discarded, so that output lane 0 sends a data frame in its place. A status
  frame sent with *S* = *L* - 2 still shows lane 0 aligned and its
  lost-alignment flag at 0. For lanes 1 to 23 the status frame is sent
  whatever their alignment.

13.4 Counters
-------------

A ``COUNT_CLEAR`` clears the lane counters in cycle *E* + 4 of its packet. A
header error whose sequence bit is taken in that cycle, or a slip counted in
it, is lost. A slip is counted in the start cycle of the output frame that
shows a frame again, or in the cycle in which the lane takes slot 31 of a
frame that it drops. The packet counters are cleared in the same cycle, and
one that counts a packet in it reads 1 afterwards, since the clear acts first.

13.5 Lost-alignment flags
-------------------------

A lane leaves the aligned state in cycle *L* when its aligned flag reads 0 in
cycle *L* and read 1 in cycle *L* - 1, which is the cycle after the lane
takes the sequence bit of its third consecutive header in error (Section
4.2). Its lost-alignment flag reads 1 from cycle *L* on, so a status frame
whose start cycle is *L* or later shows the loss together with the cleared
aligned flag, and one whose start cycle is *L* - 1 shows neither.

Take a lane whose bits change at the same point of the ``core_clk`` cycle as
lane 0's, with both pickers at a steady phase. If *n* rising edges of
``core_clk`` fall between the end of slot 127 at ``rx_data[0]`` and the end
of the lane's sequence bit, the lane takes that bit in cycle *E* + *n* and
leaves the aligned state in cycle *E* + *n* + 1. A sequence bit that ends 2
cycles after slot 127 therefore gives a loss in cycle *E* + 3, and one that
ends 3 cycles after gives a loss in cycle *E* + 4. A ``COUNT_CLEAR`` with bit 0 set
clears the flags from cycle *E* + 5 of its packet, as it clears the lane
counters. One with bit 2 set clears the flags from the same cycle *E* + 5,
whether or not bit 0 is set, and with bit 0 clear it leaves the lane
counters as they are. The outcomes below hold for either bit.

* A loss in cycle *E* + 4 or later leaves the flag set after the clear, so a
  loss is never missed. A loss in cycle *E* + 3 or earlier is cleared.
* A lane that is still not aligned when the clear acts reads 0 until it
  aligns and is lost again.
* A lane that is aligned when a reset starts sets no flag, and every flag
  reads 0 from edge *l* + 3 (Section 11) until the lane has aligned and
  lost alignment after the reset. A ``STATUS`` in the first frame after
  a reset therefore shows every flag at 0.

13.6 Reset and traffic
----------------------

A reset discards every packet in flight, whether partly received, waiting or
executing, a pending ``SWAP`` and a copy under way included. The map then
becomes invalid and both banks are cleared, so nothing that such a packet
wrote reaches an output. A reset also discards every frame and FIFO word, and
cuts off a status frame under way. The rest of the outcome is given in
Section 11.

13.7 Self-test and functional traffic
-------------------------------------

The self-test and the functional logic never meet. The reset tree samples
the mode while it holds the logic in reset and releases only the side that
the mode uses. In ``func`` the self-test logic stays in reset with
``BIST_EN`` low. In ``bist`` the functional logic stays in reset, so
``rx_data`` is ignored and no frame, packet or status frame is taken or sent.
``BIST_EN`` rises at edge *h* + 3, and the macros see the first test access at
edge *h* + 8 (Section 11). At a reset every test enable falls at edge *l* + 3,
and ``BIST_EN`` falls at the same edge if they were already low, or else at
edge *l* + 4. The macros therefore see no access in the cycle before or after
a change of ``BIST_EN``.

In ``capture`` and ``shift`` every macro enable and ``BIST_EN`` are held low.
``scan_en`` has no effect outside ``test_mode`` 10. A change of ``test_mode``
outside reset is not allowed, and its outcome is not defined.
