.. ------------------------------------------------------------------
.. cts-05.rst      Spine in the flow, balance at both corners
.. ------------------------------------------------------------------

========================================
cts-05: the spine in the flow
========================================

1 Run
=====

``make grt`` rebuilt the chip from a copy of the RTL of 07:41 (the
pipelined broadcasts), with the spine of cts-04 as ``clock.tcl``. The gates
moved to x = 922, 2,028 and 3,124 um on the central channel. The placed func
slack after setup repair was 0.25 ns, so the RTL needs no further stage.

.. code-block:: text

   [INFO FLW-0992] Register mean arrival per group: 3.293 3.302 3.956 ns.
   [INFO FLW-0992] Register mean arrival per group: 3.907 3.918 3.956 ns.
   [INFO RSZ-0032] Inserted 1286 hold buffers.
   worst slack max 0.17
   worst slack min 0.08

2 Figures
=========

The project's clock skew check read the tree's database (placement
parasitics, no derate and no board driver) as follows.

=================================  ==============  ==============
Figure                             Slow            Fast
=================================  ==============  ==============
Group means, core_clk (ns)         3.33, 3.36,     1.55, 1.73,
                                   3.40            1.79
Spread within a group (ns)         0.51 to 0.59    0.46 to 0.52
Insertion, core_clk (ns)           3.83            --
Insertion, test_clk (ns)           3.87            --
Skew over all registers (ns)       0.72            0.78
=================================  ==============  ==============

3 Diagnosis
===========

The group balance holds at the slow corner only. It was made with
``sg13g2_dlygate4sd3_1`` cells ahead of the west and middle gates, and a delay
cell loses more of its delay than a buffer stage or a wire at the fast
corner, so there the west group arrives 0.24 ns before the east one. The
spread within each group (0.5 to 0.6 ns, bands against channel, see cts-03)
adds to that.

4 Fix
=====

Not made in this run, since routing went ahead from it. The groups are to
be balanced with ``sg13g2_buf_16`` stages on the spine, which track the east
spine's own stages at both corners, in place of delay cells. The bands need
taps of their own below each gate.
