.. ------------------------------------------------------------------
.. integration.rst      Pads, clocks, test modes and hand-off views
.. ------------------------------------------------------------------

===============================
Phenakite-CDR integration notes
===============================

1 Design
========

Phenakite-CDR is a flat chip in IHP SG13G2 that takes 24 serial lanes in and
sends 24 out, each at 33.33 Mb/s on a 133.33 MHz core clock, with a time-slot
crossbar between them. It holds a pad ring of 74 pads and 12 SRAM macros. Its
line format, packets, registers and status pages are given in the
Phenakite-CDR interface specification, and its architecture, clocking and
budgets in the Phenakite-CDR specification.

The chip is not signed off. The layout described here is that of run route-06,
and every power, IR-drop and timing figure below names the run that made it,
which is the whole sign-off run signoff-07 on route-06 unless stated
otherwise. route-06 was built from the present RTL, which gives each lane its
own copy of the frame start register (commit 8d71e40). signoff-07 ended
``SIGNOFF FAIL`` on one Metal3 density window. With Metal3 fill added in the
GDS, the whole run signoff-08 on the same database ended ``SIGNOFF OPEN``
with 28 checks passed and only the routing check's top-layer item open
(Section 11).

Release 2.0 is a new set of base layers with release 1.2's function in the
RTL, a revision ID in status page 0 (Section 10) and 112 clusters of spare
cells for metal-only changes. It keeps the die, pad ring, pinout, modes,
constraints and macro places of release 1.1, so a board and its software
for release 1.2 serve it unchanged. Its placement, clock tree and routing
are new, so its chains are longer by the spare flops and its figures are
its own (run record of release 2.0, and the README). Its layout,
route-19 (commit 36bba27), is signed off as far as release 1.2 was: its
sign-off signoff-20 ended ``SIGNOFF OPEN`` with 28 checks passed and only
the routing check's top-layer item open, the command's count of the ports
on the bond pads (Section 11), and the project's checks pass, the clock
check at 3.37 ns of insertion (3.42 ns on the test clock) and 0.44 ns of
skew at slow. The views of Section 9 are written from route-19 and are
the hand-off views of release 2.0.

Release 2.1 is a metal-only change on release 2.0's layout. Bit 2 of
``COUNT_CLEAR`` clears the lost-alignment flags without the lane counters,
and the metal revision reads 0x01 (Section 10). It keeps every cell of
release 2.0 in its place, so the die, pad ring, pinout, modes, chains,
constraints and clock tree are release 2.0's, and only the Metal1 to Metal5
and Via1 to Via4 masks differ. Its figures and views come from its own
release run (run record of release 2.1, and the README).

Release 1.2 adds a lost-alignment flag per lane to status page 0, in slots
56 to 79 (Phenakite-CDR interface specification, Sections 9 and 13.5). A
status frame of releases 1.0 and 1.1 sends 0 there, so host software that
reads page 0 needs no change to ignore the flags. Release 1.2 is an ECO on
release 1.1's routed layout, with the same die, pad ring, pinout, modes,
constraints and clock tree, 24 more registers in chain 1, and the views of
Section 9 written from its own final database. Its figures are given in
its release record and in the README.

Release 1.1 (run route-11, sign-off run signoff-12) has the same RTL, die,
pad ring, pinout, modes, chains and constraints as route-06. Its clock tree
has smaller leaf buffers and its tie cells are shared, which changes the
power, the clock insertion and the slacks; those figures of release 1.1
are given in Section 7 beside route-06's. Its sign-off also ended
``SIGNOFF OPEN`` with only the top-layer item open.

2 Pad ring
==========

2.1 Die
-------

The die of route-06 measures 4,025.28 x 1,810.62 um, and its core 3,322.56 x
1,107.54 um (signoff-07). The kit's seal ring runs along the die edge, and the
layout is filled to the kit's density rules (signoff-08). The 74 pad cells stand in one row along each edge between the
kit's corner cells, and each carries a 70 um bond pad on TopMetal2. Pad
centres are 111 um apart on the long edges and 156 um apart on the short
edges.

2.2 Pad order
-------------

The pads are listed below by edge, the long edges from west to east and the
short edges from south to north. The position and instance of every pad are
given in the Pinout and chain map, Section 1, which is generated from the
placed design.

