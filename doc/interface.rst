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

With this rule the picker locks within two bits after any transition, tracks a
sender that is up to several thousand ppm off the nominal rate, and neither
drops nor repeats a bit when its phase wraps.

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
than 3 bits. The lane keeps its frame timing across single errors and counts
each one. A frame whose header has an error is taken as a data frame. After 3 consecutive header errors it is no longer aligned and
searches again.

4.3 Hand-off to the output frames
---------------------------------

Every input frame of an aligned lane leaves whole in exactly one output frame.
When a lane becomes aligned, its first complete frame goes into the first
output frame that starts at least 40 cycles after the frame has left the lane.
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
frame is shown again. When a frame begins while two earlier frames of the
lane still wait to be shown, or when one of its words finds the lane's FIFO
full, that frame is dropped.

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

The output frame timer follows a reference lane. The reference is the lane
named by the ``REF_LANE`` register while that lane is aligned. Otherwise it is
the lowest-numbered aligned lane. Whenever the reference changes, including
the first time a lane aligns, the timer takes the present distance from the
reference lane's frame start to its own as the offset to hold. It then picks 1,
2 or 3 idle bits for each output frame so as to hold that offset within one
bit. With no aligned lane it sends 2 idle bits.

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

``MAP_ENTRY`` writes 1 to 4 shadow entries. An entry whose output lane is 24 or
more is ignored.

``MAP_FILL`` writes every slot *s* of every output lane *o* from the first to
the last (up to 23) with the source lane (*o* + lane step) mod 24 and the
source slot (*s* + slot step) mod 128, or with source lane 31 when the zero
flag is set.

``SWAP`` makes the shadow bank active at the first output frame start after
every earlier packet has finished.

``REG_WRITE`` writes a register of Section 8.

``STATUS`` sends one status frame (Section 9).

Any other code is discarded and counted as rejected.

7.2 Ordering
------------

Packets act in the order received. The configuration unit holds one packet
while the one before it finishes, including a swap and the copy that follows
it. A packet that arrives while that queue is full is discarded and counted.
A host that sends one packet per frame never fills the queue unless it sends
two ``SWAP`` packets less than three frames apart.

Where requests meet on one resource the outcome is as follows.

====================================  ====================================================
Requests                              Outcome
====================================  ====================================================
Shadow write and post-swap copy       The write waits until the copy has finished, so a
                                      write after a swap is never overwritten
Swap and earlier writes               The swap waits until the writes have finished
Swap and the reading of a frame       The swap takes effect only at an output frame start
Frame-store write and read of a word  Cannot meet: a lane never writes the bank that the
                                      current output frame reads before its last read
Reset and traffic                     Reset discards every frame, packet and FIFO word
                                      (Section 11)
====================================  ====================================================

8 Registers
===========

The registers are written by ``REG_WRITE`` and reset as listed. A write to
another address has no effect.

=======  ================  =====  =======  =================================================
Address  Name              Bits   Reset    Function
=======  ================  =====  =======  =================================================
0x00     ``REF_LANE``      4:0    0        Preferred reference lane for the output timer
0x01     ``STATUS_PAGE``   1:0    0        Page sent by the ``STATUS`` command
0x02     ``COUNT_CLEAR``   1:0    --       Bit 0 clears the lane counters, bit 1 the
                                           packet counters; not stored
=======  ================  =====  =======  =================================================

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
56-127     0
=========  =================================================================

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
``rst_n`` is released, with a March C- algorithm (writes and reads of all-0 and
all-1 words, up and down the address space). The frame stores are written on
port A and read on port B and port A. ``tx_data[0]`` rises when the test is
done and ``tx_data[1]`` is then high if any read differed. Both hold until the
next reset. Every other output stays at 0. The test takes under 20,000 cycles.

11 Reset
========

``rst_n`` is sampled on every ``core_clk`` edge by one register at its pad and
passed through two further register stages. The logic is in reset from the
third edge after ``rst_n`` falls until the third edge after it rises.

While in reset every output is at the idle level 0 and no input frame is
accepted. Reset clears every lane's lock, FIFO and counters, discards any
configuration packet and the queue, sets the registers to their reset values,
makes the map invalid and starts the clearing of both banks once reset ends
in ``func`` mode. In ``bist`` mode the functional logic stays in reset, so
no clearing runs and only the self-test reaches the memories. Output frames
start again after reset with the free-running timing, and every lane searches
for lock afresh. An input bit that arrives in the first cycle after reset ends
is received normally.

The ``test_clk`` logic is the shift sequencer alone. It is held in reset
whenever the mode is not ``shift``, and has no effect in other modes.

12 Scan
=======

In ``capture`` and ``shift`` modes every register is clocked by ``test_clk``.
Every register except the first stages of the input synchronizers and the
shift sequencer is on a scan chain. The six scan chains shift in on
``rx_data[4c]`` and out on ``tx_data[4c]`` for chain *c*. The chains are
grouped in three shift groups, and group *g* (chains 2 *g* and 2 *g* + 1)
shifts on test-clock edges 3 *n* + *g*, so one bit enters each chain every
three ``test_clk`` cycles. The pinout and chain map lists each chain's length
and group.
