.. ------------------------------------------------------------------
.. index.rst      Table of the flow runs
.. ------------------------------------------------------------------

=========
Flow runs
=========

1 Runs
======

Each run of the physical flow is listed below with the stage it reached.
Slacks are the flow's own for the func mode, setup at the slow corner and
hold at the fast one. Up to place-02 they were taken before any timing
repair with ideal clocks. From place-03 on they follow the repair of the
stage reached, with ideal clocks before the tree and propagated clocks
after it, and with the parasitics of that stage, so they are estimates
until the layout is extracted. Overflow is the global router's, where it
ran. Area is the standard-cell area, macros excluded.

==========  ==================  ========  ========  =========  ========  =====  ==========  ===========================
Run         Stage reached       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)  Record
==========  ==================  ========  ========  =========  ========  =====  ==========  ===========================
place-01    Global placement    --        --        --         0         --     805,189     place-01.rst
place-02    Global placement    -1.66     -10.10    -0.59      --        --     859,309     place-01.rst
place-03    Detailed placement  -1.50     -143.42   -0.23      --        --     --          place-03.rst
place-04    Detailed placement  -0.53     -0.76     -0.21      --        --     --          place-03.rst
cts-01      Clock tree          -0.88     --        --         --        --     --          cts-01.rst
cts-02      Clock tree          0.07      0.00      0.07       --        --     1,002,460   cts-01.rst
cts-03      Clock tree          0.20      0.00      0.08       --        --     1,029,579   cts-03.rst
cts-04      Clock tree          --        --        --         --        --     --          cts-03.rst
cts-05      Clock tree          0.17      0.00      0.08       --        --     1,035,676   cts-05.rst
route-01    GDS                 -3.86     -46.75    -0.06      0         0      1,043,873   route-01.rst
place-05    Placement repair    +0.34     0.00      --         --        --     911,027     place-05.rst
signoff-01  Timing sign-off     -4.98     -102.9    -0.21      --        --     --          signoff-01.rst
place-06    Placement repair    +0.93     0.00      --         --        --     --          cts-06.rst
cts-06      Global route        --        --        --         35        --     --          cts-06.rst
cts-07      Global route        --        --        --         11        --     --          cts-06.rst
cts-08      Global route        -0.78     --        -0.67      0         --     --          cts-06.rst
cts-09      Clock tree          +0.64     0.00      +0.08      --        --     --          cts-06.rst
grt-02      Global route        -0.89     -9.28     -0.50      0         --     --          route-02.rst
route-02    GDS                 -2.28     -33.89    -0.37      0         0      1,097,955   route-02.rst
signoff-02  Whole sign-off      -2.82     -63.56    -0.37      --        --     1,097,955   signoff-02.rst
cts-10      Clock tree          +0.69     0.00      +0.08      --        --     --          cts-10.rst
cts-11      Clock tree          +0.63     0.00      +0.08      --        --     --          cts-10.rst
signoff-03  Whole sign-off      -2.82     -63.56    -0.37      --        --     1,097,955   signoff-03.rst
place-07    Placement repair    +0.78     0.00      --         --        --     --          route-03.rst
cts-12      Clock tree          +0.63     0.00      +0.08      --        --     --          route-03.rst
grt-03      Global route        +0.07     0.00      +0.08      0         --     --          route-03.rst
route-03    GDS                 -0.34     -2.46     +0.02      0         0      1,052,416   route-03.rst
signoff-04  Whole sign-off      -0.77     -10.53    +0.02      --        --     1,052,416   route-03.rst
cts-13      Clock tree          +0.63     0.00      -0.03      --        --     --          route-04.rst
grt-04      Global route        +0.31     0.00      -0.06      0         --     --          route-04.rst
route-04    GDS                 +0.36     0.00      -0.05      0         0      1,053,903   route-04.rst
signoff-05  Whole sign-off      -0.09     -0.50     -0.02      --        --     1,053,903   route-04.rst
place-08    Placement repair    +0.72     0.00      --         --        --     --          route-05.rst
cts-14      Clock tree          +0.52     0.00      --         --        --     --          route-05.rst
grt-05      Global route        +0.39     0.00      +0.07      0         --     --          route-05.rst
route-05    GDS                 +0.62     0.00      +0.03      0         0      --          route-05.rst
signoff-06  Whole sign-off      --        --        --         --        9,919  --          route-05.rst
route-06    GDS                 +0.53     0.00      +0.02      0         0      1,067,444   route-05.rst
signoff-07  Whole sign-off      +0.53     0.00      +0.02      --        1      1,067,444   route-05.rst
signoff-08  Whole sign-off      +0.53     0.00      +0.02      --        0      1,067,444   route-05.rst
route-07    GDS                 +0.53     0.00      +0.02      0         0      1,067,444   route-08.rst
signoff-09  Whole sign-off      +0.53     0.00      +0.02      --        0      1,067,444   route-08.rst
cts-15      Clock tree          +0.49     0.00      --         --        --     --          cts-15.rst
cts-16      Clock tree          +0.36     0.00      --         --        --     --          cts-15.rst
cts-17      Clock tree          +0.45     0.00      --         --        --     --          cts-15.rst
cts-18      Clock tree          +0.37     0.00      --         --        --     --          cts-15.rst
cts-19      Clock tree          +0.49     0.00      --         --        --     --          cts-15.rst
cts-20      Clock tree          +0.50     0.00      --         --        --     --          cts-15.rst
cts-21      Clock tree          +0.72     0.00      -0.46      --        --     --          route-08.rst
place-09    Placement repair    +1.05     0.00      --         --        --     --          route-08.rst
cts-22      Clock tree          +0.82     0.00      -0.50      --        --     --          route-08.rst
grt-06      Global route        -0.18     -0.22     -0.28      0         --     --          route-08.rst
cts-23      Clock tree          +0.64     0.00      -0.66      --        --     --          route-08.rst
cts-24      Clock tree          +0.56     0.00      -1.06      --        --     --          route-08.rst
route-09    GDS                 +0.58     0.00      +0.06      0         0      --          release-1.1.rst
signoff-10  Whole sign-off      +0.58     0.00      +0.06      --        0      --          release-1.1.rst
cts-25      Clock tree          +0.49     0.00      -0.86      --        --     --          release-1.1.rst
route-10    GDS                 +0.78     0.00      +0.07      0         0      971,112     release-1.1.rst
signoff-11  Whole sign-off      +0.78     0.00      +0.07      --        0      971,112     release-1.1.rst
route-11    GDS                 +0.78     0.00      +0.07      0         0      971,112     release-1.1.rst
signoff-12  Whole sign-off      +0.78     0.00      +0.07      --        0      971,112     release-1.1.rst
route-12    GDS                 +0.78     0.00      +0.07      0         0      971,112     release-1.2.rst
eco-01      ECO, GDS            +0.22     0.00      +0.07      --        --     --          release-1.2.rst
signoff-13  Whole sign-off      +0.22     0.00      +0.07      --        4      --          release-1.2.rst
eco-02      ECO, GDS            +0.78     0.00      +0.07      --        --     --          release-1.2.rst
signoff-14  Whole sign-off      +0.78     0.00      +0.07      --        4      974,630     release-1.2.rst
eco-03      ECO, GDS            +0.78     0.00      +0.07      --        --     --          release-1.2.rst
signoff-15  Layout checks       --        --        --         --        0      --          release-1.2.rst
eco-04      ECO, GDS            +0.78     0.00      +0.07      --        --     --          release-1.2.rst
signoff-16  Whole sign-off      +0.78     0.00      +0.07      --        0      971,112     release-1.2.rst
signoff-17  Whole sign-off      +0.78     0.00      +0.07      --        0      974,630     release-1.2.rst
route-14    Global route        --        --        -0.95      --        --     --          cts-26.rst
cts-26      Clock tree          +0.69     0.00      -0.91      --        --     --          cts-26.rst
cts-27      Clock tree          -0.25     --        -0.29      --        --     --          cts-26.rst
cts-28      Clock tree          --        --        --         --        --     --          cts-26.rst
cts-29      Clock tree          +0.02     0.00      -0.24      --        --     --          cts-26.rst
route-15    Routed repair       -1.61     -4.84     -0.06      0         0      --          release-2.0.rst
route-16    GDS                 -0.12     -0.41     +0.05      0         0      1,043,728   release-2.0.rst
signoff-18  Whole sign-off      -0.12     -0.41     +0.05      --        0      1,043,728   release-2.0.rst
route-17    GDS                 -0.83     -0.83     +0.06      0         0      1,038,269   release-2.0.rst
signoff-19  Whole sign-off      -0.83     -0.83     +0.06      --        1      1,038,269   release-2.0.rst
route-18    Routed repair       +0.20     0.00      +0.06      0         --     --          release-2.0.rst
route-19    GDS                 +0.21     0.00      +0.04      0         0      1,038,122   release-2.0.rst
signoff-20  Whole sign-off      +0.21     0.00      +0.04      --        0      1,038,122   release-2.0.rst
route-20    GDS                 +0.21     0.00      +0.04      0         0      1,038,122   release-2.0.rst
signoff-21  Whole sign-off      +0.21     0.00      +0.04      --        0      1,038,122   release-2.0.rst
metal-01    Metal change        +0.21     0.00      +0.04      --        0      1,038,122   release-2.1.rst
signoff-22  Whole sign-off      +0.21     0.00      +0.04      --        0      1,038,122   release-2.1.rst
metal-02    Metal change route  --        --        --         --        --     --          release-2.1.rst
metal-03    Metal change        +0.21     0.00      +0.04      --        --     1,038,122   release-2.1.rst
metal-04    Metal change route  --        --        --         --        --     --          release-2.1.rst
metal-05    Metal change route  --        --        --         --        --     --          release-2.1.rst
metal-06    Metal change        +0.21     0.00      +0.04      --        0      1,038,122   release-2.1.rst
signoff-23  Whole sign-off      +0.21     0.00      +0.04      --        0      1,038,122   release-2.1.rst
metal-07    Metal change route  --        --        --         --        --     --          release-2.1.rst
metal-08    Metal change        +0.21     0.00      +0.04      --        --     1,038,122   release-2.1.rst
route-21    GDS                 +0.21     0.00      +0.04      0         0      1,038,122   release-2.1.rst
signoff-24  Whole sign-off      +0.21     0.00      +0.04      --        0      1,038,122   release-2.1.rst
metal-09    Metal change        +0.21     0.00      +0.04      --        0      1,038,122   release-2.1.rst
signoff-25  Whole sign-off      +0.21     0.00      +0.04      --        0      1,038,122   release-2.1.rst
place-10    Placement repair    +0.24     0.00      -0.23      --        --     948,430     trial-150.rst
cts-30      Global route        -0.52     -1.48     -0.13      0         --     --          cts-30.rst
cts-31      Global route        -1.35     -14.22    -0.07      0         --     --          cts-30.rst
cts-32      Global route        -0.40     -1.61     -0.03      0         --     --          cts-30.rst
cts-40      Global route        -0.52     -1.48     -0.13      0         --     1,037,973   cts-40.rst
cts-41      Global route        -0.19     -1.80     -0.04      0         --     1,038,109   cts-40.rst
cts-42      Global route        -0.36     -2.39     -0.13      0         --     1,033,985   cts-40.rst
cts-50      Global route        -0.41     -0.97     +0.00      0         --     991,894     cts-50.rst
route-22    GDS                 +0.14     0.00      +0.05      0         0      1,072,769   route-22.rst
signoff-26  Whole sign-off      +0.97     0.00      +0.05      --        0      1,072,769   route-22.rst
signoff-27  Whole sign-off      +0.14     0.00      +0.05      --        0      1,072,769   route-22.rst
signoff-28  Clocks              --        --        --         --        --     --          route-22.rst
signoff-29  Clocks              --        --        --         --        --     --          route-22.rst
signoff-30  Whole sign-off      +0.97     0.00      +0.05      --        0      1,072,769   route-22.rst
signoff-31  Whole sign-off      +0.14     0.00      +0.05      --        0      1,072,769   route-22.rst
route-23    GDS                 +0.07     0.00      +0.05      0         0      1,072,762   route-23.rst
signoff-32  Whole sign-off      +0.91     0.00      +0.05      --        0      1,072,762   route-23.rst
signoff-33  Whole sign-off      +0.07     0.00      +0.05      --        0      1,072,762   route-23.rst
route-24    GDS                 +0.10     0.00      +0.05      0         0      1,069,180   route-24.rst
signoff-34  Whole sign-off      +0.93     0.00      +0.05      --        0      1,069,180   route-24.rst
signoff-35  Whole sign-off      +0.10     0.00      +0.05      --        0      1,069,180   route-24.rst
route-25    GDS                 +0.01     0.00      +0.05      0         0      1,068,800   route-25.rst
signoff-36  Whole sign-off      +0.85     0.00      +0.05      --        0      1,068,800   route-25.rst
signoff-37  Whole sign-off      +0.01     0.00      +0.05      --        0      1,068,800   route-25.rst
==========  ==================  ========  ========  =========  ========  =====  ==========  ===========================

