.. ------------------------------------------------------------------
.. trial-150.rst      Placement trial of the 150 MHz grade
.. ------------------------------------------------------------------

==================================================
place-10: placement trial of the 150 MHz grade
==================================================

1 Run
=====

The RTL of commit 9d45c47 was synthesized and placed with the constraints of
the 150 MHz speed grade, in a build folder of its own and with six threads:

.. code-block:: text

   make place SPEED_GRADE=150 FLOW_VARIANT=g150 \
     FLOW_BUILD=build/g150 NUM_CORES=6

The grade sets ``core_clk`` to 6.666 ns in func and bist and the
``tx_data`` output delay to -5.334 ns. Uncertainty (225 ps setup, 50 ps
hold), the 5% derates and the slow corner are those of the 133 MHz grade.
Commit 9d45c47 already holds the split of the core clock into
``constraints/core_clk_133.sdc`` and ``core_clk_150.sdc``, and the RTL,
constraints and flow files had no change beyond it. Synthesis mapped at an
ABC period of 6,666 ps, and the placed SDC carries the 6.666 ns clock and
the -5.334 ns budget. The floorplan and placement checks passed on the
split, so ``flow.sdc``, ``flow.mk`` and ``config.mk`` were left as they
were.

The stage times are listed below.

==================  ========
Stage               Time (s)
==================  ========
synth               37
floorplan           24
floorplan-checks    13
place               346
place-checks        110
place-repair        67
3_place-timing      14
Total               611
==================  ========

2 Result
========

Placement repair found no setup violation at its 0.05 ns margin, so only
the design repair changed the netlist. The figures of ``3_place.odb`` are
listed below. Utilization is taken as the placement check takes it, with
the spare cells.

=================================  ===============================================
Figure                             Value
=================================  ===============================================
Standard cells                     49,697, of which 2,722 spare and 5,155 repair
                                   buffers
Scan flops                         9,379
Standard-cell area                 948,430 um2
Utilization                        53.02% (52.83% after global placement)
Setup, func and bist, slow         WNS +0.244 ns, TNS 0
Hold, func and bist, fast          793 endpoints failing, worst -0.231 ns,
                                   TNS -98.44 ns
Hold, func and bist, slow          Worst -0.531 ns
Capture and shift setup, slow      +4.854 and +5.033 ns
=================================  ===============================================

Hold is repaired at the clock tree, so its figures are only a count.

3 Path classes
==============

``make path-classes`` reads the placed database as the flow's timing
reports read it, one mode a session at the slow corner, with scan flops,
5% derates, setup uncertainty, placement parasitics and ideal clocks. It
keeps the worst path of every setup endpoint within 0.3 ns of failing and
names the unit at each end from the flattened instance name. Macros count
as units of their own, and ports and pads as ``pad``. The 34 registers
that synthesis left unnamed go by the net that they drive. The classes
are written to ``3_place_path_classes.rpt`` in the variant's reports, and
the count of hold misses at the fast corner is added.

No endpoint fails, and 39 lie within 0.3 ns of failing. Func and bist gave
the same classes, listed below.

=======================  =============  =====  ========  ========
Start unit               End unit       Count  WNS (ns)  TNS (ns)
=======================  =============  =====  ========  ========
configuration            configuration  25     +0.244    0
connection memory macro  slot reader    14     +0.261    0
=======================  =============  =====  ========  ========

The worst path of the configuration class runs from the CRC register
through the zero compare and the packet acceptance to the load enables of
the 104-bit current packet. Four placement buffers on the way carry it
over about 1.4 mm of wire:

.. code-block:: text

   start     u_core.u_config_unit.crc[14]$_SDFFCE_PP1P_/Q
   end       u_core.u_config_unit.current_packet[49]$_DFFE_PP_/D
   arrival   5.829 ns, required 6.073 ns, slack 0.244 ns
   depth     12 cells, 4 of them buffers, 1401 um of wire pin to pin
   shares    wire 2%, buffers 29%, clock skew 0.000 ns (ideal clocks)
   stage      1.040 ns  _50170_ (sg13g2_nand4_1)
   stage      0.542 ns  place23862 (sg13g2_buf_1)

The worst path of the connection memory class is the index register's load
mux behind the macro output. The kit has no enable flop, so the register's
enable costs two gates after the macro's clock-to-output:

.. code-block:: text

   start     u_core.group[1].u_conn_memory.u_sram/A_DOUT[13]
   end       u_core.group[1].u_slot_reader.index[13]$_DFFE_PP_/D
   arrival   5.809 ns, required 6.070 ns, slack 0.261 ns
   depth     2 cells, 0 of them buffers, 76 um of wire pin to pin
   stage      5.548 ns  launch u_core.group[1].u_conn_memory.u_sram/A_DOUT[13]
   stage      0.137 ns  _57923_ (sg13g2_nand2_1)
   stage      0.122 ns  _57924_ (sg13g2_o21ai_1)

4 Fixes
=======

The connection memory class is fixed by the capture register beside every
macro output with no logic in front of it. The connection memories'
outputs into the BIST agent's plain registers have at least +0.497 ns, and
the frame store's outputs into the slot reader's data register +0.485 ns,
so the class should gain about 0.24 ns.

