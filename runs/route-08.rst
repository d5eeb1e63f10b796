.. ------------------------------------------------------------------
.. route-08.rst      Register clock gates and tree sizing, first layout
.. ------------------------------------------------------------------

==================================================
Route-08: register clock gates and tree sizing
==================================================

1 Runs
======

Release 1.0 was built again from a clean checkout of commit 81d0160
(route-07) to give the power baseline. Its ``make gds`` took 1 hour 47
minutes at eight cores, and its sign-off run signoff-09 repeated the
figures of signoff-07 to the last digit (140.38 mW, setup +0.531 ns, hold
+0.021 ns). signoff-09 was started before the GDS stage had finished
writing its fill, so its DRC read an unfilled GDS and failed on the density
rules. DRC and LVS were run again once the GDS was complete
(``signoff run signoff/phenakite.toml --only drc,lvs``), and both passed.
Its power is recorded in the power record of release 1.0.

The changes of release 1.1 were then laid out from a clean checkout of
commit caba5b7 with ``make signoff`` at eight cores (route-08). The register
clock gates, the tie sharing and the smaller tree buffers were all in it.
The run was stopped after global routing, because the clock missed its
skew and insertion limits and the timing was not converging. A trial of the
tree from an earlier state of the same scripts (cts-21) had shown the same,
and so did cts-20 with the final scripts (``runs/cts-15.rst``).

The stage times of route-08 are listed below.

==================  =======
Stage               Seconds
==================  =======
Synthesis           58
Floorplan           43
Placement           249
Placement repair    84
Clock tree          938
Global route        985
==================  =======

2 Results
=========

The power figures are trial estimates (``make trial-power``). The power
check's own workload simulation gives the activity of every pin of the
stage's netlist, and the flow's wire estimates give the loads. The same
estimate on the clock tree of route-07 gave 123.91 mW on the core grid,
against 123.97 mW from signoff-09 on the routed layout. The clock figures
are the project's clock check on the stage database with placement
parasitics, which read 3.41 ns and 0.35 ns on route-07 at the same stage
(3.35 ns and 0.45 ns routed).

=====================================  ==============  ==============
Figure                                 route-07        route-08
=====================================  ==============  ==============
Flops behind register clock gates      0               6,599 of 9,085
Register clock gates                   0               903
Clock tree cells                       1,728           3,140
Clock tree area                        74,937 um2      73,380 um2
Tie cells                              10,559          2,265
Utilization at floorplan               52.10%          52.92%
Clock network power (trial)            49.88 mW        25.64 mW
Sequential power (trial)               50.26 mW        19.90 mW
Combinational power (trial)            3.42 mW         4.30 mW
Macro power (trial)                    20.36 mW        20.36 mW
Core power (trial)                     123.91 mW       70.20 mW
Insertion, core clock, slow            3.41 ns         3.59 ns
Skew, core clock, slow                 0.35 ns         1.02 ns
Setup, func, slow, at global route     +0.387 ns       -0.183 ns
Hold, func, slow, at global route      +0.195 ns       -0.275 ns
=====================================  ==============  ==============

The core power falls by 43%, against the aim of 30%. The clock tree keeps
its area, since 1,482 ``sg13g2_buf_4`` leaves and 906 gates replace most of
the 1,648 ``sg13g2_buf_16``. Of the 25.64 mW left in the clock network,
15.39 mW is in the 482 ``sg13g2_buf_16`` of the spine, feeds and upper
levels, 6.44 mW in the leaves and 2.85 mW in the gates.

The floorplan's utilization rises by 0.8 points with the gates, from a
netlist that still has one tie cell per load. The ties are shared only
after global placement, which takes 60,000 um2 off the placed cell area.

3 Clock
=======

The latest register clock pins at the slow corner are lane 18's header
error counter, at 3.89 ns from the clock edge. Its path runs from the pad
through the spine and group gate 1 to the feeds of the east tap, and then
through a register clock gate that the tree placed on the tap net itself,
one level higher than its leaf:

.. code-block:: text

   2.961 ^ wire27385/X (sg13g2_buf_16)
   3.317 ^ u_core.lane[18]...decided_gate[4].u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
   3.462 ^ clkbuf_1_1__f_clock_tap_1_east/X (sg13g2_buf_16)
   3.464 ^ u_core.lane[18]...header_error_count[3]$_SDFFE_PP0P_/CLK

