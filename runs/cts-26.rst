.. ------------------------------------------------------------------
.. cts-26.rst      Release 2.0's clock tree and its hold repair
.. ------------------------------------------------------------------

=====================================================
cts-26 to cts-29: release 2.0's tree and hold repair
=====================================================

1 Runs
======

Release 2.0's first release run (route-14, commit 3e543f6) stopped in
global routing: the flow scripts' repair after global routing held the
worst hold at -0.951 ns on a connection memory's ``A_BIST_DIN[2]`` for
1,750 iterations and then failed with
``[ERROR DRT-9419] Inst _45706_ not found in insts_set_``. The runs below
find the cause and judge the fix at the tree stage, on a trial global
route, before any detailed routing. Each took the placed database of
commit 3e543f6, whose synthesis and placement inputs commit ede508f keeps
unchanged, at eight cores (cts-26, cts-27) or five (cts-28, cts-29).

=======  ====================================================================
Run      Flow
=======  ====================================================================
cts-26   Commit 3e543f6, built again from an empty build folder
cts-27   Commit ede508f: tree buffers moved to their registers (60 um reach),
         repair on a trial route at the end of the stage
cts-28   As cts-27 with a reach of 200 um; stopped after the tree's balance
cts-29   As cts-27, with the macro trees balanced to 0.3 ns before their
         registers' mean in place of about 0.1 ns; not kept
=======  ====================================================================

The figures of the trial route are read in the stage's own session, from
the same global route as its balance uses, at the slow corner. The
placement figures are the flow's timing reports of ``4_cts.odb`` (func
mode, setup at slow, hold at the worse corner).

2 cts-26: the first tree
========================

The tree stage took 550 s and gave the same figures as route-14's:
setup +0.687 ns and hold -0.908 ns at slow in func on the placement
estimate. Read on a trial route in a session of its own, the database
gave:

- Setup -0.39 ns (TNS -3.45 ns). The worst path runs through an
  ``sg13g2_inv_1`` that drives 0.34 pF at 2.16 ns of slew, which the
  placement estimate does not see and which the tree stage's design repair
  therefore left.
- Hold -0.90 ns, with 1,560 endpoints under the 0.15 ns margin. The worst
  are SRAM data and BIST data inputs, whose library hold time is 0.81 to
  0.83 ns at slow; the endpoints were not counted by kind.
- Clock skew 0.924 ns and latest register 4.203 ns on the project's clock
  report (``4_cts_clock_grt.rpt``). The latest leaf,
  ``clkbuf_leaf_16_clock_tap_0_channel_regs``, stood at y = 667 um, south
  of group 0's macro stack, while its eight registers (six of the write
  merge's data registers and a spare cluster's two flops) stand in the
  central channel at y = 992 to 1,004 um. A walk of the tree found many
  such buffers: the tree builder puts a buffer whose branch point falls on
  a macro at the macro's nearest free edge, which can be the far side from
  its loads. The worst, ``clknet_5_6_0_clock_tap_1_column_1``, drove five
  registers 797 um away, and one register clock pin of the column taps
  saw 1.32 ns of slew.