None of the planned fixes reaches the configuration class. The select copy
of ``show`` and ``read_bank``, the write bus pipeline and the picker
restructuring touch other units, and the flow fixes for hold cells and tree
balance have nothing to act on before the tree. An RTL retiming would fix
it: the zero compare of the CRC registered one cycle ahead of
``packet_ready``, so that the acceptance starts from a flop, or the
acceptance registered and the packet loaded one cycle later.

The classifier at a margin of 1 ns (``PATH_CLASS_MARGIN=1.0``) shows what
is next, with 1,203 endpoints in 12 classes. The classes beyond the two
above are listed below with the fix that reaches them.

=======================  =================  =====  ========  ==========================================
Start unit               End unit           Count  WNS (ns)  Fix
=======================  =================  =====  ========  ==========================================
slot reader              frame store macro  1      +0.398    Select copy of ``read_bank`` at the column
frame store macro        memory BIST agent  192    +0.412    Clock-tree balance, after the tree
lane hand-off            write collector    28     +0.427    None planned
frame store macro        slot reader        192    +0.485    Clock-tree balance, after the tree
connection memory macro  memory BIST agent  288    +0.497    Clock-tree balance, after the tree
lane hand-off            lane hand-off      8      +0.619    None planned
slot reader              slot reader        2      +0.692    Select copy of ``show`` at the column
memory BIST agent        memory BIST agent  3      +0.794    None planned
frame aligner            lane hand-off      4      +0.882    None planned
phase picker             elastic FIFO       6      +0.976    None needed
=======================  =================  =====  ========  ==========================================

The frame store's port B address runs from the index register of group 4
at x = 3,055 um west to the read-bank select among the lane registers at
x = 1,702 um and back to the macro at x = 2,766 um, 2.9 mm of wire pin to
pin. That is the path the select copy removes. The macro outputs already
enter registers with no logic in front, and their margin will be set by
the macros' clock arrival against the registers' once the tree is built.
No write-bus path and no phase-picker path comes within 0.3 ns, so the
write bus pipeline and the picker restructuring are not needed at
placement.

5 Classes at global route
=========================

The placement above has ideal clocks, so the classes were read again on
the global-route database of cts-30, which is the unchanged flow's clock
tree and trial-route repair on this placement (runs/cts-30.rst), with
propagated clocks and global-route parasitics:

.. code-block:: text

   make path-classes PATH_CLASS_STAGE=5_1_grt SPEED_GRADE=150 FLOW_VARIANT=g150 \
     FLOW_BUILD=build/pc30
   path_classes: func 483 endpoints under 0.300 ns, 11 failing, WNS -0.519 ns, TNS -1.475 ns, 10 classes
   path_classes: func hold at fast 10 failing endpoints, worst -0.126 ns, TNS -0.505 ns

Bist gave the same classes as func. They are listed below with the fix
that reaches each.

=======================  =================  =====  =======  ========  ========  ==============================================
Start unit               End unit           Count  Failing  WNS (ns)  TNS (ns)  Fix
=======================  =================  =====  =======  ========  ========  ==============================================
memory BIST agent        memory BIST agent  3      2        -0.519    -0.608    RTL: compare registered ahead of ``fail``
frame store macro        memory BIST agent  132    2        -0.287    -0.450    Capture register beside the macro, macro clock
slot reader              slot reader        4      3        -0.117    -0.184    Select copy of ``show`` at the column
configuration            configuration      15     2        -0.074    -0.122    RTL: CRC zero compare registered
frame store macro        slot reader        128    2        -0.071    -0.110    Macro clock arrival (tree)
connection memory macro  slot reader        190    0        +0.047    0         Index register without its load mux
slot reader              frame store macro  2      0        +0.088    0         Select copy of ``read_bank`` at the column
lane hand-off            write collector    6      0        +0.221    0         None planned
frame aligner            frame aligner      2      0        +0.240    0         None planned
lane hand-off            lane hand-off      1      0        +0.292    0         None planned
=======================  =================  =====  =======  ========  ========  ==============================================

Every macro output class now shows the macros' clock arriving 0.49 to
0.56 ns after the capturing register's, because the tree's macro balance
puts the macro pins just before the registers' mean rather than before
the nearest registers. The macro's clock-to-output at slow is 5.57 to
5.82 ns on these paths, so with the 0.225 ns uncertainty a capture
register has about 0.4 ns for wire, setup and late macro clock together.
The memory BIST agent's capture registers of the frame store's port A
stand 449 um from the macro and also need placing beside it. The BIST
agent's own class is a compare of 18 cells, 11 of them buffers over
2.1 mm, into the ``fail`` flag, and its launching register is clocked 0.85 ns
after the flag.

6 Not checked
=============

In Sections 2 to 4 the clocks are ideal, so every skew there is zero by
construction. The 133 MHz grade was not compared, since no base placement of this RTL exists in the development
build. The classifier's TNS is summed from the path report's four-digit
slacks and can differ from the timer's in the last digit. The layout was
not routed.