The gate takes 0.36 ns into its one leaf buffer, where a tree buffer takes
0.13 to 0.17 ns. A gate in place of a trunk buffer therefore makes its
flops about 0.2 ns later than their neighbours, and the leaf balance then
delays the ungated leaves to match. The arrivals fall into two clusters,
about 3,600 flops at 3.2 to 3.4 ns and about 4,800 at 3.6 to 3.8 ns, with
217 flops of group 0 beside the frame stores (slot reader data, self-test
data, write merge) at 2.8 to 2.9 ns. Insertion is 0.09 ns over the limit,
and skew 0.42 ns over it. The hold misses at global routing follow from the
skew, on paths from early to late clocked flops.

The same scripts with the release-1.0 RTL and the smaller buffers meet both
limits in a trial of the tree (cts-19: insertion 3.45 ns, skew 0.48 ns), so
the miss comes from the gates' own delay. A gate must stand for more than one
buffer stage, or the stages above the gated branches must be shortened by
about 0.2 ns, before the layout goes on to routing.

The units of the trial are in ``runs/power-02.rst``, which
``scripts/power_breakdown.py`` writes from the trial's instance table with
``runs/power-02.intro`` as its opening.

4 Trials after route-08
=======================

Three trials of the tree stage ran on the placement of route-08 after it
was stopped. The scripts of cts-20, in which the gated flops stand on the
group nets while the tree is built, and two variants that hang each gate
one level higher, so that it stands for two buffer stages (one of them also
with four spine stages and feeds 600 um apart), all stopped with a
segmentation fault in ``repair_design`` after the gate steps of
``flow/clock_repair.tcl``. All three stood the gated flops on the group
nets as cts-20 does, so the fault is not put down to the higher gates.
They gave no figures. The flow therefore keeps the scripts of route-08
(commit caba5b7), which ran through global routing.

With those scripts, a fourth trial (cts-23) hung 885 of the 903 gates one
level higher, with four spine stages and feeds 600 um apart. It ran
through, and was worse: insertion 4.35 ns and skew 1.20 ns at slow by the
clock check on the tree's database. Its latest flop is again lane 18's
header error counter, and the path shows why the whole chip follows one
late tap. The tap balance matches every tap to the latest one, tap 1 south
at 4.22 ns by the flow's own reading, so the east tap of group 1 gets a
chain of seven delay buffers ahead of its tree:

.. code-block:: text

   2.202 ^ clock_feed_1_east_1/X (sg13g2_buf_16)
   2.342 ^ clock_delay_18/X (sg13g2_buf_2)
   ...
   2.942 ^ clock_delay_grt_2338/X (sg13g2_buf_2)

The next trial should therefore shorten the latest tap's tree, where the
gates add their stage, rather than delay the others to it.

A fifth trial (cts-24) kept the scripts of route-08 and changed one
thing: where a gate reuses a leaf of the tree builder that is wider than
``sg13g2_buf_4``, the leaf is resized to it, since route-08's latest flops
sat behind a gate driving a ``sg13g2_buf_16`` (10 leaves were resized). It
read insertion 3.66 ns and skew 1.10 ns at slow by the clock check on the
tree's database, with the same latest flop, lane 18's header error counter.

The arrivals of route-08's global-route database were then read by tap, at
the slow corner, once with the placement's wire estimate (as the clock
check reads an unrouted database) and once with the global route's
parasitics (as the flow's last balance reads it). The two readings
disagree by up to 0.5 ns on single taps. With the placement's estimate,
group 0's channel tap arrives 0.4 ns before the rest of its group and group
2 about 0.4 ns after group 0. With the global route's, the tap means of
groups 0 and 2 lie between 3.15 and 3.51 ns, but flops of the taps in the
corridors between the macro columns reach 4.5 ns behind nets of 0.3 to
0.5 ns of wire delay, detoured by the router. In cts-24 the tap balance on the placement's estimate put 0.5 ns
of buffers ahead of group 0's channel tap, and the balance on the global
route took them out again. Release 1.0's tree, with no gates, spreads by
at most 0.12 ns within a tap with the placement's estimate, and has one
such corridor outlier (3.95 ns) with the global route's. The gates, their leaf nets and the fanout
splits add clock nets to the channels where the spine and feeds run, and
no setting of the balance steps reconciles the two readings. Three
attempts (route-08, cts-23, cts-24) missed the clock limits, so the
register clock gates were taken out of the RTL for release 1.1 (commit
840bab4), which keeps the smaller tree buffers and the shared ties.

5 Not run
=========

Detailed routing, the routed repair, the GDS and the sign-off of route-08
were not run, nor were the project's checks on it beyond the clock check.
The power figures are trial estimates, not the power check's.
