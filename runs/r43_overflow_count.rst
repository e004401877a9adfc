===================================================================
R43 to R51: the overflow count, spreading once more, the band lane
===================================================================

R43 rebuilds the layout of R42 from commit f8db1a4 and counts the global
route's overflow anew. R44 to R49 start from the same clock tree (the tree
stage's database of R43) and change the global route stage only; each was
judged at global route, and R48 was carried through detailed routing and
the ECO stage.

The count
=========

The congestion report that the global route writes has one entry for each
gcell edge over its adjusted capacity: the summed capacity and usage of the
layers that run in the edge's direction, and the edge's overflow in tracks.
Up to R42 the stage and the congestion map counted only the entries whose
summed usage exceeded the summed capacity. One layer of an edge can be over
while another layer of the same direction still has room, so those entries
are edges over capacity too; the router's own count includes them. The
stage now counts every entry with its tracks, and still names the entries
over on the summed layers as crowded (flow/stage_tools.tcl, overflow_boxes,
overflow_count and crowded_boxes). A report with an entry cut short stops
the stage, and the map script exits 1 on it; both were run once on such a
report.

R43 is R42's layout cell for cell: the same timing at every stage, clk
arrivals 2.741 to 3.279 ns after the ECO, flow setup +0.086 ns and hold
+0.065 ns at ff_n40C_1v95 on extracted wires. Its overflow, read both ways:

================================== ============= ============= ============
Point of the global route stage    Crowded       Every entry   Tracks
                                   (old count)   (new count)
================================== ============= ============= ============
First route                        106           174           188 [1]_
After 14 spreading rounds          26            36
After repair                       (not noted)   95            96 [1]_
End of the stage                   30            47            48
================================== ============= ============= ============

.. [1] From the router's own summary, which gives 183 edges after the first
   route and 48 edges (48 tracks) at the end, one more than the report's 47
   entries.

So the 30 edges given for R42 were the crowded edges alone; R42's global
route ended with 47 edges (48 tracks) over the adjusted capacity, none short
of real tracks. The counts of R10 (82) and R25 (89) in the table of runs were
taken the old way; those layouts were not rebuilt. The map of R42 in
runs/images is drawn again from every entry.

Where the edges are
===================

The first route's 174 edges lie at the east end of the band between the
two area memories (x 390 to 500 um, y 490 to 560 um), at the north-east
corner of the cam memory, and in a group north of the cam (x 780 to 1,000
um, y 850 to 950 um); R43's last 47 keep the first group (21 edges,
all horizontal) and single edges elsewhere. At the band's east end the
cells are no denser than elsewhere: 42% of the area and 0.31 pins per um2
(x 380 to 560 um, y 484 to 560 um), against 56% and 0.40 north of the cam.
The nets over those edges are the band's own: orifice-pipe arithmetic of
pipe 1 (its area step's partial products), the buffers that repair put on
its wires east and north, and a few clock nets. The band is a dead end
between two memories that block met1 to met4, so all of this traffic
leaves by its east end on met1 and met3.

Attempts
========

=====  ========================================  ====================================================
Run    Change in the global route stage          Result (edges over capacity, new count)
=====  ========================================  ====================================================
R44    Spreading pads at every edge over         Best round 50 (crowded-edge spreading: 36); 134 at
       capacity, not only the crowded ones       the end; setup +0.012 ns at global route
R45    Each spreading round a trial, taken back  The first bad round (3) ended the spreading at 157;
       when it does not better the best, and     repair then left 992, and the route after a round
       spreading again after repair; also with   taken back read 1,338 (1,614 with the narrow
       repair limited to failing paths' cells    repair): the stage stops at 200
R46    As R45 with four rounds' patience: both   135 (setup -1.178 ns: cells of late paths moved
       phases; after repair only; 30 rounds of   after repair); 813; 1,075. Each route after rounds
       up to four sites                          were taken back read far more than before them
R47    Repair at global route limited to the     95 after repair fell to 50 and the end to 37, setup
       cells of failing paths                    +0.135 ns (R43: +0.514); with 30 rounds, 152 and 91
R48    30 spreading rounds in place of 14        13 after spreading, 90 after repair, 29 at the end,
                                                 setup +0.400 ns; routed and ECO below
R49    R48, then 10 rounds of spreading (10 um   19 after one round, 28 at the end
       moves) after antenna repair
=====  ========================================  ====================================================

R48 routed clean (no router violation, no antenna fault), but the ECO
stage's clock balance did not settle on it: over six rounds the latest clk
arrival on extracted wires went from 3.087 to 3.546 ns, over the 3.5 ns
insertion limit, and the stage ended with hold at ff_n40C_1v95 at -0.030 ns
and one clock check failing. On R43 the same stage settles in four rounds
at 3.279 ns. R48 was therefore not signed off and not kept.

Findings
========

* Spreading reduces the count only on average: from round to round it
  moves up and down by up to a third, and the repairs that follow add 50 to
  900 edges, depending on the spread placement more than on the rounds.
* Taking a round back restores the cells and wires but leaves the
  incremental route that follows far worse than before the round (R45,
  R46), so rounds cannot be tried and undone.
* The repair at global route resizes about 13,800 cells and moves cells on
  late paths and off sagging rails; it adds about 60 edges on R43. Limiting
  it to the cells of failing paths halves that but costs 0.38 ns of setup at
  global route, and its effect reverses on another spread placement (R47).
* The ECO stage's clock balance converges on R43's layout but not on R48's,
  a weakness of the stage that this probe found: a changed placement can
  raise the latest clock arrivals round by round.

R43's layout remains the release layout; the overflow of 47 edges (48
tracks) stays open, and detailed routing on it closes with no router
violation and no DRC fault at sign-off (R42).

