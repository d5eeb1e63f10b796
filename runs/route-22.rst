.. ------------------------------------------------------------------
.. route-22.rst      Release 3.0 base layout at the 150 MHz grade
.. ------------------------------------------------------------------

================================================
route-22: release 3.0 base layout, 150 MHz grade
================================================

1 Run
=====

route-22 is the release 3.0 base: the RTL with the 150 MHz grade's
registers (specification, Section 18), the kept lane distances of the
output timer and the status queue's bypass, laid out at the 150 MHz
grade's constraints on eight threads:

.. code-block:: text

   make gds SPEED_GRADE=150 NUM_CORES=8

Its first attempt, on the RTL of commit 2197831, was stopped in the
placement repair, which read -7.24 ns at the kept residues
(``kept_residue[19]``): the residue of the frame counter's next value
went through a modulo-24 divider into all 24 lanes' registers. Commit
73eec78 reads the residue from a counter that runs beside
``cycles_to_start``, one cycle after each header flag, and puts the
averager's mean and residue in register stages of their own. The second
attempt is route-22.

==================================  =======
Stage                               Seconds
==================================  =======
Synthesis                           61
Floorplan and its checks            42
Placement                           382
Placement checks                    176
Placement repair                    104
Clock tree and trial-route repair   1,888
Global route                        400
Detailed route and antenna repair   1,462
Routed repair, three rounds         4,541
Fill, final database, reports       99
GDS with seal ring and fill         726
==================================  =======

2 Placement
===========

The floorplan count is 52.96% and the count at global placement, which
the floorplan check judges, 52.44%, within the check's 50% to 52.5% but
over the 52% at which the core was sized. A placement trial of commit
71c9a3a, the grade's registers without the kept lane distances, counted
52.06% in its floorplan log. The kept distances add 24 registers of 7
bits and an averager of about 40 registers, with their logic. The chains
hold 9,659 flops (five of 1,610, one of 1,609). The placement repair ended
at +0.052 ns with ideal clocks.

3 Clock tree
============

On the balance's trial route, group 1's south tap ``clock_tap_1_south_0``
came out 0.96 ns after its twin:

.. code-block:: text

   [INFO FLW-0952] clock_tap_1_south_0: 1002 sinks, 1001 registers, 1 macros; registers mean 4.361, min 4.175, max 4.382 ns
   [INFO FLW-0952] clock_tap_1_south_1: 1001 sinks, 1001 registers, 0 macros; registers mean 3.536, min 3.517, max 3.562 ns
   [INFO FLW-1142] Balance cells: 10 at taps, 1 at groups, 10 at macros, 177 at leaves; refused 11 at 3 cells above a pin, 1088 at the 3.30 ns cap.

Every leaf of the group was then to be raised toward 4.36 ns, and 1,088
cells were refused at the insertion cap. On the trial route after the
repair the tap was back at 3.40 ns, but the leaves of group 1's column
taps, which the balance had left alone, stayed up to 0.72 ns early:

.. code-block:: text

   [INFO FLW-1141] Trial route after repair: setup -0.215 ns, hold 0.150 ns, tns -3.93 ns.
   [INFO FLW-0951] all groups: skew 0.719 ns, latest 3.642 ns; insertion 3.344 ns from the pad input at 0.297 ns

Why the south tap read late on the balance's trial route and on time
after the repair was not traced. The global route, with no overflow,
measured:

.. code-block:: text

   FAIL 5_1_grt core_clk slow: insertion 3.402 ns, skew 0.720 ns over 9683 registers, 0.798 ns with 18 macros
   PASS 5_1_grt core_clk fast: insertion 1.670 ns, skew 0.405 ns over 9683 registers, 0.527 ns with 18 macros

and setup -0.449 ns at slow in 13 classes, led by the BIST sequencer's
data into group 4's frame store (a 0.887 ns delay cell on the path and
-0.495 ns of clock skew), the reset into the kept residues (-0.406 ns)
and the averager (-0.343 ns).

The routed repair now balances the early leaves on the extracted layout
(commit aeea330): each leaf buffer whose registers arrive more than
0.45 ns (``ECO_LEAF_WINDOW``) before the latest register gets one balance
cell, within the tree stage's cap and cell count. On the global-route
database a trial of the step added 34 cells; on the extraction it added
94:

.. code-block:: text

   [INFO FLW-1063] Leaf balance: 94 cells ahead of leaf buffers more than 0.45 ns before the latest register at 3.626 ns; refused 0 at 3 cells above a pin, 0 at the 3.30 ns cap.

4 Routed repair
===============

The first routed repair stopped after its hold repair:

.. code-block:: text

   [INFO FLW-1160] After hold repair: 1314 delay cells of hold repair, 21453 um2; ...
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The pass that takes delay cells out again (commit 1af38e7) had never run
on a routed layout. It removes cells while the repair's incremental
global route is open, and the first removal stopped the router's update.
The routed repair now keeps its delay cells (commit 82c8043: the pass
runs unless the caller sets ``::hold_removal`` to 0, which only the
routed repair does). The edit changes the tree stage's stage key but not
its code path, so the tree stage's stamp was set to the new key by hand
and the stages up to detailed routing were kept. The tree stage was then run again
from the same placement in a copy of the checkout at eight threads with
the new file. Its ``4_cts.odb`` was byte for byte the one that route-22
kept (SHA-1 ``e97be5fe42437d1fe70dbacc1e3ba150487815a1``), in 1,698 s.

The second routed repair ran to the end:

.. code-block:: text

   [INFO FLW-1051] Before repair: setup -1.308 ns, hold -0.051 ns, tns -4.54 ns, slew/cap violations slow 60/5, fast 55/3
   [INFO FLW-1051] After repair and routing: setup -0.138 ns, hold 0.050 ns, tns -0.81 ns, slew/cap violations slow 1/0, fast 0/0
   [INFO FLW-1051] After round 2: setup -0.131 ns, hold 0.037 ns, tns -0.20 ns, slew/cap violations slow 0/0, fast 8/0
   [INFO FLW-1051] After round 3: setup 0.138 ns, hold 0.052 ns, tns 0.00 ns, slew/cap violations slow 0/0, fast 0/0

Each round routed every signal net again with no router violation. The
worst path after the first two rounds ended in the output timer's
averager (``average_count[4]``, -0.131 ns after round 2).

The final database and GDS have the SHA-1 sums
``99f82f9834c9b2a9d4626d551be375017554d642`` (``6_final.odb``) and
``520fe45eae6fa55b9caf7d7d9258d3adde2be056`` (``6_final.gds``).

5 Result
========

route-22 was judged by both sign-off configurations, side by side at five
threads each, at commit ffdb4ab, and by the project's checks
(``make -k checks check-faults SPEED_GRADE=150``):

.. code-block:: text

   signoff run signoff/phenakite.toml -j 5 --record --out build/signoff_full       (signoff-26)
   signoff run signoff/phenakite_150.toml -j 5 --record --out build/signoff_150    (signoff-27)

   SIGNOFF FAIL phenakite (not signed off): 27 passed; failed: clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL phenakite_150 (not signed off): 27 passed; failed: clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record

==========================================  ==================  ==================
Figure                                      signoff-26          signoff-27
==========================================  ==================  ==================
Core clock period (ns)                      7.5                 6.666
Setup, func and bist, slow (ns)             +0.972              +0.138
Setup, capture / shift, slow (ns)           +1.250 / +2.182     +1.250 / +2.182
Hold, every mode, fast (ns)                 +0.052              +0.052
Throughput in / out (Mb/s)                  800 / 800           900 / 900
Power at the workload (mW)                  127.7               143.7
Functional IR drop, VDD / VSS               0.450% / 0.551%     0.506% / 0.620%
Mutants, all / control                      29 of 30, 19 of 20  29 of 30, 19 of 20
Coverage, lines / branches                  99.12% / 98.66%     99.12% / 98.66%
DRC, LVS, electrical, gate-level runs       pass                pass
==========================================  ==================  ==================

Both worst setup paths run from ``tracked_lane[4]`` to ``average_pulse`` in
the output timer. The clocks check fails in capture only, at every corner:

.. code-block:: text

   fail port_skew/capture/slow_1p08V_125C/test_clk: 2.7891 ns (at most 0.6), u_core.u_test_control.shift_phase_q[0]$_SDFF_PN1_/CLK at 0.4044, mean 3.194; 3 of 9686 port registers over

Capture now times ``scan_en``, and the shift sequencer's three registers
take it. test_clk reaches them from the clock mux ahead of the group
gates whose enables they set, so they stand 2.8 ns before the mean of
the registers. They are listed under ``[[timing.offset]]`` in commit
379aa5f, and the clocks check alone was run again with that listing
(signoff-28 and signoff-29):

.. code-block:: text

   signoff run signoff/phenakite.toml --only clocks -j 4 --out build/signoff_clocks_133       (signoff-28)
   signoff run signoff/phenakite_150.toml --only clocks -j 4 --out build/signoff_clocks_150   (signoff-29)

   PASS  clocks       20 of 20 items passed, 258 s
   PASS  clocks       20 of 20 items passed, 266 s

Whole sign-offs with the listing (signoff-30 and signoff-31, without
``--record``, with the configuration of commit d6d1c58) then ended:

.. code-block:: text

   SIGNOFF OPEN phenakite (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN phenakite_150 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The project's checks on the final database:

.. code-block:: text

   PASS four_state_sim: func known for 14000 cycles, bist known for 22000 cycles
   PASS utilization: 52.44% of the core at global placement, limit 50 to 52.5% (floorplan count 52.96%, ...)
   PASS chain_balance: lengths 1609, 1610, 1610, 1610, 1610, 1610, longest 0.06% over the shortest (limit 5%)
   FAIL scan_shift_sim: chain 3 measured 1608 against 1610
   PASS hold_share: 2.32% of 1030387 um2 cell area in 1483 hold buffers (23945 um2), limit under 8%
   PASS clock_skew: core_clk slow insertion 3.29 skew 0.47; test_clk slow insertion 3.34 skew 0.47; core_clk fast insertion 1.52 skew 0.30; test_clk fast insertion 1.54 skew 0.30
   PASS ir_shift: VDD 3.26 mV (0.27%), VSS 1.94 mV (0.16%), limit 2% per rail
   PASS top_layer: 0 wire segments and 0 vias above Metal5 (...) on 0 of 55053 signal and clock nets, 54991 routed
   PASS spare_check: 1790 gates, 298 flops and 634 ties at 112 of 112 sites, 16 revision ties, every connection as planned
   PASS scan_enable: scan_en has setup and hold paths, rise and fall, at slow and fast, to 9659 scan flop and 3 group gate enables in capture

Every failure demonstration failed as expected except the hold-share
one, whose damage script stopped on a spare flop's dont-touch tie net
(ODB-0372). Commit acd0b06 skips such nets, and the demonstration then
failed the check as expected (10.81% in 7,483 hold buffers).

The shift simulation's failure is a fault of the layout. The scan grouping
put four capture registers of column 2 (``group[4].u_conn_memory.read_data[0]``
to ``[2]`` and ``group[5].u_conn_memory.read_data[0]``, at x = 2,504 to
2,525 um, west of the group boundary at 2,534.19 um) in group 1's chain 3,
while the RTL clocks them from group 2's gate, beside their macro. CI's
floorplan and scan check found the same on a fresh placement of commit
ffdb4ab (``FAIL chain 3 group: map group 1, clock gates {'1': 1606, '2': 4}``).
This is the case of design review row X1, whose check had not been
written. Commits 379aa5f and d6f0ebc keep every flop that the RTL clocks
from a group's gate in that group, and commit c751709 lets the floorplan and
scan check accept a chain up to 40 um past its group's boundary for such
registers. CI's placement of d6f0ebc kept 4 such flops in group 2, reached
21.1 um past the boundary and passed the check. route-22 was not laid out
again with them.

6 Not checked
=============

- route-22 has not been laid out again with the scan grouping of commit
  379aa5f, so the shift simulation's failure stands for this layout.
- The tree stage's late south tap on its balance's trial route was not
  traced (Section 3).
- The kit's extra-rule decks and the stricter antenna deck were not run on
  route-22's GDS.
- The power record and power breakdown were not written for route-22.
