==============
Model checking
==============

The frame hand-off between the lane writers and the output frame, and the
bank swap of the connection memories, are checked as Murphi models before
their RTL is written. Each model is written cycle by cycle. One rule is one
clock, which is a core cycle in the bank swap model and a step of a third of a
word time in the hand-off model. Every register and memory is a state
variable, and the tables are arrays. Fields that hold nothing (empty FIFO
entries, an idle write register, memory words never written, macro contents
after a reset) are left undefined, so that any use of them stops the run and
idle values do not multiply the states. Deadlock detection is on in every
run.

1 Frame hand-off model
======================

The model (``murphi/handoff.m``) holds two lanes, one write port and one
output frame (architecture specification, Sections 2 and 5). The sizes are
listed below.

============== ====== ==========================================================
Constant       Value  Meaning
============== ====== ==========================================================
LANES          2      Lanes sharing the write port
WORDS          4      Words per frame
WORD_STEPS     3      Steps per word
HEADER_STEPS   2      Header, before the first word and before the first read
IDLE_STEPS     2      Nominal idle, 1 to 3 steps per frame with wander
WANDER         1      Phase wander either way from the nominal phase
MARGIN         6      Hand-off margin in steps
FIFO_DEPTH     4      Elastic FIFO entries
HOLDING        false  Holding register at the deserializer
GATE_EARLY     false  Write gate applied before the first output frame
SEQUENCES      4      Frame numbers carried with every word (modulo 4)
============== ====== ==========================================================

The output frame is 16 steps long and the reader takes slot reads in steps 2
to 13. Each lane starts unlocked at any phase and any point of its wander, and
may lock at any of its frame starts, with either bank tag. In every later frame
it sends 1, 2 or 3 idle steps, keeping within one step of its nominal phase.

A lane deserializes a word every 3 steps. A completed word goes into the FIFO,
or into the holding register when the FIFO is full. The holding register drains
into the FIFO as soon as there is room, so it adds capacity and no latency. The
write port takes one FIFO head per step, round robin between the lanes, into a
write register, and the frame store is written in the following step. A head
word is held while its bank equals the lane's read-bank bit and the current
output frame has not yet issued its last read. Read-bank bits change only at
output frame starts.

When the last word of a lane's first frame enters its buffer, the lane counts
the steps to the next output frame start. If there are at least MARGIN, that
output frame carries the frame, otherwise the one after it. From then on the
read-bank bit toggles at every output frame start, and each output frame must
show the next frame number.

The reader may read any word of any lane in every slot. A read changes no
state, so every such read is checked in the same step. The properties are
listed below.

=================================================== ============================================
Property                                            Check
=================================================== ============================================
Data ownership                                      No frame store write to a bank between the
                                                    start of the output frame that reads it and
                                                    that frame's last read
Whole frame, in order, no repeat or drop            Every word read from a delivering lane holds
                                                    the frame number that this output frame
                                                    shows, one more than the previous one
No overflow                                         A completed word always finds room in the
                                                    FIFO or holding register
No deadlock                                         Deadlock detection
=================================================== ============================================

2 Bank swap model
=================

The model (``murphi/bankswap.m``) holds one single-port connection memory with
an active and a shadow bank, the slot reader, the configuration unit and a
reset that can strike in any cycle (architecture specification, Sections 3 and
4, and design review finding R5). The sizes are listed below.

============== ====== ==========================================================
Constant       Value  Meaning
============== ====== ==========================================================
SLOTS          3      Entries per bank
SOURCES        2      Source indices besides the "send 0" index (index 0)
SLOT_CYCLES    4      Cycles per slot. The reader uses the first, the rest are free
COMMANDS       2      Commands per configuration packet
COPY_ON_SWAP   true   Shadow refilled from the new active bank after a swap
CLEAR_ON_RESET true   Clear pass after reset
SWAP_ENDS      true   No command follows a SWAP within its packet
============== ====== ==========================================================

The output frame is 12 cycles long. A packet of one or two commands (ENTRY of
one entry, or SWAP) can arrive once per output frame period, in any cycle. The
commands wait in one packet buffer and are carried out in order. Each free
cycle serves, by priority, the clear pass, the copy and then an ENTRY write to
the shadow bank. An ENTRY waits while a swap is pending or the copy runs. A
SWAP is accepted in the first cycle without a clear pass, copy or pending swap
and takes effect at the next output frame start. When the accepting cycle is
the last of a frame, it takes effect at the end of that cycle. The swap sets
the map-valid bit and starts the copy, one read and one write per entry. Reset
returns the unit to its power-up state, leaves the memory contents undefined
and starts the clear pass, which writes index 0 into both banks, six writes in
all.

A reference map runs beside the memory. It applies every ENTRY to a reference
shadow when its packet arrives, takes a snapshot at each SWAP, and makes the
snapshot active when the memory's swap takes effect. The properties are
listed below.

=================================================== ============================================
Property                                            Check
=================================================== ============================================
Shadow equals active after the copy                 Both banks compared when the copy ends
An update changes only the entries it writes        The new active bank equals the snapshot
                                                    taken at its SWAP
No half-updated map within an output frame          Every slot read equals the reference active
                                                    map, which changes only at frame starts
"Send 0" for every entry not written since reset    The same read check. The map-valid bit
                                                    forces index 0 until the first swap, and no
                                                    entry is used while undefined
No lost packet                                      A packet never arrives while the buffer
                                                    still holds commands
No deadlock                                         Deadlock detection, and every SWAP takes
                                                    effect (liveness)
=================================================== ============================================

