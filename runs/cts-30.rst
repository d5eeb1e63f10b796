.. ------------------------------------------------------------------
.. cts-30.rst      Clock tree of the next base at the 150 MHz grade
.. ------------------------------------------------------------------

========================================================
cts-30 to cts-32: clock tree of the next base at 150 MHz
========================================================

1 Runs
======

The runs below take the clock tree fixes of specification Section 17.10
(third paragraph) through global routing. Each starts from the same
placement of the current RTL at ``SPEED_GRADE=150`` (variant g150, every
stage up to placement repair reported unchanged) and runs
``make grt NUM_CORES=4``. No run was routed in detail.

=======  ======================================================================
Run      Flow
=======  ======================================================================
cts-30   The flow as it stands, for the figures before the fixes
cts-31   Group 1's south tap in two, every balance on the trial route with a
         cap and at most three balance cells above a clock pin
cts-32   As cts-31, with the upper tree buffers moved to their loads and the
         balance made after the placement repair
=======  ======================================================================

The clock figures at global route are read from ``5_1_grt.odb`` by
``flow/clock_insertion.tcl`` (``make clock-insertion``, and ``make
clock-insertion-fault`` to see it stop on a placed database with
FLW-1150), one session for each clock and corner, with
the mode's constraints as sign-off reads them (func for ``core_clk``,
shift for ``test_clk``) and the parasitics of the database's own global
route. Insertion counts from the clock pad's input over the register and
macro clock pins behind the group gates, and skew is taken over the
registers, as ``scripts/clock_skew.py`` takes them. That check cannot be
used here, since it finds no wire in a global-route database and falls
back to the placement estimate. The tap lines come from the project's
clock report (``flow/clock_report.tcl``), which the global route stage
writes with its own route at slow (``5_1_grt_clock.rpt``). Its arrivals
count from the clock edge at the port, 0.297 ns before the pad input.

2 Cause
=======

cts-30 rebuilt the fault that the specification describes. On the
placement estimate the tap balance read group 1's taps as below and gave
each column tap five buffers on its feed:

.. code-block:: text

   [INFO FLW-0994] Group 1 tap means: {clock_tap_1_north 3.553}
     {clock_tap_1_channel 3.283} {clock_tap_1_column_1 3.196}
     {clock_tap_1_column_2 3.213} {clock_tap_1_south 3.794}.
   ...
   [INFO FLW-0994] Group 1 tap means: {clock_tap_1_north 3.783}
     {clock_tap_1_channel 3.727} {clock_tap_1_column_1 3.729}
     {clock_tap_1_column_2 3.741} {clock_tap_1_south 3.765}.

The south tap held 1,951 of the group's 3,134 registers, behind three
feed buffers. The group and leaf balance followed on the same estimate
and the macro balance put up to four delay cells ahead of a macro tree.
The global route left 491 balance cells, up to eight of them above 41
clock pins, and insertion 3.78 ns and skew 0.77 ns at slow.

A walk of cts-30's global route found a second cause. The tree builder
had put the first three levels of group 1's channel tap south of the
lower macros, about 330 um from the channel that holds all the tap's
registers (``clkbuf_0_clock_tap_1_channel_regs`` at y = 663 um, its
leaves at y = 990 to 1,040 um). The buffer move of cts-27 takes only
buffers that drive registers, so every net between those levels and
the leaf buffers crossed the macro stack, and the router took it round:

.. code-block:: text

   clock_tap_1_channel_regs                    hpwl 348 um  route 1178.10 um
   clknet_3_1__leaf_clock_tap_1_channel_regs   hpwl 494 um  route 1329.30 um
   clknet_3_5__leaf_clock_tap_1_channel_regs   hpwl 717 um  route 1266.30 um

That tap's registers came out 0.25 ns later on the global route than on
the balance's trial route, and they set the insertion
(``u_core.u_output_timer.reference_pulse``, 4.138 ns).

3 Fix
=====