=====  =====  =====================================================================
Edge   Count  Pads in order
=====  =====  =====================================================================
South  30     ``rx_data[0]`` to ``rx_data[3]``, VDD, VSS, ``rx_data[4]`` to
              ``rx_data[11]``, VDD, VSS, ``rx_data[12]`` to ``rx_data[19]``, VDD,
              VSS, ``rx_data[20]`` to ``rx_data[23]``
North  30     ``tx_data[0]`` to ``tx_data[3]``, VDD, VSS, ``tx_data[4]`` to
              ``tx_data[11]``, VDD, VSS, ``tx_data[12]`` to ``tx_data[19]``, VDD,
              VSS, ``tx_data[20]`` to ``tx_data[23]``
West   7      IOVDD, IOVSS, ``rst_n``, ``core_clk``, ``test_clk``, IOVSS, IOVDD
East   7      IOVDD, IOVSS, ``test_mode[0]``, ``test_mode[1]``, ``scan_en``, IOVSS,
              IOVDD
=====  =====  =====================================================================

2.3 Supplies
------------

The chip has a core supply of 1.2 V and a pad supply of 3.3 V. They are listed
below with the voltages of the three sign-off corners (slow at 125 C, typical
at 25 C, fast at -40 C).
The six VDD and six VSS pads are the only feeds of the core ring, which joins
the core grid on TopMetal1 and TopMetal2. The pad supply serves the drivers
and receivers of the pad ring, and the signal pins swing between IOVSS and
IOVDD.

=====  ====  ===================  ================================
Net    Pads  Slow, typ, fast      Feeds
=====  ====  ===================  ================================
VDD    6     1.08, 1.20, 1.32 V   Core ring, core grid and macros
VSS    6     0 V                  Core ring, core grid and macros
IOVDD  4     3.0, 3.3, 3.6 V      Pad ring
IOVSS  4     0 V                  Pad ring
=====  ====  ===================  ================================

2.4 Signal pins
---------------

Every signal pin has its own pad. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``, and the board load that sign-off assumes is given in
the Phenakite-CDR specification, Section 9. The use of each pin in each mode
is listed below.

=======================  ====================  ====================  ====================================
Pin                      ``func``              ``bist``              ``capture`` and ``shift``
=======================  ====================  ====================  ====================================
``core_clk``             Core clock            Core clock            Not used
``test_clk``             Not used              Not used              Test clock
``rst_n``                Reset                 Reset                 Reset in ``capture``, no effect in
                                                                     ``shift``
``test_mode[1:0]``       00 (11 alike)         01                    10
``scan_en``              Not used              Not used              0 in ``capture``, 1 in ``shift``
``rx_data[4c]``, c 0-5   Input lane 4c         Not used              Scan in of chain c
Other ``rx_data``        Input lanes           Not used              Sampled by their synchronizers
``tx_data[0]``           Output lane 0         Self-test done        Scan out of chain 0 in ``shift``
``tx_data[1]``           Output lane 1         Self-test fail        Register value
``tx_data[4c]``, c 1-5   Output lane 4c        0                     Scan out of chain c in ``shift``
Other ``tx_data``        Output lanes          0                     Register values
=======================  ====================  ====================  ====================================

Output lane 0 also carries the status frames. In ``capture`` the scan outputs
show the functional register that drives them, like every other output.

3 Clocks and reset
==================

3.1 Clocks
----------

The two clocks enter on west-edge pads and are listed below. They are
asynchronous to each other and meet only in the clock mux, which the mode
selects (Phenakite-CDR specification, Section 7.1). Each is timed at a 50%
duty cycle. The clock that the mode does not select reaches no register other
than the shift sequencer, whose outputs the group gates then ignore, so it may
run or stop. Sign-off times it held still.

============  ==========  ===========  ==================  ====================================
Clock         Frequency   Period       Source              Insertion from the pad, slow
============  ==========  ===========  ==================  ====================================
``core_clk``  133.33 MHz  7.5 ns       Board oscillator    3.35 ns (route-06)
``test_clk``  50 MHz      20 ns        Tester              3.39 ns (route-06)
============  ==========  ===========  ==================  ====================================

The data inputs carry no clock. Each ``rx_data`` pin passes a two-flop
synchronizer on ``core_clk`` and is oversampled four times per bit. The
senders' format and rate tolerance are given in the Phenakite-CDR interface
specification, Sections 3 and 4.

3.2 Reset
---------

