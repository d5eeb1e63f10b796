.. ------------------------------------------------------------------
.. signoff-01.rst      Timing sign-off of the first routed layout
.. ------------------------------------------------------------------

==========================================
signoff-01: timing of the first routed run
==========================================

1 Run
=====

``signoff run signoff/phenakite.toml --only timing -j 3`` read the routed
database of route-01, extracted it afresh and timed the four modes at the
slow, typical and fast corners. The layout was made from the RTL of 07:41,
before the BIST compare and output timer changes of place-05, so these
figures describe that older netlist. The other sign-off groups were not run.

2 Results
=========

Six checks passed: parasitics, corners, clocks, sdc, constrained and
exceptions. Slack and electrical failed.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -4.9838 ns (at least 0),
        u_core.group[1].u_mbist_agent.map_q[24]$_DFF_P_/Q to
        u_core.group[1].u_mbist_agent.fail$_SDFFE_PN0P_/D;
        115 of 19602 endpoints miss, by 102.9 ns in all
   fail hold/func/slow_1p08V_125C: -0.21028 ns (at least 0),
        u_core.group[5].u_map_port.write_lane[17]$_DFFE_PP_/Q to
        u_core.group[5].u_conn_memory.u_sram/A_DIN[45];
        24 of 19578 endpoints miss, by 1.608 ns in all
   fail slew/func/slow_1p08V_125C: 337 pins over; worst
        u_core.u_test_control.group_gate[2].u_clock_gate.u_cell/SCE 5.393 ns
        (at most 2.507)

The slacks by mode and corner are listed below, in ns.

=======  ==============  ==============  ==============  ==============
Mode     Setup slow      Setup fast      Hold slow       Hold fast
=======  ==============  ==============  ==============  ==============
func     -4.98           1.97            -0.21           -0.06
bist     -4.98           1.97            -0.21           -0.06
capture  1.00            7.10            0.17            0.01
shift    1.00            7.10            0.17            0.01
=======  ==============  ==============  ==============  ==============

The mean clock arrival at the registers is 3.37 ns for ``core_clk`` and
3.41 ns for ``test_clk`` at the slow corner, and the registers on port paths
lie within 0.40 ns of it.

3 Diagnosis
===========

The setup misses are weak gates that drive long wires within the library's
slew limit, in the BIST agents' compare, which spans a macro's 600 um pin
edge, and at ``map_port.index_load``. The RTL of place-05 already reduces
each BIST word before the shared expected bit, which removes the first kind
from the netlist. The hold misses are at connection-memory data inputs, the
macro-input hold that the plan budgets. The slew misses start at the group
clock gates' test enable, one weak net that crosses the core to the three
gates, and at ``config_unit.map_index``, which fans out to all six map ports.

4 Next
======

Rebuild on the present RTL, bound the slew in the flow's repairs so that
long nets get buffered at placement and global route, repair hold at the
macro inputs against the fast and slow corners, and buffer the gates' test
enable.
