.. ------------------------------------------------------------------
.. route-05.rst      Release build from a clean checkout
.. ------------------------------------------------------------------

=====================================================
route-05 and route-06: the release build
=====================================================

1 Run
=====

route-05 is the base flow run from a clean checkout with an empty build
folder, at ``NUM_CORES=8``. It started as ``make gds`` at commit 3c02a31.
Commits up to acac12e were pulled into the checkout while it ran. They
changed no input of a stage that had already run: the routed repair
(``flow/eco.tcl`` and its settings), the ``signoff`` target, the
testbench and documents. The first make was stopped once detailed routing
had ended, and ``make signoff NUM_CORES=8 JOBS=9`` continued from the
routed repair. Its sign-off run, signoff-06, failed on the routing rules
and was stopped before the DRC decks (section 5).

route-06 is the same checkout at commit 90f1268, which changed only the
routed repair. ``make signoff NUM_CORES=8 JOBS=9`` ran the routed repair
again on the detailed route of route-05, then the GDS, the whole sign-off
run signoff-07, the project's checks and their failure demonstrations,
the hand-off views and the mode reports. No database was copied from
another run or variant.

The stage times follow, as the flow's stage log gives them.

=================  ==========  ==================================================
Stage              Time (s)    Notes
=================  ==========  ==================================================
synth              75
floorplan          51          die 4,025.28 x 1,810.62 um, 52.10% utilization
floorplan checks   20
place              372
place checks       189
place repair       128         49 BIST buffers beside the macro pin clusters
tree               1,431       five wide clock buffers split behind 16
global route       1,549       no overflow; hold repaired after the last clock
                               change
detailed route     2,962       no violation, no antenna net
routed repair      2,538       route-05: 258 nets touched, every signal net
                               routed again
routed repair      2,905       route-06: as route-05, with the group balance
                               and local buffers
fill, finish       98
GDS                1,130       seal ring and fill
timing reports     230         three stages, four modes, two corners
=================  ==========  ==================================================

2 Changes since route-04
========================

Each change below answers a miss of signoff-05.

- A frame start register for each lane (commit 8d71e40), in place of one
  for eight lanes. The six worst setup paths of signoff-05 ran from the
  copy for eight lanes to hand-off registers up to 2 mm away, through a
  fanout over 50.
- The flow's wire estimates and timing reports use sign-off's corners
  (section 3).
- A buffer beside each cluster of macro pins on the nets shared by three or
  more macros, ahead of placement repair (signoff-05: slew up to 0.72 ns at
  six BIST inputs).
- The tree stage repairs setup only. Hold is repaired first at global
  routing, after the last change to the tree, with a margin of 0.15 ns,
  and last on the extracted routed layout.
- The split of wide clock buffers (commit bdf08fd) ran in a whole build.
- The routed repair is on (section 4).
- The die is the frozen outline.

3 Flow timing against sign-off
==============================

On the database of route-04 the flow's extracted report read +0.36 ns of
setup and -0.05 ns of hold, where signoff-05 read -0.094 ns and -0.015 ns.
Sign-off's own scripts for that run show three differences, in the order
of their effect:

- Sign-off extracts once with the kit's rules and then scales capacitance
  by 1.12 for the slow corner and by 0.88 for the fast one, in the SPEF's
  unit line (``*C_UNIT 1.12 PF``). The flow read the SPEF unscaled at both.
- Sign-off times one corner in a session. The flow loaded both corners in
  one session.
- Sign-off resets the cut layers to the LEF's via resistances (20 ohm for
  Via1 to Via4) before extraction. The platform's settings had written a
  tenth of that into the database. The extractor gave the same SPEF with
  either, so this difference had no effect here.

``flow/parasitics.tcl`` now gives each corner the scaled capacitance in the
wire estimates and the LEF's via resistances, and the timing reports run
one corner a session on the scaled SPEF. With sign-off's SPEF of route-04
the report then read -0.094 ns of setup and -0.02 ns of hold, as sign-off
did. On route-06 the two agree as below.

==========  ===================  ===================  ===================  ===================
Mode        Flow setup, slow     Sign-off setup,      Flow hold, fast      Sign-off hold,
                                 slow                                      fast
==========  ===================  ===================  ===================  ===================
func        +0.531               +0.531               +0.021               +0.021
bist        +0.531               +0.531               +0.021               +0.021
capture     +1.481               +1.481               +0.112               +0.112
shift       +1.720               +1.720               +0.112               +0.112
==========  ===================  ===================  ===================  ===================

The remaining gap is under 1 ps in every mode. The flow reads the
platform's copy of the pad Liberty, whose timing equals the kit's.

4 Routed repair
===============

The routed repair of route-02 rerouted every net at a macro pin, 3,959 nets
in all, because the router had stopped on DRT-1010 at wires it could not
read back. Its first pass then found 423,765 violations against the wires
it kept. On route-04, rerouting only the 635 nets that the repair touched
stopped on the same error, in 65 nets that the repair had not touched:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2744.78, 1323.1)
     end=(2745.12, 1323.84), layer Metal2 on net net25899

The jogs are the router's own pin access to the macro pins, which lie off
the routing grid. The repair therefore removes every signal wire and routes
again from the global route, whose guides change only for the touched nets.
On route-04 that routed clean in the same passes as the first route
(12,748, 2,682, 1,919, 49 and 0 violations), and took setup from -0.094 to
-0.071 ns and hold from -0.015 to +0.008 ns.

The figures of route-05 and route-06 follow, all on sign-off's scaled
extraction with the flow's SDC.

==========================  ==========  ===========  ==========  ===========  ==========
Figure                      Before      route-05     route-05    route-06     route-06
                                        repaired     routed      repaired     routed