``rst_n`` is a synchronous, active-low reset. One register at its pad samples
it on every rising edge of the clock that the mode selects, and two more
register stages fan it out. Edge *l* is the first edge that samples ``rst_n``
low, and edge *h* the first after it that samples ``rst_n`` high. The logic
is in reset at edges *l* + 3 to *h* + 2 and every output is 0 from edge
*l* + 3, so the clock must run while ``rst_n`` is low, and ``rst_n`` must be
sampled low at two edges at least, at power-up as well. Its budget is an
input delay of 3.5 ns from the clock pad. An asynchronous ``rst_n`` is also
taken safely, because its first two stages act as a synchronizer, but its
release is then known only to within one cycle.

What the reset does in each clock domain is listed below. The cycle-level
detail is given in the Phenakite-CDR interface specification, Section 11.

======================  ================================================================
Domain and mode         Effect of the reset
======================  ================================================================
``core_clk``, ``func``  Every lane loses lock and empties its FIFO, the write path and
                        output timer restart, the configuration queue and any executing
                        packet are discarded, the registers and counters take their reset
                        values and the map becomes invalid. Every output is at 0 during
                        reset. Header bit 7 of the first output frame is on
                        ``tx_data[0]`` from edge *h* + 10, and both connection-memory
                        banks are cleared in about the first 342 cycles. The self-test
                        logic is held in reset with ``BIST_EN`` low.
``core_clk``, ``bist``  The self-test restarts when the reset ends. The functional logic
                        is held in reset for as long as the mode lasts.
``test_clk``, capture   Every register runs on ``test_clk``, and ``rst_n`` acts as in
                        ``func`` on its edges.
``test_clk``, shift     ``rst_n`` has no effect, since the reset registers shift with
                        their chains.
Shift sequencer         Not reset by ``rst_n``. It is set to its first state at every
                        ``test_clk`` edge at which ``scan_en`` is low or ``test_mode`` is
                        not 10.
======================  ================================================================

The reset leaves the SRAM contents, the synchronizers and registers that hold
only data as they are. None of them reaches an output before it is written
again.

4 Test modes
============

4.1 Mode selection
------------------

The mode is set by ``test_mode`` and ``scan_en`` as listed below. The mode
names are those of sign-off.

===========  =============  ===========  ============  ======================================
Mode         ``test_mode``  ``scan_en``  Clock         Pads carry
===========  =============  ===========  ============  ======================================
``func``     00 or 11       any          ``core_clk``  Lanes and status
``bist``     01             any          ``core_clk``  Self-test result on ``tx_data[1:0]``
``capture``  10             0            ``test_clk``  Captured register values
``shift``    10             1            ``test_clk``  Scan data on the pins of Section 5.2
===========  =============  ===========  ============  ======================================

``scan_en`` has no effect outside ``test_mode`` 10, and sign-off times the
other modes with it low. On a board ``test_mode`` and ``scan_en`` are tied low.

4.2 Entering a mode
-------------------

``test_mode`` is static. It may change only while ``rst_n`` holds the chip in
reset, because the clock mux is a plain mux and the macros allow no access in
the cycle before or after a change of ``BIST_EN`` (Phenakite-CDR
specification, Section 7.4). A tester therefore changes mode in four steps:

1. Drive ``rst_n`` low and give at least five rising edges of the present
   mode's clock, edges *l* to *l* + 4 (Section 3.2). From edge *l* + 4 every
   macro enable and ``BIST_EN`` are low.
2. Change ``test_mode``, and ``scan_en`` as the new mode needs.
3. Give at least three rising edges of the new mode's clock with ``rst_n``
   still low, so that the reset tree samples the new mode and settles on the
   new clock.
4. Release ``rst_n``. In ``bist`` the self-test starts (Section 6). In the scan
   modes the chains are loaded as in Section 5.

5 Scan
======

5.1 Capture
-----------

With ``test_mode`` at 10 and ``scan_en`` low, all three group clock gates are
open and every register takes its functional input on each rising edge of
``test_clk``. A pattern applies one capture edge between a load and an unload.
In both scan modes every macro enable and ``BIST_EN`` are held low, so the
macro outputs keep whatever they last read and must be taken as unknown by the
pattern generator. The first stages of the input synchronizers are not on the
chains and sample their pins at every capture edge. ``rst_n`` is timed against
``test_clk`` in ``capture`` and is held high unless a pattern uses it.

5.2 Shift protocol
------------------

