.. ------------------------------------------------------------------
.. cts-06.rst      Clock layers, balance and global-route supply
.. ------------------------------------------------------------------

=============================================
cts-06 to cts-09: clock layers and balance
=============================================

1 Runs
======

All four runs start from place-06, the present RTL (commit c82a08f) with
the placement repair bounded to 1.2 ns of slew, whose func setup slack was
+0.93 ns with ideal clocks. Each run built the tree and then global routing
at ``NUM_CORES=8``. The arrivals below are the flow's own clock report
(``reports/.../4_cts_clock.rpt`` and ``5_1_grt_clock.rpt``), which includes
the SDC's 5% late derate and the board driver on the clock pad, so it reads
about 5% above the project's clock skew check.

=======  ===========================================================================
Run      Change
=======  ===========================================================================
cts-06   Clock nets estimated and routed on Metal4 and Metal5, a spine of three
         ``sg13g2_buf_16`` stages, group balance with buffers, leaf balance
cts-07   Clock layers Metal3 to Metal5
cts-08   Trees without the wide root rule, Metal3 held back 0.4 in place of 0.5
cts-09   Clock routed and estimated as the signal nets, spine of five stages
=======  ===========================================================================

2 Results
=========

The flow's figures were as follows. The global-route arrivals of cts-08
come from the global route's own parasitics after its repair.

=================================  ========  ========  ========  ========
Figure                             cts-06    cts-07    cts-08    cts-09
=================================  ========  ========  ========  ========
Latest register arrival, tree      3.16      3.53      3.53      4.24
Skew over all registers, tree      0.44      0.44      0.44      0.81
Global-route overflow              35        11 (1)    0         --
Latest register arrival, grt       --        --        4.98      --
Skew over all registers, grt       --        --        1.84      --
Func setup after grt repair        --        --        -0.78     --
Func hold, fast, after grt repair  --        --        -0.67     --
=================================  ========  ========  ========  ========

(1) cts-07 was stopped while the router dropped the trees' wide root rule net
by net to fit the central channel.

3 Diagnosis
===========

Held to the upper layers, the clock crossed the central channel on Metal3
and Metal5 only, beside the spine and the buses between the groups, and
overflowed there. With more Metal3 supply it routed, but the middle group's
trees then had Metal4 alone to cross the two column channels to its bands,
and were detoured around the macros. Its receive band (lanes 8 to 15)
arrived last:

.. code-block:: text

   group 0: 3020 registers, mean 3.488, min 3.201, max 3.989 ns
   group 1: 3018 registers, mean 3.958, min 3.217, max 4.976 ns
   group 2: 3021 registers, mean 3.317, min 3.133, max 3.672 ns
   all groups: skew 1.843 ns, latest 4.976 ns

A try with a lower adjustment over the central channel alone
(``set_global_routing_region_adjustment``) was stopped at once: the router's
resource table then gave Metal3 a derated supply of 19.8 million tracks
against 1.35 million (a reduction of -1368%).

Routed on all signal layers (cts-09), the tree is estimated with the
platform's clock wire of 2.5 ohm/um, and the bands again lag the channel.
The leaf balance put 2,066 buffers ahead of early leaves in four rounds and
left 87 still early, so the spread fell at the cost of about 0.15 ns of
insertion.

Two further trees were built from the same placement in folders of their
own, without the leaf balance, and not routed. One used
``-balance_levels``, the other a buffer distance of 150 um and a cluster
diameter of 60 um in place of 300 and 100:

=================================  ==============  ==============  ==============
Figure                             cts-09          -balance_levels  150 um, 60 um
=================================  ==============  ==============  ==============
Latest register arrival (ns)       4.24            4.24            4.55
Skew over all registers (ns)       0.81            0.79            0.76
=================================  ==============  ==============  ==============

The latest registers are the same in every tree, receive-band lanes at the
far corner of a group from its gate. The trace of one of them shows where
the time goes, at the slow corner without derate:

.. code-block:: text

   0.128  0.128  u_pad_core_clk/p2c (sg13g2_IOPadIn)
   0.301  0.429  u_clock_mux.u_cell/X (sg13g2_mux2_2)
   0.615  1.047  five spine stages (sg13g2_buf_16)
   0.690  1.736  seven balance buffers of the west group (sg13g2_buf_2)
   0.420  2.156  group_gate[0].u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
   1.064  3.220  six levels of the tree builder's buffers
   0.487  3.708  clkbuf_leaf_305_clock_group_0_regs/X, behind a 235 fF net

The last level's net spans about 1.6 mm of wire to reach the band around
the macros, and that single wire sets both the insertion and the skew.

4 Open
======

None of these trees meets both clock limits of the specification (0.6 ns of
skew, 3.5 ns of insertion). The structure that the diagnosis asks for is a
tap for each band fed from the spine through the end regions and column
channels, so that no band is reached around a macro. It was not built in
this pass. cts-09 goes on to routing; its figures on the extracted layout
are in the route-02 record.
