.. ------------------------------------------------------------------
.. sizing.rst      Synthesis counts, cell classes and the FIFO depth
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

The flow's own synthesis (ORFS, ``ABC_AREA = 1``) gives far more cells,
51,073 with 9,006 flip-flops at run place-03, and 51,077 at route-04.
Section 3 shows where the difference comes from. Scan replacement raises
the standard-cell area to 0.88 mm2, against the plan's 0.69 mm2, and the
core was sized from that measured area (run place-01).

3 Cell classes
==============

3.1 Runs
--------

The netlist behind the table in section 1 was not kept, so the depth-3
synthesis was run again (sizing-02) from the RTL of commit e50aa8c. The
first run's script was not recorded, and the Yosys commands below were
reconstructed from the description in section 1. The rerun gives exactly
the 8,713 flip-flops and the 669,000 um2 of section 1, and 30,257
standard cells, which is 61 fewer. Its netlist and those of section 3.3
are not kept; the commands below make them again.

.. code-block:: text

   read_liberty -lib <slow Liberty of the cells, pads and both macros>
   read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top phenakite rtl/*.sv
   synth -flatten -top phenakite
   dfflibmap -liberty sg13g2_stdcell_slow_1p08V_125C.lib -dont_use sg13g2_IOPad*
   opt
   abc -liberty sg13g2_stdcell_slow_1p08V_125C.lib -dont_use sg13g2_IOPad*
   opt_clean -purge
   hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

The flow's netlist is the synthesis of route-04 (flow variant r04). Its RTL
is that of commit 6de84f9, just before commit 8d71e40 added a frame start
register for each lane (21 more copies), so that change is in neither
netlist. The base variant's netlist was not used, since a running flow can
rewrite it. The 51,077 cells of signoff-05 equal the netlist's 51,109
instances less the 12 macros and the 20 supply pads, so they hold 51,023
standard cells and the 54 signal pads.

``scripts/cell_classes.py`` wrote Tables 1, 2, 4 and 5 from the netlists
and the route-04 databases, and the areas behind Table 3, which is their
difference taken by hand. It classes each instance by
its master, and a buffer, inverter or delay cell with a pin on a clock net
of a database counts as clock tree. Areas are the LEF width times height
of the kit's cell, pad and SRAM views, as placement sees them. The slow
Liberty gives the same areas except for ``sg13g2_a22oi_1`` (10.85 against
10.89 um2) and ``sg13g2_sdfrbpq_2`` (72.58 against 65.32 um2), which moves
no total below by more than 0.1%.

.. code-block:: text

   scripts/cell_classes.py Sizing=sizing_e50aa8c.v Flow=r04/1_2_yosys.v
   scripts/cell_classes.py --figure count e50aa8c=sizing_e50aa8c.v "r04 RTL"=sizing_r04.v \
       "Area map"=area_map_r04.v "Area script"=area_script_r04.v Flow=r04/1_2_yosys.v
   scripts/cell_classes.py --figure count Synthesis=r04/1_2_yosys.v \
       Floorplan=r04/2_1_floorplan.odb Placed=r04/3_place.odb Tree=r04/4_cts.odb \
       Routed=r04/5_route.odb Final=r04/6_final.odb

Table 5 is the last command with ``--figure area``, and the areas of Table 3
come from the second with ``--figure area``.

3.2 Sizing and flow netlists
----------------------------

Table 1 gives the classes of both netlists. The standard-cell line leaves
out pads and macros.

.. table:: Table 1. Cell classes after synthesis (sizing-02 and route-04)

   =================  ============  ==========  ==========  =========
   Class              Sizing cells  Sizing um2  Flow cells  Flow um2
   =================  ============  ==========  ==========  =========
   Plain flip-flops   8,713         426,839     9,062       443,937
   Clock gates        3             93          3           93
   Buffers            0             0           12,012      99,482
   Inverters          1,058         5,759       5,214       29,159
   Delay cells        0             0           3           44
   Tie cells          2             15          2           15
   Logic              20,481        236,175     24,727      230,028
   Standard cells     30,257        668,880     51,023      802,756
   Pads and pad fill  74            1,065,600   74          1,065,600
   Macros             12            1,002,699   12          1,002,699
   =================  ============  ==========  ==========  =========

Every register maps to ``sg13g2_dfrbpq_1`` in both netlists, with
``RESET_B`` on the single tie-high cell, so flop mapping adds nothing.
Neither netlist has a scan flop or more than two tie cells, because the
scan swap and the split of tie cells to one per load come at the
floorplan.

3.3 Where the difference comes from
-----------------------------------

Three more syntheses of the route-04 RTL separate the steps. The first
uses the sizing commands (r04 RTL). The second maps with the flow's ABC
area script less its ``buffer -c`` line (Area map), and the third with the
whole script (Area script). Both take the flow's ABC constraints
(``sg13g2_buf_4`` driver, 6 fF load) and ``-D 7500``. Table 2 gives their
counts.

.. table:: Table 2. Cell counts of the intermediate syntheses

   =================  =======  =======  ========  ===========  ======
   Class              e50aa8c  r04 RTL  Area map  Area script  Flow
   =================  =======  =======  ========  ===========  ======
   Plain flip-flops   8,713    9,062    9,062     9,062        9,062
   Clock gates        3        3        3         3            3
   Buffers            0        0        0         11,804       12,012
   Inverters          1,058    1,277    5,234     5,234        5,214
   Delay cells        0        0        0         1            3
   Tie cells          2        2        2         2            2
   Logic              20,481   20,851   24,542    24,542       24,727
   Standard cells     30,257   31,195   38,843    50,648       51,023
   Pads and pad fill  74       74       74        74           74
   Macros             12       12       12        12           12
   =================  =======  =======  ========  ===========  ======

The steps add up to the whole difference as listed below, with the areas
of the same runs.

.. table:: Table 3. Steps from the sizing netlist to the flow netlist

   ==========================================  ========  ===========
   Step                                        Cells     Area (um2)
   ==========================================  ========  ===========
   RTL change, commit c82a08f                  +938      +20,120
   ABC area mapping (``dch``, ``map -B 0.9``)  +7,648    +9,684
   ABC buffering (``buffer -c``)               +11,805   +101,372
   Rest of the flow's synthesis                +375      +2,700
   Total                                       +20,766   +133,876
   ==========================================  ========  ===========

The pipelined broadcasts of commit c82a08f add 349 flip-flops and 589
gates. Each map port keeps its own copy of the read schedule and map
commands, and the output timer registers its flags and sends a frame
start copy to each collector. The synthesis at that commit gives the same
counts as at 6de84f9, so commit 167a286 adds no cell.

The area script's mapping turns most of the 4,633 ``sg13g2_mux2_1`` and
105 ``sg13g2_mux4_1`` cells of the plain mapping into NAND, NOR and AOI
gates with 3,957 more inverters, and leaves 1,293 multiplexers. It adds
7,648 cells but only 9,684 um2.

Most of the difference is ABC's ``buffer -c``, which adds 11,804 buffers,
9,874 of them ``sg13g2_buf_1``, and 101,372 um2, three quarters of the
area difference. The buffers do not depend on the clock target, because
the same script without ``-D 7500`` wrote an identical netlist.

The flow's synthesis also maps adders to a Kogge-Stone carry network,
reads the RTL with ``--keep-hierarchy``, and passes ABC the macro and pad
Liberty files and the platform's don't-use list. Together these add the
last 375 cells (208 of them buffers), which were not separated further.

3.4 Buffer removal
------------------

The 51,077 cells are counted before any buffer is removed. Yosys writes
its statistics and ``1_2_yosys.v`` at the end of synthesis, while
``REMOVE_ABC_BUFFERS`` acts in the floorplan stage. There
``flow/floorplan.tcl`` calls ``remove_buffers`` after the scan swap and
before it measures the cell area, and the flow's own floorplan script
calls it again. The floorplan log of this netlist reads:

.. code-block:: text

   [INFO FLW-0913] Scan swap: 9035 scan flops, 27 flops kept by SCAN_EXCLUDE.
   [INFO RSZ-0026] Removed 12014 buffers.
   [INFO FLW-0940] Cell area 910892 um2, macro area 1002699 um2, core 3322.56 x 1107.54 um, ...
   Repair tie lo fanout...
   [INFO RSZ-0042] Inserted 792 tie sg13g2_tielo instances.
   Repair tie hi fanout...
   [INFO RSZ-0042] Inserted 9752 tie sg13g2_tiehi instances.
   [INFO RSZ-0026] Removed 12014 buffers.

The 12,014 are 12,011 buffers and the 3 delay cells, and one buffer stays.
The second line of removal repeats the figure, and the floorplan database
holds the one buffer only. The measured 910,892 um2 matches the floorplan
column of Table 5.

3.5 Placement, tree and routing
-------------------------------

Table 4 counts the same classes on the route-04 databases, whose
floorplan and placement are those of place-07.

.. table:: Table 4. Cell counts by stage (route-04)

   =================  =========  =========  ======  ======  =======  =======
   Class              Synthesis  Floorplan  Placed  Tree    Routed   Final
   =================  =========  =========  ======  ======  =======  =======
   Scan flip-flops    0          9,035      9,035   9,035   9,035    9,035
   Plain flip-flops   9,062      27         27      27      27       27
   Clock gates        3          3          3       3       3        3
   Clock tree         0          0          0       1,748   1,748    1,748
   Buffers            12,012     1          4,909   4,966   5,319    5,319
   Inverters          5,214      5,214      5,214   5,214   5,214    5,214
   Delay cells        3          0          0       940     1,117    1,117
   Tie cells          2          10,544     10,538  10,538  10,538   10,538
   Antenna diodes     0          0          0       0       163      163
   Logic              24,727     24,727     24,727  24,727  24,727   24,727
   Standard cells     51,023     49,551     54,453  57,198  57,891   57,891
   Fill               0          0          0       0       132,412  132,412
   Pads and pad fill  74         402        402     402     402      402
   Macros             12         12         12      12      12       12
   =================  =========  =========  ======  ======  =======  =======

Table 5 gives the areas of the same classes in um2.

.. table:: Table 5. Cell areas by stage (route-04, um2)

   =================  =========  =========  =========  =========  =========  =========
   Class              Synthesis  Floorplan  Placed     Tree       Routed     Final
   =================  =========  =========  =========  =========  =========  =========
   Scan flip-flops    0          573,759    573,878    573,884    573,940    573,940
   Plain flip-flops   443,937    1,323      1,323      1,328      1,328      1,328
   Clock gates        93         93         93         93         93         93
   Clock tree         0          0          0          73,890     73,890     73,890
   Buffers            99,482     7          40,623     41,650     48,891     48,891
   Inverters          29,159     29,159     29,174     29,176     29,217     29,217
   Delay cells        44         0          0          15,350     18,240     18,240
   Tie cells          15         76,524     76,481     76,481     76,481     76,481
   Antenna diodes     0          0          0          0          887        887
   Logic              230,028    230,028    230,657    230,759    230,937    230,937
   Standard cells     802,756    910,892    952,228    1,042,609  1,053,903  1,053,903
   Fill               0          0          0          0          1,430,899  1,430,899
   Pads and pad fill  1,065,600  2,132,000  2,132,000  2,132,000  2,132,000  2,132,000
   Macros             1,002,699  1,002,699  1,002,699  1,002,699  1,002,699  1,002,699
   =================  =========  =========  =========  =========  =========  =========

At the floorplan, the scan swap adds 131,145 um2 and the buffer removal
takes 99,519 um2 away. The split of tie cells then adds 10,542 cells and
76,509 um2. The tie-high cell holds ``RESET_B`` of all 9,062 flops high,
because the RTL resets synchronously and every flop of the kit has an
asynchronous reset. It also holds 690 unused macro pins. The tie-low
cell holds 792 macro and multiplexer pins.

Placement repair adds 4,908 buffers and 40,616 um2. The tree stage adds
1,748 clock-tree cells (1,476 ``clkbuf`` buffers, 156 dummy loads and 116
root, spine, feed and balance cells of ``flow/clock.tcl`` and
``flow/clock_repair.tcl``), 940 hold delay cells and 57 buffers. Routing
adds 353
buffers, 177 delay cells and 163 antenna diodes. By instance name, the
5,319 buffers of the final database are 4,657 placement repairs
(``place*``), 545 wire repeaters (``wire*``), 108 cells of other design
repair (``load_slew*``, ``max_cap*``, ``fanout*``, ``rebuffer*``) and 9
hold buffers. The final standard-cell count and area, 57,891 cells and
1,053,903 um2, are the placed cells and cell area of signoff-05.

3.6 Not checked
---------------

The first sizing script is not known, so the 61 cells between it and
sizing-02 are not explained. The last 375 cells of Table 3 were not split
between the flow's synthesis steps. No flow stage was run for this record.
The route-04 databases were only read, and the floorplan log quoted is
that of the base variant at the same netlist, matched to route-04 by its
cell area.