With ``scan_en`` high, a one-hot sequencer on ``test_clk`` lets exactly one
group's clock gate pass each rising edge, so no two groups switch together.
The edges are counted from edge 0, the first rising edge of ``test_clk`` at
which ``scan_en`` is high, and group *g* shifts on edges 3 *n* + *g*, at
16.67 MHz. The sequencer takes its first state only at a ``test_clk`` edge with
``scan_en`` low, so at least one such edge must precede the first shift edge
of a test. The groups use the pins listed below.

=================  =====  ======  ================================  ================================
Shift edges        Group  Chains  Scan in                           Scan out
=================  =====  ======  ================================  ================================
3 *n*              0      0, 1    ``rx_data[0]``, ``rx_data[4]``    ``tx_data[0]``, ``tx_data[4]``
3 *n* + 1          1      2, 3    ``rx_data[8]``, ``rx_data[12]``   ``tx_data[8]``, ``tx_data[12]``
3 *n* + 2          2      4, 5    ``rx_data[16]``, ``rx_data[20]``  ``tx_data[16]``, ``tx_data[20]``
=================  =====  ======  ================================  ================================

The tester keeps to the following timing, in which each pad budget counts from
the rising edge of ``test_clk`` at its pad:

* Scan inputs and ``scan_en`` change 8 ns after a rising edge, which the pad
  budgets take as both the earliest and the latest change. A scan input of
  group *g* must carry its bit from 8 ns after edge 3 *n* + *g* - 1 until 8 ns
  after edge 3 *n* + *g*, and only the value at its group's edge is shifted
  in. Changing each group's inputs once every three cycles, 8 ns after the
  edge before its own, meets this.
* A scan output of group *g* changes only after edge 3 *n* + *g*. It is valid
  from 12 ns after that edge until edge 3 *n* + *g* + 3, and is strobed once in
  that window, for example just before the group's next edge. Before the first
  shift each scan output already shows the last flop of its chain.
* No output is strobed in a ``test_clk`` cycle in which ``scan_en`` changes,
  because that pad-to-pad path is not timed.
* A shift runs for a multiple of three edges, so that every group shifts the
  same number of bits. ``scan_en`` then falls, and the next edge captures in
  all groups at once.

In route-06 a full load or unload takes 3 x 1,510 = 4,530 edges (90.6 us at
50 MHz), since the longest chains hold 1,510 flops. In a chain of 1,509 flops
the first bit shifted in is a pad bit. In release 1.2 chain 1 holds the 24
lost-alignment flags as well, 1,533 flops, so a full load or unload takes
3 x 1,533 = 4,599 edges (92.0 us), and the shorter chains take pad bits
first. In release 2.0 (route-16 to route-19) every chain holds 1,563 flops, the
spare flops of its group among them, so a full load or unload takes
3 x 1,563 = 4,689 edges (93.8 us).

5.3 Chain map
-------------

There are six chains in three groups. The groups are three regions of the core
from west to east, split by flop count, and group *g* holds chains 2 *g* and
2 *g* + 1, so no chain crosses a group. Together the chains hold every flop
except the synchronizers' first stages and the shift sequencer. In route-06
they hold 1,509 or 1,510 flops and the group bounds lie at x = 1,552.6 um and
x = 2,515.3 um; in release 2.0 (route-16 to route-19) they hold 1,563 flops each and
the bounds lie at x = 1,506.3 um and x = 2,550.5 um. The length, group, test-clock edge and scan pins of each chain
are given in the Pinout and chain map, Section 2, which is generated from the
flow's chain report.

The project's scan shift simulation ran 1,606 random bits through every chain
of the route-06 netlist with the staggered groups, and each chain returned
them at its mapped length with no change off its group's edges (route-06,
``make check-scan-shift``).

6 Memory self-test
==================

The self-test runs in ``bist`` mode on ``core_clk`` at its full rate. After the
mode is entered as in Section 4.2, it starts when the reset ends and runs a
March C- algorithm over all 12 macros through their BIST ports. The frame
stores are written on port A and read on both ports, and the connection
memories on their one port. ``rx_data`` is ignored and every output other than
``tx_data[1:0]`` stays at 0.

The result is read as follows. ``tx_data[0]`` (done) rises at edge
*h* + 3,852 (28.9 us after edge *h*, Section 3.2), and ``tx_data[1]`` (fail)
takes its value at the same edge: high if any read differed from the word
written. Both hold until the next reset, so the tester strobes ``tx_data[1]``
at any time after ``tx_data[0]`` is high. A reset during the test restarts
it. The testbench measured this edge on the RTL and on both netlists of
route-06 (signoff-07).

