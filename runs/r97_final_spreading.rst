=======================================================================
R97 to R119: sparser met4 straps, last spreading rounds at global route
=======================================================================

R68's global route ends with 47 gcell edges (48 tracks) over the adjusted
capacity, all of them over by one track and none short of real tracks.
R69 to R96 changed the floorplan and the placement and moved the overflow
between hot spots without bringing any draw to zero. These runs try two
other kinds of change: more capacity on met2 to met4 where the power grid
takes it (R97 to R99), and rounds at the very end of the global route
stage that work on the edges that are left (R100 to R118), and then carry
the result through ``make signoff`` (R115, R119). Runs R97 to R114 and
R116 to R118 are judged at the end of the global route stage, with setup
slack at ss_100C_1v60 and hold slack at ff_n40C_1v95 on global route
wires, from build/pd/reports/global_route.txt.

Sparser met4 straps (R97 to R99)
================================

Each met4 strap pitch of the grid (27.14 um) holds a VPWR and a VGND strap,
and each strap meets every met1 rail through a via stack whose met2 and
met3 pads block tracks in the gcells that hold a strap. The static drop is
0.047% against the 3% limit (R68), so the grid has room to spare. With the
met4 pitch at 54.28 um (flow/settings.tcl) the global router's derated
resources grow by 31,500 tracks on met2 (7%), 32,000 on met3 (8%) and
30,500 on met4 (11%) on seed 7 (R97 against R68, GRT-0053).

=====  ====  ===========  =============  ============  =========  =======
Run    Seed  First route  After repair   End of stage  Setup ns   Hold ns
=====  ====  ===========  =============  ============  =========  =======
R97    7     209          232            180           +0.351     +0.101
R98    8     1,101        1,275          1,072         +0.192     +0.101
R99    9     437          675            649           +0.359     +0.101
=====  ====  ===========  =============  ============  =========  =======

Against the present
flow's draws (47, 1,313 and 2,578) the mean falls from 1,313 to 634, but
the released seed rises from 47 to 180: the placer reads the new capacity
and places otherwise, and the overflow follows the draw as in R62 to R67.
The grid was not changed.

Last spreading rounds (R100 to R114)
====================================

The stage's spreading (14 rounds after the first route) works on the
crowded edges only, and repair and antenna repair follow it, each with an
incremental route that adds edges (R43's stage: 36 after spreading, 95
after repair, 47 at the end). These runs add rounds after antenna repair,
at every edge over capacity: each round gives the cells within 7 um of
such an edge one more empty site on each side, legalises with moves of at
most 10 um, and routes the moved cells' nets again. R100 to R103 run on
the clock tree databases of R68 (seed 7), R62 (seed 9, rebuilt on the
present flow) and R97 and R99 (the sparser grid); the rest as named.

=====  ============================================  ===========  ===================  =========
Run    Variant                                       Before       Rounds: best, end    Setup ns
=====  ============================================  ===========  ===================  =========
R100   seed 7, 12 rounds, up to 2 sites              47           18 (round 11), 18    +0.490
R101   seed 7, 30 rounds, up to 3 sites              47           35 (round 1), 100    -0.957
R102   seed 9, up to 3 sites                         2,578        1,820 after two      stopped
                                                                  rounds of 3,590
                                                                  cells
R103   R99's tree, 30 rounds, up to 3 sites          649          262 (round 23)       -0.945
R104   seed 7, up to 2 sites, best round kept        47           18 (round 11)        +0.490
R105   seed 7, up to 1 site, best round kept         47           26 (round 6)         +0.494
R106   R97's tree, up to 2 sites, best round kept    180          59 (round 23)        +0.307
R107   seed 7, 40 rounds, 2 sites raised to 5,       47           10 (round 24), 190   -0.302
       best round kept
R108   R97's tree, as R107                           180          48 (round 30), 282   -0.382
R109   R88's tree (spreading before the tree), as    63           10 (round 30), 21    +0.188
       R107
=====  ============================================  ===========  ===================  =========

R102 was stopped by hand after two rounds: each round padded about 3,590
cells and took several minutes, and the count stayed over 1,800.

The count moves up and down from round to round, and it runs away once the
padding of many cells adds up (R101, and R107 after round 24: 190 at round
40). R104 onward therefore keep the best round: a round that gives fewer
edges is kept, and at the end the rounds after the last kept one are taken
back with the router's trial (tools/README.rst, section Layout hooks). When
no cell near the remaining edges can take more padding, the limit rises by
one site, up to five (R107). An incremental route with nothing changed,
after the rounds are taken back, read the kept round's count in R104 to
R109 (18, 26, 59, 10, 48 and 10).

Two ways of working on the last edges alone, after R107's best round, made
the route far worse and were not kept:

- R110: a region adjustment of 0.5 (and 0.9) on the edges' layers over
  each edge left, with the cells inside those gcells moved by one site:
  the incremental route that followed read 895 to 925 edges (817 to 884),
  counted with the added adjustment.
- R111: moves of one, two or four sites either way of the cells within 0,
  3.5 or 7 um of the edges left, each a trial taken back when it did not
  lower the count: every route after a trial was taken back read 721 to
  911 edges, as R45 and R46 found.

Probes in a new session on a saved global route confirm that only the
stage's own session can do such work: on R68's database a cell moved by
one site and back changes no route, and one movable cell of each net over
the 47 edges moved by one site and legalised left 526 edges; on R107's
database one cell moved in each of the 18 gcells of the 10 edges left 303
to 397 edges.

R112 to R114 are the flow as first committed (commit 09e0d6a: R107's
rounds in flow/global_route.tcl, flow/stage_tools.tcl spread_to_best):

=====  ====  ========================  =====================  =========
Run    Seed  After antenna repair      Best round, kept       Setup ns
=====  ====  ========================  =====================  =========
R112   7     47                        10 (round 24)          -0.302
R113   8     1,313                     640 (round 30)         -4.342
R114   9     2,578                     1,202 (round 23)       stage stopped
=====  ====  ========================  =====================  =========

In R114 the routes read again after the take-back gave 1,225 edges against
the kept round's 1,202, and the stage's check stopped it, as it must; the
take-back is therefore exact on seed 7 but not on every draw. The same
check, given a kept count one too high on R112's run, stopped the stage
with "the kept routes read 10 edges over capacity, the kept round 11".

R115: make signoff on the first version
=======================================

``make signoff`` on a clean clone of commit 09e0d6a, then again in the same
build folder after each fix below (the stages whose inputs changed ran
again), found three faults that the new layout brought out:

