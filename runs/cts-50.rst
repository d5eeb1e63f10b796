.. ------------------------------------------------------------------
.. cts-50.rst      Clock tree and hold repair together at 150 MHz
.. ------------------------------------------------------------------

=====================================================================
cts-50: clock tree and hold repair of the next base together, 150 MHz
=====================================================================

1 Run
=====

cts-50 takes the clock tree of cts-32 and the hold repair of cts-42
together through global routing, as the flow files of commit 1af38e7
hold them (the tree stage's inputs are those of that commit; only a
comment of ``flow/hold_repair.tcl`` differs). It starts from place-10's
placement of the current RTL at the 150 MHz grade, whose stages were all
reported unchanged, and ran on eight threads:

.. code-block:: text

   make grt SPEED_GRADE=150 FLOW_VARIANT=g150 FLOW_BUILD=build/int150 NUM_CORES=8
   make clock-insertion SPEED_GRADE=150 FLOW_VARIANT=g150 FLOW_BUILD=build/int150
   make check-hold-share CHECK_DATABASE=build/int150/results/ihp-sg13g2/phenakite/g150/5_1_grt.odb
   make path-classes PATH_CLASS_STAGE=5_1_grt SPEED_GRADE=150 FLOW_VARIANT=g150 FLOW_BUILD=build/int150

The tree stage took 1,151 s and global routing 242 s, with no overflow.
It was not routed in detail, so the routed repair and its insertion trim
did not run and are in none of the figures.

2 Result
========

The tree stage's log reads:

.. code-block:: text

   [INFO FLW-0953] balance cells: 113 (sg13g2_buf_2 79, sg13g2_dlygate4sd1_1 25, sg13g2_dlygate4sd2_1 9); at most 3 above a clock pin, at 309 pins
   [INFO FLW-1161] Delay cells out again: 333 of 511 candidates, 17 of them leaving an endpoint short of hold, 0 setup below the margin at their driver.
   [INFO FLW-1141] Trial route after repair: setup -0.122 ns, hold 0.150 ns, tns -0.60 ns.

The clock measurement on the global-route database reads:

.. code-block:: text

   PASS 5_1_grt core_clk slow: insertion 3.352 ns, skew 0.434 ns over 9403 registers, 0.578 ns with 18 macros
   PASS 5_1_grt core_clk fast: insertion 1.615 ns, skew 0.364 ns over 9403 registers, 0.402 ns with 18 macros
   PASS 5_1_grt test_clk slow: insertion 3.415 ns, skew 0.434 ns over 9403 registers, 0.578 ns with 18 macros
   PASS 5_1_grt test_clk fast: insertion 1.642 ns, skew 0.364 ns over 9403 registers, 0.402 ns with 18 macros
   PASS hold_share: 2.35% of 991894 um2 cell area in 1431 hold buffers (23302 um2), limit under 8%

The figures of the unchanged flow (cts-30), of each fix alone (cts-32 and
cts-42) and of both together are compared below, func at global route.
Insertion and skew are core_clk's at slow, skew over the registers. The
hold buffers are counted by ``scripts/hold_share.py``, which counts the
tree's macro balance cells as well.

==========================================  ===========  ===========  ===========  ===========
Figure                                      cts-30       cts-32       cts-42       cts-50
==========================================  ===========  ===========  ===========  ===========
Setup WNS / TNS, slow (ns)                  -0.519       -0.395       -0.361       -0.414
                                            / -1.475     / -1.611     / -2.39      / -0.967
Hold, fast / slow (ns)                      -0.126       -0.029       -0.129       +0.003
                                            / +0.082     / +0.087     / -0.103     / +0.073
Insertion, slow / fast (ns)                 3.777        3.381        --           3.352
                                            / 1.771      / 1.562                   / 1.615
Skew, registers, slow / fast (ns)           0.768        0.486        --           0.434
                                            / 0.441      / 0.324                   / 0.364
Skew with macros, slow (ns)                 0.768        0.630        --           0.578
Balance cells, most above a clock pin       491, 8       113, 3       --           113, 3
Hold buffers, share                         1,631,       --           1,379,       1,431,
                                            2.68%                     2.27%        2.35%
Worst setup path with delay cells           -0.065 ns,   --           -0.14 ns,    -0.414 ns,
                                            3 cells,                  1 cell,      1 cell,
                                            2.08 ns                   0.96 ns      0.826 ns
==========================================  ===========  ===========  ===========  ===========

Every clock target of the grade is met at global route at both corners:
insertion under 3.5 ns and skew under 0.6 ns, with the macros too. Hold
is met at both corners, and the delay cells fell by 200 against cts-30.

3 Open
======

Setup misses by 0.414 ns at global route, in eight endpoints of three
classes (``make path-classes`` on this database):

=======================  =================  =====  =======  ========  ========
Start unit               End unit           Count  Failing  WNS (ns)  TNS (ns)
=======================  =================  =====  =======  ========  ========
slot reader              slot reader        4      1        -0.414    -0.414
memory BIST sequencer    memory BIST agent  1      1        -0.113    -0.113
connection memory macro  slot reader        196    6        -0.113    -0.441
=======================  =================  =====  =======  ========  ========

Each is a class that the plan's RTL changes (Specification Section 18)
take away: the column copy of ``show`` and ``read_bank``, the third stage
of the BIST compare, and the capture register beside each connection
memory.

The worst path, ``index[9]`` to ``bit_valid_read`` in group 5's slot
reader, still carries one delay cell, ``hold29480`` (0.826 ns), on the
stem beside the register's output, which also feeds the frame store's
port B address. The hold repair kept its 0.3 ns setup margin on the trial
route where it inserted the cell, but the path lost that margin and more
by global routing, and the removal pass keeps the cell because the
address branch needs it at one corner. The fix of specification Section
17.10, first paragraph, is therefore met only in part: the worst path
with delay cells carries one cell of 0.826 ns against three of 2.08 ns,
but a stem cell remains on a setup-critical path. Moving such a cell onto
the hold-critical branch (the macro's address pins) was not tried in the
flow, since inserting cells back into the trial-routed database read
-13.3 ns of setup in the trials of cts-40.

Clock slew at the register pins, extraction and the routed repair were
not checked.
