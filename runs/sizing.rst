.. ------------------------------------------------------------------
.. sizing.rst      First synthesis counts and the FIFO depth
.. ------------------------------------------------------------------

==================================
sizing: FIFO depth and chip size
==================================

1 Runs
======

The full RTL at commit e50aa8c was synthesised flat with Yosys at each
allowed ``FIFO_DEPTH``, mapped with ABC to the slow Liberty, without scan.
The depth counts the FIFO entries behind the deserializer's holding
register, so a lane holds ``FIFO_DEPTH`` + 1 complete words. Pads and the 12
macros are not counted.

=============  =====  ===========  ===========  ==================
FIFO_DEPTH     Words  Cells        Flip-flops   Cell area (um2)
=============  =====  ===========  ===========  ==================
2              3      28,573       7,849        610,000
3              4      30,318       8,713        669,000
4              5      32,211       9,577        727,000
=============  =====  ===========  ===========  ==================

Each step of the depth moves about 1,900 cells and 864 flip-flops, close to
the plan's 2,400 cells.

2 Decision
==========

``FIFO_DEPTH`` stays at 3. It is the only depth that gives exactly the four
complete words that a lane needs at the worst phase (design review, row R1).
Depth 2 loses a word in the hand-off model and drops a frame at 62 of 552
lane phases in the receive path's phase sweep. Depth 4 comes nearer 32,000
cells but adds a fifth word that nothing needs, so the planned size is
corrected to about 30,300 cells instead.

The flow's own synthesis (ORFS, ``ABC_AREA = 1``, run place-03) gives 51,073
cells with 9,006 flip-flops, of which about 12,000 are buffers and inverters
that ABC adds for timing. Scan replacement raises the standard-cell area to
0.88 mm2, against the plan's 0.69 mm2, and the core was sized from that
measured area (run place-01).