- The ECO stage's placement check failed on ANTENNA_51, a diode that the
  router placed in the one-site gap between two and2_0 cells, whose
  padding the ECO stage sets. The detail route stage now legalises with
  that padding after antenna repair and routes a moved cell's nets again
  (one net on R119's layout).
- The ECO stage's trunk width step stopped on "names no widened trunk
  net": the router's check names nets with escaped brackets
  (``g_pipe\[1\]...``), and the step compared those names with the
  database's as they were. It now compares both without escapes. The
  fault lay in the step since R68, whose layout had no violation naming
  such a net.
- With both mended the ECO stage ended with setup failing by 0.401 ns at
  ss_100C_1v60, three limit checks failing, hold +0.005 ns at
  ff_n40C_1v95, six nets detoured about 1.8 mm for 125 to 442 um of
  half-perimeter (routed again, then taken back with the step since one
  check failed), and the trunk width taken back. The last rounds had moved
  cells of late paths in the area band: setup at global route fell from
  +0.514 ns after repair to -0.302 ns. The sign-off run was stopped.

So the rounds now leave in place every cell on the worst path to an
endpoint with less than 1.0 ns of setup slack at ss_100C_1v60 on global
route wires (flow/closing_settings.tcl, last_spread_slack; commit
ac0ce9e):

=====  ====  =====================  ==============  =====================  =========
Run    Seed  After antenna repair   Cells in place  Best round, kept       Setup ns
=====  ====  =====================  ==============  =====================  =========
R116   7     47                     6,789           17 (round 15)          +0.493
R117   8     1,313                  9,498           534 (round 40)         -3.608
R118   9     2,578                  4,779           1,210 (round 26)       stage stopped
=====  ====  =====================  ==============  =====================  =========

On seed 7 the rounds keep their setup (+0.493 ns against +0.514 before
them). On seed 8, whose setup already failed at global route (-0.585 ns in
R58), they lose 3 ns more; in R118 the routes read again gave 1,249 edges
against 1,210 and the stage stopped.

R119: make signoff
==================

``make signoff`` on a clean clone of commit ac0ce9e, with an empty build
folder, HOME empty and THREADS=4, took 48 minutes. The global route stage
reads as R116 (174 edges after the first route, 95 after repair, 47 after
antenna repair; 6,789 cells kept in place; round 15 kept):

.. code-block:: text

     last spreading round 15:    50 cells padded,   17 edges over capacity,   17 tracks, kept
   last spreading round kept                                  15
   gcell edges over capacity                                  17
     tracks over capacity                                     17
     crowded edges, summed usage over summed capacity           17

Detailed routing ends with no router violation and no antenna fault (two
nets routed again after the diodes' legalisation). The ECO stage settles
its clock balance in three repair rounds (clk 2.739 to 3.272 ns), routes
the two nets that detailed routing led round an area memory again (net1713
and net27024, as in R61), gives the trunk rule's width back to 2,089
segments on 390 nets (133 left at the default width), and ends with every
ECO check passing (setup +0.046 ns at ss_100C_1v60 and hold +0.059 ns at
ff_n40C_1v95 on its own extraction).

The sign-off command passes 28 checks and fails the record alone:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 262 s
   PASS  clocks       16 of 16 items passed, 513 s
   PASS  routing      6 of 6 items passed, 870 s
   PASS  lvs          11 of 11 items passed, 1381 s
   PASS  drc          3 of 3 items passed, 1952 s
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 15660, recorded as 15658 (within 0.02)
   SIGNOFF FAIL hydraulic_engine (not signed off): 28 passed; failed: record

Setup slack is +0.269 ns, hold +0.060 ns at ff_n40C_1v95, power 123.27 mW
(an estimate), 70,137 endpoints timed and 15,660 excepted. The record held
R68's figures; the layout adds two excepted endpoints, as R25's did against
R40's (runs/r40_clean_signoff.rst). The project's checks on the same
layout:

.. code-block:: text

   PASS insertion delay clk                3.273 ns, limit 3.50 ns
   PASS skew clk                           0.534 ns (2.739 to 3.273 ns), limit 0.60 ns
   PASS insertion delay pclk               0.783 ns, limit 3.50 ns
   PASS clock transition                   0.477 ns worst of 19601 pins, 0 over the 0.50 ns limit, 0 without a transition
   PASS trunk rule assigned                0 of 795 trunk nets without a rule of met3 0.60/0.60 um, met4 0.60/0.60 um
   FAIL trunk wiring                       48 of 795 trunk nets off the rule, 0 not routed
   SCAN SHIFT PASS: 8 chains
   FOUR STATE PASS
   28 passed, 0 failed

Insertion margin is 0.227 ns (R68: 0.220 ns) and hold at ff_n40C_1v95
+0.060 ns (R68: +0.067 ns). The trunk wiring check fails on 48 of 795
trunk nets against R68's 36 of 783 (the ECO stage's balance ends with 12
more trunk nets than in R68): 26 nets with wire off met3 and met4 only
(17 in R68), 20 with narrow wire only (18) and 2 with both (1). The
classes and their causes are those of R68 (runs/r68_trunk_width.rst); the
layout has more via stacks landed beyond the pin-access reach.

``scripts/route_detours.py`` on R119's final DEF lists no net over four
times its half-perimeter (largest ratio 3.43, net23758, 212.6 um for 62.0
um) and at most 835.3 um of wire beyond a half-perimeter (net20994), as on
R68 (3.16 and 861.9 um).

R120: the record from R119's layout
===================================

``signoff run signoff/hydraulic_engine.toml --record`` then ran in the same
clone and build; in 42 minutes it ended

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hydraulic_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with the same figures as R119 (setup +0.269 ns, hold +0.060 ns, power
123.27 mW, 70,137 endpoints timed and 15,660 excepted). runs/signoff.csv
holds the figures that it wrote.

``make views``, ``make timing-reports``, ``make picture`` and ``make
congestion-map`` ran in the same build with VIEW_RUN=R119; the map of the
global route is runs/images/r119_congestion.png (R42's, the global route
of R68, is runs/images/r42_congestion.png).

R121: make signoff with the record
===================================

Commit 92ef2c5, with R120's record, was cloned into an empty folder and
``make signoff THREADS=4`` ran in 58 minutes with an empty HOME. The
global route stage ends at 17 edges (round 15 kept), as in R119, and:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS hydraulic_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's checks read as in R119 (insertion 3.273 ns, skew 0.534 ns,
transition 0.477 ns, scan shift, four-state and 28 floorplan and scan
targets pass; trunk wiring 48 of 795 fails), and make exits 2.

Not run on this layout: ``signoff run --release``. Release 1.3 (R68) stays the release.

Findings
========

- The rounds at the end of the stage lower the count by a third to two
  thirds on every draw tried (47 to 10 to 18 on seed 7, 1,313 to 534 or
  640 on seed 8, 2,578 to about 1,200 on seed 9), but no draw reached zero:
  the last edges lie where R43 and R52 placed the cause, at the east end of
  the band between the area memories, whose traffic of about 210 nets
  leaves by one end, and moving the band's cells does not lower that
  traffic.
- On seeds 8 and 9 the rounds are no fix: they cost setup or end in a
  routed state that the take-back does not restore exactly, which the
  stage's check stops on. These are weaknesses of the step, listed here.
- Sparser met4 straps give the router 7 to 11% more resources on met2 to
  met4 and halve the mean over three draws, but on the released seed the
  placement they lead to routes worse. A grid with room to spare stays an
  option for a floorplan that is changed anyway.