The slacks of place-01 were not kept. Its overflow comes from a trial
global route of its placement outside the flow. The slacks of route-01 and
route-02 are taken on the extracted layout, and their DRC count is the
router's. The area of route-02 is the cell area that the hold-buffer check
reads, fill cells excluded. The slacks of cts-08 and grt-02 are those of
the global route's parasitics after its repair. The hold of cts-13 is
taken after its balance on a trial global route, which follows the
tree's hold repair.

The slacks of route-05 and route-06 are the flow's reports, which time
each mode at each corner in a session of its own on the extracted layout
with sign-off's capacitance scale. cts-14 repairs no hold, which waits for
global routing. The DRC count of signoff-06 is the routing rules' markers
of its run, which was stopped before the kit's decks. signoff-08 ran on
the database of route-06 with Metal3 fill added in the GDS.

route-07 is release 1.0 built again from a clean checkout of commit
81d0160, and signoff-09 its whole sign-off, whose DRC and LVS ran again
once the GDS was complete. cts-15 to cts-19 start from the placed
database of release 1.0 and cts-20 from RTL with register clock gates, and
none of them repairs hold. cts-21 is a trial of the gates' tree from an
earlier state of the scripts, and place-09, cts-22 and grt-06 are the
stages of route-08, which was stopped after global routing. The hold of
cts-21 and cts-22 is taken before the hold repair of global routing, and
that of grt-06 is the slow corner's, where it failed. cts-23 is a
trial on the placement of route-08 after it was stopped, and so is cts-24,
whose hold is taken before any hold repair.

