.. ------------------------------------------------------------------
.. place-05.rst      Placed timing of the pipelined RTL
.. ------------------------------------------------------------------

========================================
place-05: placed timing after pipelining
========================================

1 Runs
======

The flow was run to global placement in a folder of its own for each RTL
version (``make place FLOW_BUILD=build/flow_rtl NUM_CORES=4``). Each placed
database then got ``estimate_parasitics -placement`` and ``repair_design`` in
OpenROAD, and was timed with the func and bist SDC sets (5% derates, 225 ps
uncertainty, ideal clocks) at the slow corner. Func and bist gave the same
figures in every version, since they differ only in case values on the
clock mux and the output mux.

2 Causes and fixes
==================

All 144 failing endpoints of the starting RTL (commit e50aa8c) lay on one
broadcast. ``map_write`` of the configuration unit was the load enable of
about 230 registers over the whole core:

.. code-block:: text

   Startpoint: u_core.u_config_unit.map_write
   Endpoint:   u_core.group[1].u_map_port.write_lane[8]
   data arrival time   8.30
   slack (VIOLATED)   -1.457

Each fix below removed the worst path of the version before it.

=======  ==========================================================  ========  ========
Version  Change                                                      WNS (ns)  TNS (ns)
=======  ==========================================================  ========  ========
start    --                                                          -1.457    -129.70
v1       Per-group registered copy of the read schedule and map      -1.598    -24.45
         commands; writes issued one cycle earlier
v2       BIST agents reduce each word before the shared expected     -0.366    -1.23
         bit
v4       Output timer registers the lanes' aligned flags, header     +0.129    0
         starts and reference register, one cycle behind the lanes
v6       One frame_start copy per write collector; the hand-off      +0.337    0
         judges both banks from its own registers
=======  ==========================================================  ========  ========

Versions v3 and v5 were intermediate steps whose worst paths moved by
placement alone, by about 0.5 ns between runs.

3 Result
========

The committed RTL (commit c82a08f and later) meets 7.5 ns in func and bist
after placement with +0.337 ns of slack. The cells grew by 1,091 and the
flip-flops by 349. Every testbench run gave identical output timing before
and after. The paths nearest the limit are the slot reader's index to its
bit-valid register (+0.34 ns) and the lane FIFO head to the collector
(+0.86 ns). Capture and shift were timed by the flow's own placement stage
(place-04 settings, RTL of 07:41) at +3.82 and +4.26 ns.

4 Not checked
=============

These figures rest on placement parasitics and ideal clocks. The routed run
route-01 was made from the RTL of 07:41, which lacks the BIST and output
timer changes, and misses setup after extraction (route-01).
