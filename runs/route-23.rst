.. ------------------------------------------------------------------
.. route-23.rst      Release 3.0 base layout with the settled-lane timer
.. ------------------------------------------------------------------

=============================================================
route-23: release 3.0 base layout, settled-lane output timer
=============================================================

1 Run
=====

route-23 is the release 3.0 base laid out once more, with the output
timer that follows settled lanes (commit 8ed96cc) and the flow as it
stands, which keeps every flop that a group's gate clocks in that group's
chain (commits 379aa5f and d6f0ebc). It was built and judged by one
command, started at commit 8ed96cc, on eight threads for the flow and five
for each sign-off. The sign-offs and checks, which start once the GDS is
written, read the checkout of commit dc4b58c, whose later commits change
only the bench and the documents:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_JOBS=5

``make signoff`` now runs the two sign-offs and the project's checks side
by side once the GDS is written.

2 Output timer
==============

References that were lost and found in turn walked the output frames. A
lane that aligned again took its kept distance against output frames that
followed another lane that had itself just aligned again, so each round
added that lane's drift. The timer now follows the reference only once the
reference has a kept distance, and the lowest-numbered settled lane until
then. A lane takes its kept distance only while a settled lane is
followed and the output frames have reached its offset (interface
specification, Section 6). Three earlier forms were tried on the bench:

===========  ==================================================  ==========================================
Commit       Rule                                                Result
===========  ==================================================  ==========================================
9077904      Sound and settled flags, distances taken again       Bench passes, floorplan count 53.22%
266db2c      Distances only under a settled lane                  Floorplan count 53.14%, starting
                                                                 utilization 52.51% with ties within 50 um
8ed96cc      Also seven output frames after the change of lane    Lost-and-found case 0 cycles after each
                                                                 of ten rounds (test plan, Section 3.6)
===========  ==================================================  ==========================================

On 266db2c the lost-and-found case still walked 4 cycles a round. A lane
took its distance 56 cycles after the timer had moved to lane 2's offset,
before any output frame had moved:

.. code-block:: text

   DBG 7286381000 capture lane 2 cycles_to_start=78 kept_valid=1 kept=10 residue=6
   DBG 7286389000 adjust offset 78 -> 82 gap=20
   DBG 7286794000 kept lane 0 residue 23 F=2 Fsettled=1

The layout runs of 9077904 and 266db2c were stopped in the tree stage
and after placement. Ties are now shared within 60 um (commit 23b3511),
which takes the starting utilization from 52.51% to 52.47%.

3 Placement and tree
====================

==================================  ==================================
Figure                              route-23
==================================  ==================================
Cells after synthesis               54,178
Floorplan count                     53.15%
Starting utilization                52.47% (limit 52.5%)
Ties after sharing within 60 um     1,619 high and 632 low, 16,337 um2
Chains                              1,616 to 1,625 flops (0.56%)
Tree, trial route after repair      setup -0.177 ns, hold +0.150 ns
Global route                        no overflow, setup -0.665 ns slow
==================================  ==================================

The chain lengths come from the placement log:

.. code-block:: text

   [INFO FLW-0930] Chain 2: group 1, 1616 flops, rx_data[8] to tx_data[8].
   [INFO FLW-0930] Chain 5: group 2, 1625 flops, rx_data[20] to tx_data[20].

At global route the worst setup path ran inside the output timer's
averager (``average_first[1]`` to ``average_sum``), as on route-22.

4 Routed repair
===============

.. code-block:: text

   [INFO FLW-1051] Before repair: setup -0.735 ns, hold 0.001 ns, tns -1.56 ns, slew/cap violations slow 16/2, fast 12/2
   [INFO FLW-1051] After repair and routing: setup -0.343 ns, hold 0.045 ns, tns -1.98 ns, slew/cap violations slow 0/0, fast 0/0
   [INFO FLW-1051] After round 2: setup 0.071 ns, hold 0.052 ns, tns 0.00 ns, slew/cap violations slow 10/1, fast 0/1
   [INFO FLW-1051] After round 3: setup 0.072 ns, hold 0.052 ns, tns 0.00 ns, slew/cap violations slow 0/0, fast 0/0
   [INFO FLW-1063] Leaf balance: 114 cells ahead of leaf buffers more than 0.45 ns before the latest register at 3.624 ns
   [INFO FLW-1160] After hold repair: 1407 delay cells of hold repair, 22972 um2

==================================  =======
Stage                               Seconds
==================================  =======
Synthesis                           59
Floorplan and its checks            41
Placement                           420
Placement checks                    156
Placement repair                    110
Clock tree and trial-route repair   1,426
Global route                        338
Detailed route and antenna repair   1,313
Routed repair, three rounds         4,653
Fill, final database, reports       105
==================================  =======