route-09 to route-11 are release 1.1's layouts, each from a clean checkout
(``runs/release-1.1.rst``). signoff-10, the sign-off of route-09, failed
on the electrical check. cts-25 was stopped after the tree, and its hold is
taken before any hold repair. route-10 had the routed repair's second
round pulled in before that stage, and route-11, a clean checkout of
commit a351b7a, is release 1.1, with signoff-12 its sign-off.

route-12 is release 1.1 built again by ``make`` in a clean checkout of
commit 40e4d31, and its final DEF, netlist and chain map equal route-11's.
eco-01 to eco-04 are release 1.2's ECO on release 1.1's final database
(``runs/release-1.2.rst``). Their slacks are the ECO stage's own, on its
extraction with sign-off's capacitance scale, and their DRC count is that
of the sign-off run after them. eco-01 to eco-03 are trials on the
database of route-11. signoff-13 failed equivalence, LVS and the routing
rules, signoff-14 the routing rules and DRC, and signoff-15 ran only the
layout checks and the goals. eco-04 is the ECO of release 1.2, built on
route-12 by the release's ``make signoff``, whose sign-off runs are
signoff-16 (release 1.1's configuration on route-12) and signoff-17 (the
ECO's configuration on eco-04).

route-14 is release 2.0's first release run (commit 3e543f6), stopped in
global routing with DRT-9419 after its hold repair held at -0.95 ns, the
figure given as its hold. cts-26 to cts-29 are release 2.0's tree runs
(``runs/cts-26.rst``): the setup and hold of cts-26 are the flow's on the
placement estimate (hold at slow), those of cts-27 too (hold the worse of
the two corners), and those of cts-29 the trial route's after its repair;
cts-28 was stopped after its balance. route-15 (commit ede508f) was
stopped in its routed repair's second round, and its slacks are the
repair's own after its first routing. route-16 (commit a2ace25) is
release 2.0's first whole build, with signoff-18 its sign-off, which ended SIGNOFF FAIL
(``runs/release-2.0.rst``). route-17 (commit c406003) routes on the
platform's tracks, with signoff-19 its sign-off (SIGNOFF FAIL, one DRC
marker). The trials of placement and global routing
that led to release 2.0's routability-driven placement and channel mouths
were not given run names here; their figures are in the commit messages
of commits 0a3462e and cc04fc6.

