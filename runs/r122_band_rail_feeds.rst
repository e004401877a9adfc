======================================================================
R122 to R145: routing again, fewer rail feeds, the release run on R121
======================================================================

R119 and R121 end the global route stage with 17 gcell edges (17 tracks)
over the adjusted capacity, at the east end of the band between the area
memories and near the north-east corner of the cam memory. These runs try
two changes at the global route stage that leave the placement as it is:
routing the nets over the remaining edges again after each of the last
spreading rounds, and taking out some of the rail via stacks in the area
band, whose pads take the tracks that the band lacks. Each run is the
global route stage alone on the clock tree database of R121 (R119's
placement and tree, seed 7), THREADS=4, from commit 8387fca with the
variant's edits, judged at the end of the stage with setup slack at
ss_100C_1v60 and hold slack at ff_n40C_1v95 on global route wires
(build/pd/reports/global_route.txt). R135 runs the whole flow from the
floorplan instead.

What the band carries
=====================

``write_global_route_segments`` on R121's global route, cut at x = 472 um
between y = 483.8 and 555.5 um (the band's height), counts 190 nets with
horizontal wire across the cut (107 on met1 and 83 on met3); at x = 300 um
the count is 172, at 510 um (east of the band) 153. Of the 190, 20 join a
pin of u_area_0; the other 170 are logic nets, 167 of them end within
88 um east of the cut and 135 have every pin inside the band's height: the
band's logic and the logic just east of its mouth form one cluster that
the band stretches out east to west. Two clock trunk nets with the trunk
rule (clk_region_4_net and clk_region_6_net) cross the mouth on met3.

The horizontal capacity of a gcell edge in the band reads 13 to 24 tracks
in the congestion reports, lowest in the gcells that hold a met4 strap:
each strap meets every rail of its net through a stack of vias from met1
to met4 whose met2 and met3 pads take tracks. The rails there carry under
a microampere per micron (123 mW at 1.8 V spread over the cell rows), so a
rail fed every 108 um instead of every 27 um drops well under a millivolt
more.

Routing again after each round (R122 to R125)
==============================================

R122 is the present stage, for reference. From R123 on, the nets named
over the edges still over capacity have one sink pin disconnected and
connected again, and an incremental route follows; the router then takes
the nets round the congestion again in a few more passes (tools/README.rst,
section Router behaviour).

=====  ==================================================  =============  ================  ========  =======
Run    Variant                                             After antenna  End of stage      Setup ns  Hold ns
=====  ==================================================  =============  ================  ========  =======
R122   present stage                                       47             17 (round 15)     +0.493    +0.099
R123   eight such routes after antenna repair, then the    47             12 (round 35)     +0.489    +0.099
       rounds
R124   one such route after antenna repair and one after   47             9 (round 25)      +0.488    +0.099
       each round
R125   as R124, with every net whose pins span the         47             9 (round 25)      +0.488    +0.099
       remaining edges too (up to 1,946 nets)
=====  ==================================================  =============  ================  ========  =======

In R123 the first such route took 47 edges to 35 and the seven after it
changed nothing. R125 routed up to four times as many nets as R124 and
gave the same count after every round.

Fewer rail feeds (R126 to R137)
===============================

Each variant with R124's routing. The band is the rectangle between
u_area_1's top and u_area_0's bottom over their common width (x 20.24 to
500.02 um, y 483.8 to 555.5 um); straps are counted from the core's west
edge for each of VPWR and VGND, and "every n-th" keeps the stacks of the
straps whose count is a multiple of n.

=====  ==================================================  =============  ================  ========  =======
Run    Stacks kept                                         After antenna  End of stage      Setup ns  Hold ns
=====  ==================================================  =============  ================  ========  =======
R126   every 2nd strap in the band                         65             8 (round 21)      +0.302    +0.101
R127   every 3rd strap in the band                         67             3 (round 18)      +0.429    +0.101
R128   every 2nd strap over the whole core                 48             5 (round 29)      +0.329    +0.099
R129   every 3rd strap over the whole core                 100            16 (round 17)     +0.124    +0.097
R130   every 2nd over the core, every 4th in the band      140            18 (round 35)     -0.049    +0.097
R131   every 4th strap in the band                         49             2 (round 17)      +0.326    +0.098
R132   every 2nd over the core, every 3rd in the band      106            18 (round 40)     +0.140    +0.095
R133   the westmost strap alone in the band                46             6 (round 10)      +0.334    +0.099
R134   every 8th strap in the band                         46             2 (round 23)      +0.358    +0.099
R137   all in the band's west 280 um, none east of it      62             4 (round 29)      +0.443    +0.098
=====  ==================================================  =============  ================  ========  =======

Seven of the ten variants end below R124's 9 edges. The three others
thin the whole core to every third strap or combine it with the band
(R129, R130, R132): the room added everywhere changes the routes that
repair works on, the count after repair rises to 108 to 216, and the stage
ends at 16 to 18. Which variant ends lowest is not ordered by the room it
adds: the rounds still move the count up and
down by a few edges, and the edges left in R131 and R134 lie in the gcell
column (x 462.3 to 469.2 um) of a VGND strap whose stacks both keep.

R135 thinned the band as R133 does, but at the power grid stage: the
placer's routability estimate reads the grid, the placement differs from
the first cell on, and the stage ends with 768 edges after the first
route and 226 at its end. Thinning therefore stays at the global route
stage, after placement and the clock tree.

Probes on the stage's result
============================

- On R134's database in a new session, the stacks in and round the
  gcells of the two edges left were destroyed (35 shapes): the next
  incremental route read 2 edges and 2 tracks for 2 and 3. The same on
  R131's (20 shapes) read 2 edges and 2 tracks. Capacity follows the
  shapes at once, but a track or two is not enough.
- The last spreading rounds run again in a new session on those
  databases either changed nothing (R134) or ended far worse (R133: 467
  edges at the third round).
- R136: R131 with each round that is not better taken back at once, so
  that every round starts from the best one: the route after the first
  take-back read 685 edges, and the stage stopped.
- R138: R131 with a plain incremental route with nothing changed in place
  of the disconnected and connected sink pins: 4 edges (round 15). R139:
  the committed form of R131 (flow/stage_tools.tcl, route_again and
  thin_band_rail_feeds; flow/closing_settings.tcl, band_rail_feed_every):
  2 edges at round 17, as R131, with the same figures.

Detailed routing and the ECO stage
==================================

The stages after global routing ran on the lowest counts (detailed
routing, then the ECO stage, THREADS=4, each in the variant's folder).
Detailed routing ends clean on each. The ECO stage then has to balance
the routed clock tree again, and on every variant with fewer rail feeds
it does not settle: each round's balance reads the latest arrival a
little lower before routing, and after routing it comes out later than
the round before, until the six rounds are spent.

=====  ===========  =========================  ==========================================
Run    Global       clk arrivals after the     ECO checks at the end
       route edges  ECO stage (ns)
=====  ===========  =========================  ==========================================
R124   9            2.733 to 3.260             all pass; setup +0.003 ns, hold +0.063 ns
                                               at ff_n40C_1v95 on the ECO's extraction
R127   3            2.963 to 3.554             clock (insertion), transition
R131   2            2.933 to 3.695             clock (insertion, skew 0.762 ns), hold
                                               -0.006 ns at ff_n40C_1v95, one net led
                                               1.8 mm round an area memory
R134   2            2.946 to 3.524             clock (insertion), transition
R138   4            2.984 to 3.563             clock (insertion)
R140   2            2.942 to 3.568             clock (insertion)
R141   3            2.942 to 3.535             clock (insertion)
=====  ===========  =========================  ==========================================

All start alike: the transition repair of the first round puts relays on
clk_root_17 and clk_root_25 in the central channel (0.58 and 0.51 ns at
their worst pins), and the latest arrival rises from about 3.12 to 3.29
ns, as in R121 (3.14 to 3.31 ns). In R121 and R124 the balance ahead of
the third round speeds up 10 and 11 cells above the latest leaves, and the
rounds settle at 3.27 and 3.26 ns; in R131 and R140 the second round also
runs a hold repair at ff_n40C_1v95 (hold -0.010 ns after the first round),
the balance ahead of the third round speeds up 4 and 5 such cells, and
each later round ends later. Taking the last steps
out of the ECO's setup and hold repairs changed nothing through the
second round on R131's and R140's layouts (both stopped there). The
variants' setup slack at global route is 0.06 to 0.40 ns below R124's,
which leaves the ECO less room.

Rail stacks are therefore not thinned. R124's routing again went into the
flow (commit 476bc44: flow/stage_tools.tcl, route_again, called in
flow/global_route.tcl after antenna repair and in spread_to_best after
each round), and R142 reproduced it at 9 edges.

R143: the release run on R121's layout
======================================

``signoff run signoff/hydraulic_engine.toml --release`` ran once on the
layout of R121 (the clean ``make signoff`` of commit 92ef2c5, in the same
clone and build, empty HOME) and ended in 36 minutes:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 716 s
   PASS  lvs          11 of 11 items passed, 1488 s
   PASS  ir           2 of 2 items passed, 1504 s
   PASS  drc          3 of 3 items passed, 2131 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hydraulic_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with R121's figures (setup +0.269 ns, hold +0.060 ns at ff_n40C_1v95,
123.27 mW, 70,137 endpoints timed and 15,660 excepted). The lock check
is not applicable there, since the clone lies outside the project's
folder and finds no locked limits beside it; ``signoff lock`` in the project
folder passes.

R144 and R145: the flow with routing again
==========================================

A clean clone of commit 4acf9cb (476bc44 and the tools README) built the
layout with ``make gds THREADS=4`` and an empty HOME in 17 minutes (R144):
the global route stage ends at 9 edges (9 tracks, round 25,
runs/images/r144_congestion.png), detailed routing is clean, and the ECO
stage passes every check in three rounds (clk 2.733 to 3.260 ns, no net
led round for want of room). The project's clock check on its final DEF:

.. code-block:: text

   PASS insertion delay clk                3.260 ns, limit 3.50 ns
   PASS skew clk                           0.527 ns (2.733 to 3.260 ns), limit 0.60 ns
   PASS clock transition                   0.451 ns worst of 19591 pins, 0 over the 0.50 ns limit, 0 without a transition
   FAIL trunk wiring                       56 of 791 trunk nets off the rule, 0 not routed

(26 trunk nets only off met3 and met4, 27 only narrow, 3 both, against
R119's 26, 20 and 2). ``scripts/route_detours.py`` lists no net over four
times its half-perimeter (largest ratio 3.43, net23758) and at most
1,195.8 um beyond one (net1713, five pins, 641.0 um of half-perimeter).

``signoff run --record`` on that layout (R145, 31 minutes) then failed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 488 s
           fail slew/func/tt_025C_1v80: 151.5 ps (at most 150), g_pipe[0].u_orifice_pipe.area_low_3[11]$_DFF_P_/CLK; 4 of 12828 pins over
           fail slew/shift/tt_025C_1v80: 151.5 ps (at most 150), g_pipe[0].u_orifice_pipe.area_low_3[11]$_DFF_P_/CLK; 4 of 12828 pins over
   SIGNOFF FAIL hydraulic_engine (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

with setup +0.273 ns, hold +0.061 ns at ff_n40C_1v95 and 123.25 mW. The
ECO stage mends clock-net transition at ss_100C_1v60 against its own
0.48 ns target (0.451 ns worst here, 0.477 ns on R121), which on this
layout does not keep four register clock pins under sign-off's 150 ps at
tt_025C_1v80 (R68: 143.97 ps). Mending that needs a check at the typical
corner in the ECO stage and another clean build and record, which this
round of work could not fit. Commit ce7edb8 therefore takes the global
route stage back to that of 8387fca, so that the present commits build
R121's layout again, and the record in runs/signoff.csv stays R120's.

Findings
========

- Routing the nets over the edges left again after each last spreading
  round takes seed 7 from 17 edges to 9, and its layout passes the ECO
  stage and every sign-off check but the clock-pin slew at tt_025C_1v80
  (4 pins at 151.5 ps against 150 ps). This is a weakness of the ECO
  stage, listed here: it judges clock transition at the slow corner only.
- Fewer rail stacks in the area band free a few tracks there and end the
  stage at 2 to 8 edges, but the layouts' setup at global route is lower
  and on each one tried the ECO stage's clock balance does not settle.
- What is left is the band's load: about 190 horizontal wires cross its
  east end, 170 of them logic nets of one cluster round its mouth.