- ``flow/clock.tcl``: a tap with more than ``CLOCK_TAP_SINKS`` (1,500)
  sinks is split along its longer side into parts of equal count, each
  with its own feed and tree. Only group 1's south tap has more (1,953;
  the largest of the other groups' taps has 1,453), and it becomes
  ``clock_tap_1_south_0`` and ``_1`` of 977 and 976 sinks, fed through
  the two column channels of group 1.
- ``flow/clock_repair.tcl``: the tap, group, macro and leaf balance on
  the placement estimate are gone. All four are made on a trial route,
  in that order, after the placement repair and before the repair on a
  trial route (in cts-31, balanced ahead of the placement repair, group
  1's column taps came out up to 0.3 ns later on the repair's trial
  route than on the balance's). Each balance cell is sized to its gap
  (``sg13g2_buf_2`` or a ``dlygate4sd1``, ``sd2`` or ``sd3``, the largest
  that does not overshoot), except at the group gates, which keep
  buffers.
- ``flow/clock_balance.tcl``: a balance cell is refused where any clock
  pin below it would then have more than ``CLOCK_BALANCE_CELLS`` (3)
  balance cells on its path from the pad, counting tap, group, macro and
  leaf cells, or an insertion over ``CLOCK_INSERTION_CAP`` (3.30 ns at
  slow on the trial route). The cell's delay is taken from a table that
  grows to the largest delay seen, and a cell that the new timing puts
  over the cap is taken out again.
- ``flow/clock_repair.tcl``, buffer positions: a tree buffer that drives
  tree buffers only goes to the centre of its loads, level by level from
  the leaves, unless the centre falls on a macro (238 buffers in cts-32).
  This is outside the balance sections, and nothing in the section
  "Repair on a trial global route" was edited.
- ``flow/clock_report.tcl`` adds a line for each tap, the balance cells
  and the most of them above one clock pin, and the insertion from the
  pad. ``flow/clock_insertion.tcl`` measures a global-route database.

The cap follows from the release records: the extracted insertion came
out 0.05 ns below the trial route's in release 1.0 (cts-15, route-06) and
0.06 ns above it in release 2.0 (cts-27, route-17), and the test clock's
pad adds 0.05 ns, so 3.30 ns leaves 0.2 ns of the 3.5 ns limit for both.
In cts-32 the trial route of the balance read 3.21 ns and the stored
global route 3.38 ns (core clock) and 3.45 ns (test clock).

cts-32's balance, on its trial route:

.. code-block:: text

   [INFO FLW-0951] all groups: skew 0.744 ns, latest 3.475 ns; insertion
     3.178 ns from the pad input at 0.297 ns
   [INFO FLW-1142] Balance cells: 10 at taps, 1 at groups, 15 at macros,
     87 at leaves; refused 4 at 3 cells above a pin, 0 at the 3.30 ns cap.
   [INFO FLW-0951] all groups: skew 0.265 ns, latest 3.507 ns; insertion
     3.209 ns from the pad input at 0.297 ns

Its global route, measured as above:

.. code-block:: text

   PASS 5_1_grt core_clk slow: insertion 3.381 ns, skew 0.486 ns over
     9403 registers, 0.630 ns with 18 macros
   PASS 5_1_grt core_clk fast: insertion 1.562 ns, skew 0.324 ns over
     9403 registers, 0.371 ns with 18 macros
   PASS 5_1_grt test_clk slow: insertion 3.445 ns, skew 0.486 ns
   PASS 5_1_grt test_clk fast: insertion 1.589 ns, skew 0.324 ns
   balance cells: 113 (sg13g2_buf_2 79, sg13g2_dlygate4sd1_1 25,
     sg13g2_dlygate4sd2_1 9); at most 3 above a clock pin, at 309 pins

The measurement fails on a database without a global route
(``3_place.odb``: ``[ERROR FLW-1150] 3_place.odb holds no global
route.``) and on one whose route the netlist has outgrown (cts-32's
``4_cts.odb``, which keeps the tree stage's last trial route:
``[ERROR FLW-1152] The global route of 4_cts.odb misses pins (1001
EST-0026 messages).``), each with exit status 2 from make.

4 Figures
=========

The figures of the three runs at global route are listed below. Clock
figures are late arrivals in ns. Slacks are the flow's reports of
``5_1_grt.odb`` in func, on the global route's parasitics, setup at slow.
No run has the routed repair's insertion trim, which follows detailed
routing.

=====================================  =============  =============  =============
Figure                                 cts-30         cts-31         cts-32
=====================================  =============  =============  =============
Insertion, core clock, slow            3.777          3.573          3.381
Insertion, core clock, fast            1.771          1.665          1.562
Insertion, test clock, slow            3.841          3.637          3.445
Insertion, test clock, fast            1.798          1.692          1.589
Skew, registers, slow                  0.768          0.626          0.486
Skew, registers, fast                  0.441          0.367          0.324
Spread with macros, slow               0.768          0.776          0.630
Balance cells added                    491            255            113
Most balance cells above a pin         8 (41 pins)    3 (417 pins)   3 (309 pins)
Group 1 south, sinks                   1,952          976 + 976      976 + 976
Group 1 south, mean (report, slow)     3.726          3.538, 3.518   3.403, 3.316
Group 1 north, mean                    3.744          3.407          3.319
Group 1 channel, mean / max            4.008 / 4.138  3.539 / 3.710  3.434 / 3.533
Group 1 column 1, mean                 3.825          3.572          3.417
Group 1 column 2, mean / max           3.751 / 3.838  3.693 / 3.844  3.586 / 3.742
Setup WNS                              -0.519         -1.351         -0.395
Setup TNS                              -1.475         -14.223        -1.611
Hold, slow                             +0.082         +0.001         +0.087
Hold, fast                             -0.126         -0.070         -0.029
Overflow                               0              0              0
Wire (um)                              4,682,865      4,709,231      4,636,352
Tree stage / global route (s)          1,542 / 429    985 / 413      1,397 / 447
=====================================  =============  =============  =============

The group 1 means are the clock report's, from the clock edge at the
port; their sink counts include one macro clock pin of the south tap.
The balance cells of cts-30 were counted on its global-route database
with the clock report of cts-31. The other groups' taps of cts-32 range
from 3.309 to 3.463 ns in mean. cts-30's tree stage shared the machine
with trial sessions of the scripts.

5 Open and unchecked
====================

cts-32 meets the insertion and the register skew at both corners. The
latest registers are group 1's column 2 tap (``u_core.group[5]``,
``u_core.group[3]`` slot readers and BIST agents, up to 3.742 ns on the
report), which the balance raised to 3.47 ns and which then rose by a
further 0.27 ns once the repair's buffers filled the column channel. The
earliest clock pins are group 0's macros (3.113 ns). The macro tree of
group 0's south tap stayed 0.26 ns ahead of its registers on the trial
route, where the limit of three balance cells stopped the macro balance,
so the spread over registers and macros is 0.630 ns at slow. ``scripts/clock_skew.py``
takes skew over the registers only.

Setup at global route misses in every run. In cts-31 the worst path
(``group[2].u_slot_reader.index[45]`` to group 2's frame store) carries
five ``dlygate4sd3`` hold cells, 3.8 ns of the hold repair's delay on a
setup path, the fault of Section 17.10's first paragraph; the hold
repair is changed separately. Hold at fast misses by 0.029 ns at global
route in cts-32 and is left to the routed repair, as in release 2.0.

Not checked: detailed routing, extraction and the routed repair, so the
trial-route to extraction gap of the cap was not measured on these
trees; the capture and shift modes' slacks beyond the flow's reports;
clock slew at the register pins. The tap split and the upper buffer
move were each judged in one run only, and cts-31 and cts-32 differ in
both the buffer move and the place of the balance, so their effects are
not separated at global route. A trial on cts-30's tree (outside the
flow, at the tree stage only) took group 1's channel tap from 3.488 to
3.064 ns in mean on the trial route with the buffer move alone.