7 Power and IR drop
===================

Power was computed in signoff-07 on the route-06 netlist with its extracted
parasitics at the typical corner (1.20 V, 25 C), with the activity of the
testbench's workload run. In that run every lane carries alternating bits and
every slot is routed, for 140.96 us. The power is shared out as below.

================  ==========  ==========
Part              Power (mW)  Run
================  ==========  ==========
Clock network     49.5        signoff-07
Registers         50.3        signoff-07
Macros            20.4        signoff-07
Pads              16.4        signoff-07
Logic             3.8         signoff-07
Total             140.4       signoff-07
================  ==========  ==========

Leakage is 0.016 mW of the total (signoff-07). The static IR drop was judged
in two cases, with the six VDD and six VSS pads as the only sources, and the
results are below. The pads' own current is left out of the functional case.
The functional limit is 2% at 1.25 times the workload's power, which is 1.6%
at the workload's power (Phenakite-CDR specification, Section 11). The
shift case has half of the flops toggling at the group rate and is judged by
the project's own script.

===========  ========  ===============  ===============  =====  =====================================
Case         Power     VDD drop         VSS drop         Limit  Run
===========  ========  ===============  ===============  =====  =====================================
Functional   140.4 mW  6.16 mV (0.51%)  6.77 mV (0.56%)  1.6%   signoff-07
Shift        32.9 mW   1.99 mV (0.17%)  2.12 mV (0.18%)  2%     route-06, ``make check-ir-shift``
===========  ========  ===============  ===============  =====  =====================================

Release 1.1 takes 120.67 mW at the same workload (signoff-12): clock
network 30.25 mW, registers 49.89 mW, macros 20.36 mW, pads 16.41 mW and
logic 3.76 mW, so 104.25 mW on the core grid. Its functional IR drop is
4.75 mV (0.40%) on VDD and 6.12 mV (0.51%) on VSS (signoff-12), and the
shift case 1.91 mV (0.16%) and 1.81 mV (0.15%) (route-11, ``make
check-ir-shift``). Its clock insertion is 3.24 ns (``core_clk``) and
3.29 ns (``test_clk``) at slow, with 0.27 ns of skew (route-11), and its
worst slacks are +0.778 ns setup (func, slow) and +0.074 ns hold (fast)
(signoff-12).

8 Timing
========

signoff-07 timed route-06 in all four modes at the slow, typical and fast
corners, with extracted parasitics and 5% on-chip variation. The port budgets
are those of the Phenakite-CDR specification, Section 12.2, and the worst
slacks are listed below.

===========  ==============  =============  ==========
Mode         Setup, slow     Hold, fast     Run
===========  ==============  =============  ==========
``func``     +0.531 ns       +0.021 ns      signoff-07
``bist``     +0.531 ns       +0.021 ns      signoff-07
``capture``  +1.481 ns       +0.112 ns      signoff-07
``shift``    +1.720 ns       +0.112 ns      signoff-07
===========  ==============  =============  ==========

Setup and hold are met in every mode at every corner. Clock skew was 0.45 ns
at slow and 0.26 ns at fast, within each domain and across the shift groups,
and the insertion from the pad was 1.53 ns (``core_clk``) and 1.55 ns
(``test_clk``) at fast (route-06, ``make check-clock-skew``).

9 Hand-off views
================

``make views`` builds the hand-off views of the last routed run into
``build/views/``, from its final database and from the extraction of the
sign-off run on it, and then reads each view back with a tool that uses it.
The files are listed below, where ``<corner>`` is ``slow_1p08V_125C``,
``typ_1p20V_25C`` or ``fast_1p32V_m40C`` and ``<mode>`` is ``func``, ``bist``,
``capture`` or ``shift``.

============================  ==================================================  ==============================================
File                          Contents                                            Made by
============================  ==================================================  ==============================================
``phenakite.gds``             The whole chip with pad ring, macros, seal ring     The flow's final GDS, to which KLayout has
                              and fill                                            added the kit's seal ring and the fill
``phenakite.lef``             Abstract with the outline, the pins on the bond     OpenROAD's abstract writer, from the final
                              pads and every layer blocked elsewhere              database
