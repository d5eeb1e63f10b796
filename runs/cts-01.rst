.. ------------------------------------------------------------------
.. cts-01.rst      First clock trees from the tree builder
.. ------------------------------------------------------------------

====================================
cts-01 and cts-02: first clock trees
====================================

1 Runs
======

Both runs built the tree with ``clock_tree_synthesis`` from the place-03
database, with leaf clusters of at most 8 sinks (the kit's fanout limit) and
buffers ``sg13g2_buf_4``, ``buf_8`` and ``buf_16``. Timing repair ran after the
tree in ``POST_CTS_TCL``, once the flow SDC had been read again with
propagated clocks. cts-01 used a buffer distance of 150 um and clusters of
60 um, cts-02 200 um and 100 um.

2 The tree builder moves the clock mux
======================================

The clock mux and the three group gates were placed at the core's west edge
before the tree, yet the tree builder moved every clock-gating cell to the
middle of its loads. The mux went to x = 2,009 um, 1.7 mm from the clock pads,
and the group gates to the middles of their groups. The pad net then needed
a repeater, and the west group's clock ran 1 mm east to the mux and back:

.. code-block:: text

   1  0.18  0.50  0.27  0.56 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
   1  0.15  0.08  0.48  1.05 ^ wire25707/X (sg13g2_buf_16)
   1  0.02  0.14  0.42  1.46 ^ u_core.u_test_control.u_clock_mux.u_cell/X (sg13g2_mux2_2)
   ...
   2  0.06  0.41  0.63  2.67 ^ u_core.u_test_control.group_gate[0].u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
   ...
   8  0.04  0.04  0.15  4.13 ^ clkbuf_leaf_316_u_core.clk_group[0]_regs/X (sg13g2_buf_16)

3 Macros clocked early
======================

The tree builder gives each group gate a register tree and a macro tree,
and its latency balancing inserted no delay buffers. In cts-01 the macro
clock pins arrived 1.8 ns before the registers. Setup repair then stalled
for over 80 iterations at -0.884 ns on
``u_core.group[5].u_conn_memory.u_sram/A_BIST_DIN[47]``, whose capture clock
was early by that gap, and the run was stopped.

In cts-02 the repair script puts ``sg13g2_dlygate4sd3_1`` cells ahead of each
macro tree until the macros arrive with the registers' mean:

.. code-block:: text

   [INFO FLW-0991] Group 0: registers 4.400 ns, macros 3.591 ns, 0 delay cells.
   [INFO FLW-0991] Group 0: registers 4.301 ns, macros 4.229 ns, 1 delay cells.

Setup repair then closed in 52 s with 2 buffers, 3 resized gates and 243
hold buffers.

4 Figures
=========

The slacks below are at placement parasitics with propagated clocks, after
repair. The clock figures come from the project's clock skew check
(register clock pins, slow corner, no derate).

=================================  ==========  ==========
Figure                             cts-01      cts-02
=================================  ==========  ==========
Setup, func, slow (ns)             -0.884      0.07
Hold, func, fast (ns)              --          0.07
Hold buffers                       --          243
Group means, core_clk (ns)         --          3.59, 3.40, 3.52
Spread within a group (ns)         --          0.45 to 0.50
Insertion, core_clk (ns)           --          3.90
Insertion, test_clk (ns)           --          4.13
Skew over all registers (ns)       --          0.68
=================================  ==========  ==========

The specification's limits are 3.5 ns of insertion and 0.6 ns of skew, so
cts-02 misses both.

5 Fix
=====

The mux is placed between the two clock pads at the core edge and fixed
(``FIRM``) before the tree, which removes the 1.7 mm pad wire and its
repeater. The group gates stay free and move to the middles of their groups,
so that the spine runs from the mux along the core to them. After the tree,
delay cells go ahead of the earlier group gates until every group's
registers arrive with the latest group's mean, and then ahead of each macro
tree. The buffer distance is raised to 300 um to drop repeaters from the
upper levels.

6 Not checked
=============

Both runs used the RTL of place-02; the RTL changed before the next run.
Neither database was routed.
