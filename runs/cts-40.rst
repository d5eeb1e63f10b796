.. ------------------------------------------------------------------
.. cts-40.rst      Hold repair of the next base at the 150 MHz grade
.. ------------------------------------------------------------------

=========================================================
cts-40 to cts-42: hold repair of the next base at 150 MHz
=========================================================

1 Runs
======

The runs below take the hold repair fixes of specification Section 17.10
(first paragraph) through global routing. Each starts from the placement
of the current RTL at ``SPEED_GRADE=150`` (variant g150, every stage up to
placement repair reported unchanged) and runs ``make grt NUM_CORES=4``.
No run was routed in detail.

=======  ======================================================================
Run      Flow
=======  ======================================================================
cts-40   The flow as it stands, with the database written ahead of its hold
         repair for the trials of Section 4
cts-41   Hold repair of ``flow/hold_repair.tcl`` with a setup margin of
         0.3 ns and delay cells at the endpoints, removal bounded by the
         slow-corner delay of each cell
cts-42   As cts-41, removal judged at the fast corner and checked at both,
         then the hold repair made again
=======  ======================================================================

cts-40 gave the same flow reports, byte for byte at global route, as
cts-30 (``runs/cts-30.rst``), so it stands for the unchanged flow. The
tree is the same in all three runs, and the hold repair is the only step
that differs. Figures of the tree stage are the flow's reports of
``4_cts.odb`` on the placement estimate, and those of global route the
reports of ``5_1_grt.odb`` on its own route, func mode, setup at slow and
hold at fast. The delay cells and their share of cell area are
``scripts/hold_share.py`` on each database (limit 8%), which counts the
macro balance's delay cells of the clock tree as well.

2 Cause
=======

The resizer's hold repair, as the installed OpenROAD makes it, walks each
violating endpoint's worst hold path from its start and, at every driver
on it, puts one delay cell ahead of the loads whose hold slack is below
the margin. Its debug output (``set_debug_level RSZ repair_hold 3``) on
the placed database shows one cell at each of the three drivers of a
single path in one pass:

.. code-block:: text

   u_core.group[1].u_slot_reader.index[21]$_DFFE_PP_/Q hold_slack=-0.503/-0.403 setup_slack=6.421/6.437 fanouts=1
    insert hold27270
   _46537_/Y hold_slack=-0.003/-0.012 setup_slack=5.965/5.945 fanouts=1
    insert hold27271
   _46538_/Y hold_slack=-0.306/-0.255 setup_slack=5.321/5.365 fanouts=1
    insert hold27272

With ``-setup_margin`` it skips a driver where the cell's own delay would
take the setup slack there below the margin, and moves on down the path.
It never takes a cell out. cts-40 rebuilt the fault of release 2.0 at
this grade: the worst slot-reader path of the tree stage carries a delay
cell on the stem behind the register's output buffer and a second one on
its branch.

.. code-block:: text

   u_core.group[5].u_slot_reader.lane_select[2]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_2)  fanout 4
   place25101/X (sg13g2_buf_4)                 0.16   4.41   fanout 4
   hold29111/X (sg13g2_dlygate4sd3_1)          0.73   5.15   fanout 4
   ...
   hold29322/X (sg13g2_dlygate4sd3_1)          0.99   7.22
   ...
   u_core.group[5].u_slot_reader.bit_valid_read$_SDFF_PP0_/D     slack -0.36

On the trial route of the tree stage, where the repair is made, these
paths still had more than 1 ns of setup slack when the cells went in, so
a setup margin alone leaves them where they are. At global route the
worst such path, group 0's ``bit_valid_read``, carried three cells with
2.08 ns of delay at -0.06 ns.

3 Fix
=====

``flow/hold_repair.tcl`` takes the place of the tree stage's one
``repair_timing -hold`` line in ``flow/clock_repair.tcl``, and of the two
in ``flow/eco.tcl``, where it repairs to ``ECO_HOLD_MARGIN``. It makes
these steps on the trial route:

#. The resizer's repair with ``-setup_margin`` set to
   ``HOLD_SETUP_MARGIN`` (0.3 ns, the setup repair's 0.1 ns and the
   0.2 ns that routing again moved setup in route-16).
#. For each endpoint still short of the margin, delay cells at its own
   input pin (``insert_buffer -load_pins``), each timed once it is in and
   taken out again if the endpoint's setup slack falls below
   ``SETUP_SLACK_MARGIN``.
#. Whatever is left, the resizer's repair at its own setup margin of 0,
   as before.
#. The removal pass: every delay cell whose hold slack behind it, less
   its fast-corner delay, keeps the margin is taken out with
   ``remove_buffers`` on that one name, largest slack first, where its
   driver keeps 0.3 ns of setup or the driver's worst setup path runs
   through the cell. Its loads are read again at both corners once it is
   out. ``remove_buffers`` only ever gets a single instance name, and the
   script stops with FLW-1164 on anything else.
#. If any endpoint is then short, steps 1 to 3 again.

A removed cell is not put back in place. ``insert_buffer`` renames the
cell it puts back, and in a session with no repair ahead of it the
detailed placer's legalization inside it stopped the session (SIGFPE in
``pointOffMacro``). The repair of step 5 puts the delay where the setup
margin allows instead. The routed repair sources the same file in its
first repair and in each later round, so the removal pass ends every
round's repair ahead of its routing, and it can then take out the tree
stage's cells on the extracted layout.