route-18 (commit e87436a) was stopped in its routed repair's
third round; its slacks are those after round 2. route-19 (commit 36bba27)
is release 2.0 from route-17's detailed route, with signoff-20 its
sign-off (SIGNOFF OPEN, only the tool row open). route-20 is the release
run of release 2.0: ``make signoff`` in a clean clone of commit 36bba27
with an empty build folder, whose final database is identical to
route-19's; its GDS stage stopped on the locale, and the clone, brought to
commit d623b44, built the GDS and ran signoff-21 (SIGNOFF OPEN, only the
tool row open, the lock not applicable in the clone).

metal-01 to metal-08 are the trials of release 2.1's metal-only change on
route-19's final database, each a flow variant of its own in the
development build folder (``runs/release-2.1.rst``, Section 4). Their
slacks are the finish stage's on the extraction. metal-02, metal-04,
metal-05 and metal-07 were stopped after their route stage. signoff-22
judged metal-01 and signoff-23 metal-06 with the change's own
configuration.

route-21, signoff-24, metal-09 and signoff-25 are the release run of
release 2.1: ``make signoff`` in a clean clone of commit 0ab2d89 with an
empty build folder, run once without a stop. route-21 is release 2.0
built in an archive of its commit, with the databases of route-19, and
signoff-24 its sign-off there (SIGNOFF OPEN, only the tool row open, the
lock not applicable in the archive). metal-09 is the change on route-21's
final database, and signoff-25 its sign-off (SIGNOFF OPEN, only the tool
row open).