==========================  ==========  ===========  ==========  ===========  ==========
Setup (ns)                  +0.231      +0.449       +0.620      +0.323       +0.531
Hold (ns)                   -0.003      +0.055       +0.026      +0.052       +0.021
Nets touched                --          258          --          288          --
Router violations           0           --           0           --           0
Antenna nets                0           --           0           --           0
==========================  ==========  ===========  ==========  ===========  ==========

In route-06 the router's passes found 12,535, 2,574, 1,930, 13, 4, 4 and 0
violations, then 601, 58, 46 and 0, and 281, 36, 18 and 0 in the two rounds
after antenna repair.

5 signoff-06 and what route-06 changed
======================================

signoff-06 on route-05 passed every check that it reached except three.

.. code-block:: text

   fail rules/Min_Area/Metal2: 9062 in .../routing/violations.txt
   fail rules/Min_Area/Metal3: 700, Metal4: 148, Metal_Spacing/Metal2: 7,
        NS_Metal/Metal2: 2
   note: no wire has a patch: extract_parasitics drops them, so write the
        database and the DEF before it
   fail slew/func/slow_1p08V_125C: 7 pins over; worst
        u_core.group[3].u_conn_memory.u_sram/A_BIST_ADDR[5] 0.8633 ns
        (at most 0.5952)
   fail pending/*: nothing fails under the pending row phenakite:slack

The routed repair had written its database after its last extraction,
which drops the router's patches. It now writes the database first.
repair_design had left seven macro inputs over their slew limit at the
end of long shared nets; each such pin now gets a buffer beside it. Setup
and hold were met in every mode, so the slack row left the pending list.
``scripts/clock_skew.py`` read 3.50 ns of test-clock insertion from the
pad against 3.5 ns, set by the middle group, whose registers arrived
0.14 ns after the east group's on average once routed. The repair now
takes out the balance buffer ahead of the latest group's gate when that
group is 0.1 ns or more late, as it was here.

The repair also splits drivers over a fanout of 8, but it reads them from
the timer's report under the flow's SDC, where none was listed, while
repair_design found two and left them. Both remain in route-06.

6 Clock
=======

``scripts/clock_skew.py`` reads the figures below at the slow corner,
insertion counted from the clock pad's input.

The figures are late arrivals in ns, with sign-off's timing setup.

==============================  ===========  ===========  ===========  ===========
Figure                          route-05     route-05     route-06     route-06
                                core clock   test clock   core clock   test clock
==============================  ===========  ===========  ===========  ===========
Insertion from the pad, slow    3.46         3.50         3.35         3.39
Skew, slow                      0.55         0.55         0.45         0.45
Insertion from the pad, fast    1.58         1.59         1.53         1.55
Skew, fast                      0.30         0.30         0.26         0.26
==============================  ===========  ===========  ===========  ===========

In route-05 the middle group's registers spread from 3.39 to 3.76 ns, the
west group's from 3.30 to 3.49 ns and the east group's from 3.21 to
3.34 ns. Taking the balance buffer out ahead of the middle group's gate
moved its registers about 0.11 ns earlier. The latest register is
``u_core.lane[18].u_rx_lane.u_handoff.entry_valid_q[1]`` in both runs.

7 Sign-off
==========

signoff-07 ran whole on route-06 at ``-j 12`` with ``--record``, in 43
minutes:

.. code-block:: text

   SIGNOFF FAIL phenakite (not signed off): 27 passed; failed: drc;
     open: routing; not applicable: frozen, rebuilt, levels, faults, record
   fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler
     coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at
     (3200.00, 800.00) in phenakite
   fail top_layer: 54 nets above Metal5: core_clk on TopMetal2 at
     105.000 904.000 um, ... [open: tool: ...]

Every other check passed: slack in all four modes at three corners,
electrical, clocks, the routing rules, antenna, LVS (25 of 25), the main
DRC deck, equivalence, crossings, the power grid and IR drop, bench,
gate-level runs, coverage and mutants. The Metal3 window lies in the east
end region. route-04 passed the same deck, and route-06 has less Metal3
routing there; the fill step adds no Metal3 fill beyond its strips, which
is the fix that follows.

An earlier whole run on route-06 stopped itself at the slack and
electrical checks on two stale pending rows: the flow's own report had
counted antenna diodes in the fanout of two data nets, which sign-off
counts as capacitance. The rows were removed and the run was made again.

Power at the workload was 140.4 mW, of which 49.5 mW is in the clock, and
the static drop 0.56% (6.77 mV) on VSS. The project's checks all passed on
the route-06 database (run beside ``make signoff`` with the same
commands): four-state, utilization 52.10%, chain balance (1,509 to 1,510
flops), scan shift, hold buffers 2.28% of 1,067,444 um2, clock skew,
IR in shift (0.17% and 0.18%) and the top-layer check, and every check
failed on its damaged input. ``make views`` read back all 14 views.

8 Metal3 fill and signoff-08
============================

The fill step now puts Metal3 strips of 4 x 1 um and squares of 1 um in
the gaps between its 3 um tiles, as it did on Metal2 (commit 870b01f). The
GDS stage of route-06 ran again with it, in 1,828 s, and Metal3 came to
43.7% of the die, from 40.5%. The whole sign-off ran again on that GDS and
the unchanged database (signoff-08, ``-j 13``, ``--record``, 38 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2276 s
   SIGNOFF OPEN phenakite (not signed off): 28 passed; open: routing;
     not applicable: frozen, rebuilt, levels, faults, record

The one open item is ``routing:top_layer``, listed in ``signoff/pending``
as a fault of the command. The project's checks, views and reports were
not run again, since the database is the one they read; only the fill in
the GDS changed, and ``make views`` copies that GDS.