``phenakite.v``               Netlist without supply pins, and without the        OpenROAD, from the final database
                              cells that have no signal pin (fill, pad fillers,
                              bond pads)
``phenakite.pg.v``            Netlist with supply pins and every cell             OpenROAD, from the final database
``phenakite_<corner>.lib``    Timing model of the chip in ``func``                OpenSTA, from the final database with the
                                                                                  corner's Liberty, the ``func`` constraints
                                                                                  and the corner's SPEF
``phenakite_<corner>.spef``   Parasitics of the routed chip                       The sign-off run's extraction
``phenakite_<mode>.sdc``      The mode's constraints as the timer holds them on   OpenSTA, which reads the mode's files in the
                              the routed netlist                                  order that sign-off reads them
============================  ==================================================  ==============================================

All 14 views of route-06 were read back. The views carry the open items of the
run that they come from (Section 11).

10 Revision ID and spare cells
==============================

Status page 0 carries a revision ID in slots 80 to 95 from release 2.0 on
(Phenakite-CDR interface specification, Section 9). A host reads it with a
``STATUS`` packet for page 0, after any reset, since the ID is held in no
register. The values are listed below. Releases 1.0 to 1.2 read 0 there,
so software can tell them from later parts by a base revision of 0.

=============  ==============  ===========================================  ===========
Slots          Field           Release 2.0                                  Release 2.1
=============  ==============  ===========================================  ===========
80 to 87       Base revision   0x20: major release 2 in the upper four      0x20
                               bits, minor release 0 in the lower four,
                               most significant bit first
88 to 95       Metal revision  0x00, stepped by each release that changes   0x01
                               only the metal and via layers
=============  ==============  ===========================================  ===========

Release 2.1 is the first metal-only release. Software tells it from release
2.0 by the metal revision alone, since both share base 0x20, and reads the
ID in the first page 0 after reset as for release 2.0.

Each metal revision bit N comes from its own tie cell,
``u_core.u_status_unit.metal_bit[N].u_revision_bit.u_low``, with a tie of the
other value (``u_high``) beside it whose output is open. A metal-only release
steps the metal revision by moving each changed bit's net from ``u_low`` to
``u_high`` in the metal and via layers. The base revision changes only with
new base layers.

The layout carries 112 clusters of spare cells for such releases: 1,790
gates, 298 scan flops clocked and stitched in their own shift group, and
their ties (Phenakite-CDR specification, Section 16). ``doc/spare_map.csv``
lists every spare and revision cell with its place, ties, clock net and
chain, from the final database of the release. A metal-only release keeps
every cell in place, so the chains and their lengths in the chain map stay
as they are unless a fix rewires a spare flop's scan path, which it must not.

10.1 Clearing the lost-alignment flags
--------------------------------------

In release 2.0 the lost-alignment flags of page 0 are cleared only by bit 0
of ``COUNT_CLEAR``, which also clears every lane's slip and header-error
counters. From release 2.1, bit 2 clears the flags alone, so a board can
re-arm them after a cable is re-seated and keep the header-error history.
The clear acts in the cycle in which bit 0's does, and a loss in that cycle
still sets the flag (Phenakite-CDR interface specification, Sections 8 and
13.5). Bit 0 acts as before, and bits 0 and 2 together act as bit 0 alone,
so software written for release 2.0 needs no change. On release 2.0 bit 2
does nothing, so software that must run on both reads the metal revision
first and uses bit 0 where it reads 0x00.

11 Open items
=============

signoff-08 on route-06 leaves the item below. signoff-07 had also failed
on one Metal3 density window (M3Fil.h), which the Metal3 fill of commit
870b01f closed.

* Routing, ``routing:top_layer``, which stands in the sign-off pending list.
  The sign-off command counts the 54 signal ports, which sit on the bond pads'
  TopMetal2 as on every padded chip of this kit, against the Metal5 bound that
  the specification sets for core routing. The project's top-layer check
  stands in for it and passed on route-06 (``make check-top-layer``), with no
  core signal or clock wire or via above Metal5.

Two further points are open outside the sign-off. The routed repair of the
flow removes every signal wire and routes again from the global route,
because the router cannot read back its own pin-access jogs at the macro pins
(DRT-1010). In route-06 this took 48 minutes at eight cores. The kit's
extra-rule decks are left out of the whole sign-off, as for a release of this
size. Their latch-up deck has run on clips of the pad ring but not on a whole
GDS since the supply straps were redrawn.