cts-30 to cts-32 are trials of the clock tree of the next base at the
150 MHz grade (``runs/cts-30.rst``), from the same placement of the
current RTL, stopped after global routing. Their slacks are the flow's
reports of the global-route database on its own route, hold at fast.

cts-40 to cts-42 are trials of the hold repair of the next base at the
150 MHz grade (``runs/cts-40.rst``), from the same placement, stopped
after global routing. Their slacks are taken as for cts-30, and
their area is the cell area of the global-route database that the
hold-buffer check reads, spares included.

cts-50 takes the clock tree of cts-32 and the hold repair of cts-42
together through global routing (``runs/cts-50.rst``), from the same
placement. Its slacks are taken as for cts-30, and its area as for cts-40.

route-22 is the release 3.0 base, laid out once at the 150 MHz grade
(``runs/route-22.rst``); its slacks are the routed repair's last figures
on the extraction. signoff-26 judges it with the 133.33 MHz configuration
and signoff-27 with the 150 MHz one; their slacks are the command's, at
7.5 and 6.666 ns. Its area is the command's cell area. signoff-28 and
signoff-29 run the clocks check alone on route-22 with the shift
sequencer listed as a timing offset, at the two grades, and signoff-30 and
signoff-31 are whole sign-offs with that listing.

route-23 is the release 3.0 base laid out again with the output timer
that follows settled lanes and the scan grouping that keeps a gate's flops
in its group (``runs/route-23.rst``), by ``make signoff`` in one piece;
its slacks are the routed repair's last figures on the extraction.
signoff-32 and signoff-33 are the same command's sign-offs of it at
7.5 and 6.666 ns, and its area is the command's cell area.

route-24 is the release 3.0 base laid out with the aligner that flags
only the header starts that the sender timed, spare cells fixed after
placement, soft blockages over the column channels and the revision tie
pairs joined in the routed repair (``runs/route-24.rst``); its slacks are
the routed repair's last figures on the extraction. signoff-34 and
signoff-35 are its sign-offs at 7.5 and 6.666 ns, and its area is the
command's cell area.

route-25 is route-24's layout flow run again with a core ring of 8.5 um
lines 5 um apart, which the kit's rule TM2.bR asks (``runs/route-25.rst``);
its slacks are the routed repair's last figures on the extraction.
signoff-36 and signoff-37 are its sign-offs at 7.5 and 6.666 ns, and its
area is the command's cell area.