The one BIST data flop ``u_mbist_sequencer.data`` drives every SRAM's
BIST data inputs through a buffer tree. It is clocked at 3.19 ns, from
a buffer of its tap 0.5 ns before the register mean, while the macros of
group 1's south tap are clocked at 3.71 ns behind a delay cell of the
macro balance, so each BIST data pin needs about 0.45 ns of delay. A hold
repair on the trial route alone (``repair_timing -hold``, margin
0.15 ns, 308 s) took the worst hold from -0.898 ns to -0.18 ns, but stayed
at -0.439 ns on ``A_BIST_DIN[2]`` of group 2's connection memory for
about 700 of its iterations before it moved on, and ended at a scan
input (``count_clear``'s ``SCD``) at -0.212 ns. The repair of route-14
ran setup first, with the design repair before it, and on the global
route of a database whose trees were as above; it stayed on the same pin
for 1,750 iterations. DRT-9419 after a repair on a far-missed clock is a
known failure of the installed OpenROAD, which ``SKIP_INCREMENTAL_REPAIR``
avoids; its cause in route-14 was not traced further.

3 cts-27: buffers at their registers, repair on a trial route
==============================================================

Commit ede508f makes two changes at the tree stage:

- A buffer of the tree that clocks registers only, and stands further
  than ``CLOCK_BUFFER_REACH`` (60 um) from the centre of its registers,
  goes to that centre with its dummy loads, before the tap, group, macro
  and leaf balance. 1,222 buffers moved.
- The repair that the flow scripts made after global routing (design
  rules, setup, then hold) is made at the end of the tree stage on the
  parasitics of a trial route, routed again after the design repair; the
  route is not kept, and global routing only routes
  (``SKIP_INCREMENTAL_REPAIR = 1``).

================================  ==============  ==============
Figure (trial route, slow)        cts-26          cts-27
================================  ==============  ==============
Clock skew, all groups            0.924 ns        0.525 ns
Latest register                   4.203 ns        3.863 ns
Setup after the stage's repair    --              -0.976 ns
Hold after the stage's repair     --              +0.150 ns
================================  ==============  ==============

The skew and latest register of cts-26 are taken after its balance on the
trial route and before any repair on it, those of cts-27 after the repair.
The hold figure of cts-27 is the worst slack with the margin of 0.15 ns
met. The setup miss of cts-27 is one endpoint (TNS -0.98 ns). The stage
took 1,420 s, of which the two trial routes and the repair on them take
about 14 minutes. On the placement estimate the flow's reports give setup
-0.246 ns (a frame store's ``B_ADDR[7]`` behind three hold delay cells,
2.1 ns of hold delay on a setup path) and hold -0.142 ns at slow and
-0.285 ns at fast. cts-27 is the tree of route-15.

The latest register stays above the 3.5 ns insertion limit on the trial
route. Release 1.1's tree read 3.33 ns on its trial route (cts-19); the
tap means of release 2.0's tree before any balance already reach 3.86 ns
(group 1's south tap, 1,946 sinks after three feed buffers), and the
balance raises the other taps and groups to the latest. The cause of the
later taps was not traced in these runs.

4 cts-28 and cts-29: not kept
=============================

cts-28 moved only the buffers more than 200 um from their registers (689
of them). Its balance on the trial route read 1.613 ns of skew and a
latest register of 4.914 ns, and it was stopped there.

cts-29 keeps the 60 um reach and stops the macro balance 0.3 ns before the
registers' mean, which would give the SRAM inputs 0.3 ns more hold room
and their input paths 0.3 ns less setup room. Its balance on the trial
route read 0.856 ns of skew and a latest register of 4.179 ns, and after
the trial route's repair setup +0.022 ns and hold -0.236 ns, against
-0.976 and +0.150 ns in cts-27. The tree is worse and the hold is not
met, so it is not kept.

5 Global routing of route-15
============================

route-15's global route of cts-27's database routed with no overflow
(5,040,604 um of wire, 280 s with antenna repair: 176 antenna nets, none
after five rounds). Its timing, read from the stored global route in a
session of its own, is far worse than the trial route's: setup -2.492 ns
(TNS -292.6 ns) and hold -0.704 ns at slow in func. One flop's output net
whose pins span 145 by 83 um, ``u_mbist_agent.store_a_q[4]`` of group 4,
has 0.492 pF of wire on the global route against 0.045 pF on the
placement estimate. Why the global route of this stage and the trial route
of the tree stage differ by so much was not traced; the two differ in the
tracks (the cells' grid from ``flow/route.tcl``), the pad diodes and pin
access. The routed repair starts from the extracted layout, where the
route read setup -3.080 ns, hold -0.357 ns and TNS -88.23 ns before
repair (``release-2.0.rst``).

6 Tracks
========

After route-16, the trial route of the tree stage was repeated on
cts-27's database (``4_cts.odb``) in three sessions of its own at four
cores, with the same layer settings and only the tracks changed. The
tree stage's trial route keeps the platform's tracks, while
``flow/route.tcl`` of route-15 and route-16 laid the cells' grid on every
layer (0.48 um across, 0.42 um upright), which gives the upright layers
Metal2 and Metal4 one eighth fewer tracks than the platform's 0.42 um.

==============================  ===========  ================  ===========
Tracks                          Setup (ns)   Skew, all groups  Latest reg.
==============================  ===========  ================  ===========
Platform's on every layer       +0.03        0.487 ns          3.827 ns
Cells' grid on Metal1, Metal2   -0.94        1.780 ns          5.173 ns
Cells' grid on every layer      -2.66        1.614 ns          5.026 ns
==============================  ===========  ================  ===========

Setup is taken before any repair, at slow, in the flow's constraints. The
cells' grid is therefore the difference between the trial route and the
flow's global route found in Section 5: the column channels between the
macro stacks need their upright tracks. After route-16 the flow keeps the
platform's tracks for routing (``flow/route.tcl``), in run route-17.