R50: make signoff at the new count
==================================

``make signoff`` on a clean clone of commit dc0614b, with an empty build
folder and THREADS=4, took 46 minutes and wrote a final DEF equal byte for
byte to R43's. The sign-off command ended SIGNOFF PASS with 29 checks
(setup +0.285 ns, hold +0.066 ns at ff_n40C_1v95, power 123.12 mW, 70,136
timed and 15,658 excepted endpoints, the record 17 of 17), and the project's
checks read as in R42: clk insertion 3.279 ns, skew 0.538 ns, clock
transition 0.470 ns over 19,576 pins, scan shift through the eight chains,
four-state outputs and 28 of 28 floorplan and scan targets pass, and the
trunk wiring check fails on 63 of 783 nets, so make exits 2. The global
route stage reports 174 edges after the first route, 47 (48 tracks) at the
end, 30 of them crowded.

R51: a lane along the area band, on the present flow
====================================================

R20 had cleared the middle of the band between the area memories with a
26 um keep-out and placed and routed worse. Since then the tree, the
spreading and the repair have changed, and 21 of R43's 47 edges still lie
at the band's east end, so R51 tried the lane again on commit 6f83424: a
hard keep-out along the middle of the band, over the memories' width, made
by the procedure that cuts band P's corridor, with its rows removed; the
band's logic keeps a strip along each memory's data edge. Three widths were
run from the floorplan to the end of the global route stage, THREADS=4:

============ ============= ============= ============= ============ ==========
Lane width   First route   After repair  End of stage  Setup (ns)   Hold at ff
============ ============= ============= ============= ============ ==========
20 um        397           479           396           +0.364       +0.101
30 um        502           627           499           +0.747       +0.101
40 um        411           487           421           +0.626       +0.103
(R43, none)  174           95            47            +0.514       +0.100
============ ============= ============= ============= ============ ==========

In each, the first spreading round raised the count of crowded edges, so
the stage stopped spreading after one round. The band itself is nearly
clear, but the cells it no longer holds went to the open logic east of the
area memories and north of the cam memory, where the cells were already the
densest (56%, R43), and that region now overflows over some 200 um by 300
um (runs/images/r51_congestion.png, drawn by scripts/congestion_map.py from
the 30 um run's congestion report). As in R20, a lane moves the overflow
and multiplies it; none was kept, and the floorplan is unchanged.