3 Runs
======

``make model`` at the top runs ``make`` in ``murphi/``. Each configuration is
generated from its model with the constants overridden, translated by Rumur
(Debian package ``rumur``) with four threads, compiled with
``cc -O2 -mcx16 -pthread`` and run with a limit of 300 seconds. A
configuration expected to pass must report no error. A configuration expected
to fail must stop with its named assertion. Anything else, including a
time-out, fails the target. The outputs are written to ``build/murphi/``.

The results of one run of ``make model`` are listed below. Counts for a failing
configuration are those explored when the error was found and vary from run to
run with thread timing. The whole target took 2 minutes 42 seconds.

======================= ======================================== ============= ========== ========
Configuration           Change                                   Result        States     Time (s)
======================= ======================================== ============= ========== ========
handoff                 None                                     pass          4,560,364  30.7
handoff_depth3_hold     FIFO_DEPTH 3, holding register           pass          4,560,364  33.1
handoff_depth3          FIFO_DEPTH 3                             overflow      1,429,298  8.7
handoff_depth2_hold     FIFO_DEPTH 2, holding register           overflow      1,345,169  8.1
handoff_depth2          FIFO_DEPTH 2                             overflow      1,199,499  7.3
handoff_margin5         MARGIN 5                                 owned bank    2,846,268  19.0
handoff_gate_early      GATE_EARLY true                          overflow      359,411    2.2
bankswap                None                                     pass          1,318,794  6.7
bankswap_no_copy        COPY_ON_SWAP false                       reverted map  24,019     0.1
bankswap_no_clear       CLEAR_ON_RESET false                     stale entry   170        0.0
bankswap_swap_inside    SWAP_ENDS false                          lost packet   4,564      0.0
======================= ======================================== ============= ========== ========

4 Counterexamples and decisions
===============================

Each failing configuration keeps a rule that was tried and rejected, and each
becomes a testbench case.

4.1 Lane buffer depth
---------------------

With three words of buffering, a lane whose first frame misses an output frame
by less than the margin sends its next-but-one frame into the bank that the
current output frame still reads. All four words of that frame complete before
the last read, and the fourth finds the buffer full. Three FIFO entries with a
holding register, or four entries, never lose a word. This confirms design
review finding R1: a lane holds four complete words. The testbench case places
a lane one cycle inside the margin and checks that no word is lost.

4.2 Hand-off margin
-------------------

With a margin of 5 steps (write path 3, arbiter round 1, one step of wander), a
lane that locks at the early end of its wander and then drifts to the late end
delivers a frame two steps later than at lock. When the other lane wins the
write port in the same step, the frame's last word is written in the first
step of the output frame that reads it. A lane can lock anywhere in its wander,
so the margin must cover the full range of the wander, two idle bits, and not
one. At full size the margin is at least the write path from word completion to
port A (about 5 cycles), one arbiter round (24 cycles) and two idle bits (8
cycles), about 37 cycles, which the planned 40 cycles covers. The testbench
case locks a lane at one extreme of its wander, moves it to the other while a
second lane completes a word in the same cycle, and checks that every output
frame shows whole frames.

4.3 Write gate before hand-off
------------------------------

If the gate compares a lane's head word with its read-bank bit before the
lane's first output frame, the bit still holds its reset value and never
toggles. A first frame whose bank tag equals that value is held in every read
window until the buffer overflows. The gate therefore applies only from the
start of the lane's first output frame. Before then the lane's banks carry no
data that is read, and its words are written as soon as the port grants them.
The testbench case locks a lane whose first frame has the bank tag equal to
the reset value of its read-bank bit.

4.4 Shadow copy and clear pass
------------------------------

Without the copy after a swap, an ENTRY and a SWAP followed by a second SWAP
brings back the map from two swaps earlier, the failing case of design review
finding R5. Without the clear pass, the first SWAP after reset activates a
bank whose entries were never written. Both rules stay as the architecture
specification gives them. The testbench cases are two successive partial
updates, and a reset in mid-traffic followed by a partial map, checked until a
new map is committed.

4.5 SWAP within a packet
------------------------

If a packet can carry a command after a SWAP, that command waits for the swap
and its copy, up to almost two output frames, and the next packet arrives
while it still waits. With one packet buffer a packet is then lost. The
decision is that a SWAP ends its packet. The decoder refuses a packet with a
command after a SWAP and counts it as a configuration error. With this rule,
packets once per output frame never find the buffer occupied, even after a
reset or after two SWAP packets in a row. The testbench case sends a packet
with a command after its SWAP and checks that it is refused and counted.

5 What the models leave out
===========================

The hand-off model has two lanes instead of 24, and one step stands for about
40 cycles, so the write path, the arbiter round and the wander are all
overstated. The output frame period is fixed, and all relative phase movement
is given to the lanes. Wander beyond one step, where a lane repeats or drops a
whole frame and counts a slip, is not modelled. Loss of lock after hand-off
is not modelled. The read pipeline is reduced to one frame-store read per word
and step, and the six frame-store replicas to one.

The bank swap model has three entries of one field each, so the four fields of
a connection-memory word and the bit-mask write are not modelled. Packets
arrive at most once per output frame, although a real lane-0 frame can be one
idle bit shorter than an output frame. One cycle of the model is 8% of its
frame, so the model cannot represent that difference; at full size the copy
ends about 340 cycles into a 552-cycle frame, which leaves far more slack than
one idle bit. Packets are allowed in the first cycle after reset, earlier than
lane 0 can realign. CRC checking, lane registers and status are not modelled.