4 Trials
========

The steps were tried on cts-40's database as written ahead of its hold
repair, with the trial route taken again in a session of its own (setup
-0.207 ns and hold -1.117 ns before the repair). Three of them failed:

- The first removal pass put each failed cell back with
  ``insert_buffer``. It took out 289 cells and put 409 back, and the
  trial route then read setup -13.301 ns, where the placement estimate of
  the same database read -0.60 ns. The cause was not traced.
- Reading each corner's path with ``find_timing_paths -scenes`` left the
  session's own ``worst_slack -max`` at -10.957 ns afterwards, with no
  cell taken out. Only the worst path over both corners is read now.
- ``find_timing_paths`` results read after a cell had gone in stopped the
  session (``sta::Properties::getProperty`` on a stale path end). The
  endpoints are now listed before any cell goes in.

cts-41 bounded each cell's removal by its slow-corner delay, the larger,
so that no check was needed. Only two cells passed that bound. cts-42
judges the removal at the fast corner and checks both.

5 Results
=========

The stage's own lines of cts-42 on the trial route:

.. code-block:: text

   [INFO FLW-1160] After hold repair: 1624 delay cells of hold repair, 26514 um2; ...
   [INFO FLW-1162] 6 endpoints under the hold margin: 3 delay cells at their pins,
     0 endpoints still under it.
   [INFO FLW-1161] Delay cells out again: 279 of 428 candidates, 23 of them leaving
     an endpoint short of hold, 1 setup below the margin at their driver.
   [INFO RSZ-0046] Found 27 endpoints with hold violations.
   [INFO FLW-1160] After removal: 1369 delay cells of hold repair, 22352 um2; ...
   [INFO FLW-1141] Trial route after repair: setup -0.112 ns, hold 0.150 ns, tns -1.89 ns.

cts-40 ended its repair with ``RSZ-0064`` at hold +0.130 ns on the same
trial route (setup -0.112 ns, TNS -1.81 ns), and cts-41 at +0.150 ns with
1,622 cells. The figures before and after are listed below. The worst
setup path of every database is a BIST compare path without delay cells
(``u_mbist_agent.fail`` of group 4 at both stages), so the table also
gives the worst path that carries delay cells.

===================================  =============  =============  =============
Figure                               cts-40         cts-41         cts-42
===================================  =============  =============  =============
Tree stage
Delay cells, hold-buffer share       1,631, 2.68%   1,632, 2.68%   1,379, 2.27%
Setup WNS, TNS (slow)                -0.656, -1.73  -0.656, -1.73  -0.657, -1.72
Hold WNS (fast)                      -0.090         -0.090         -0.226
Delay cells on the worst setup path  0              0              0
Worst path with delay cells          -0.41 (1,      -0.41 (1,      -0.41 (1,
                                     0.76 ns)       0.76 ns)       0.76 ns)
Global route
Delay cells, hold-buffer share       1,631, 2.67%   1,632, 2.67%   1,379, 2.27%
Setup WNS, TNS (slow)                -0.519, -1.48  -0.191, -1.80  -0.361, -2.39
Hold WNS (fast)                      -0.126         -0.043         -0.129
Hold WNS (slow)                      +0.082         +0.152         -0.103
Delay cells on the worst setup path  0              0              0
Worst path with delay cells          -0.06 (3,      -0.17 (2,      -0.14 (1,
                                     2.08 ns)       1.39 ns)       0.96 ns)
Of the 40 worst paths, with cells    2              9              16
===================================  =============  =============  =============

The worst paths with delay cells of the tree stage are group 4's
``bit_valid_read`` in all three runs. At global route they are group 0's
``bit_valid_read`` in cts-40, group 4's in cts-41, and in cts-42 group 4's
frame store ``A_BIST_DIN`` behind ``u_mbist_sequencer.data``, whose one
cell sits on the shared BIST data net that Section 12.3 repairs once
ahead of the fan-out. No slot-reader path of cts-42 is among the 40 worst
at global route. The global routes differ from run to run (the clock
report of the route reads 0.768, 0.630 and 0.584 ns of skew on the same
tree), so the setup figures there move by more than the hold repair
explains.

6 Open
======

- The stem cell of Section 2 (``hold29111``) stays in cts-42: its loads
  need it at one corner, so at this placement the stem is not one that
  the removal may empty. The pass took out 279 other cells.
- cts-42 reads worse hold than cts-40 on the placement estimate (-0.226
  against -0.090 ns at fast) and at global route at slow (-0.103 against
  +0.082 ns), on one connection memory input of group 4 behind
  ``u_map_port.memory_address[4]``. The removal keeps exactly the
  0.15 ns margin on the trial route, and that margin did not cover the
  difference between the trial route and the flow's global route here.
  The routed repair repairs hold again at ``ECO_HOLD_MARGIN``.
- TNS at global route rose from -1.48 to -2.39 ns. It was not traced
  how much of that is the different route.
- The removal pass of ``flow/eco.tcl`` was not run, since no run was
  routed in detail.
- ``flow/flow.mk`` does not list ``hold_repair.tcl`` among the inputs of
  the tree stage or the routed repair, nor the Clock tree settings among
  those of the routed repair, so a change to that file alone does not
  run either stage again. The runs here removed the tree stage's stamp
  by hand.
