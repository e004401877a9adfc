=======================================================================
R164 to R175: the last two edges of the global route, the release run
=======================================================================

The present flow (commit 299c64c and later) ends the global route stage at
2 gcell edges (3 tracks) over the adjusted capacity (R161, R163). These
runs read what the two edges carry, try three kinds of change at their
cause, each at the global route stage alone or from the floorplan on, and
make the release run on R163's layout, the clean ``make signoff`` of
commit 66abbe2.

The two edges on R163's layout
==============================

Both edges lie in the gcell column x = 462.3 to 469.2 um, at the east end
of the band between the area memories, in the column of a VGND met4 strap
(467.25 um) whose rail stacks the stage keeps (every fourth strap of each
net, counted from the band's west end):

================================ ======== ===== ===== ====================
Gcell (um)                       Capacity Usage Over  Nets on the edge
================================ ======== ===== ===== ====================
462.3..469.2 x 489.9..496.8      20       22    2     22
462.3..469.2 x 545.1..552.0      24       25    1     23
================================ ======== ===== ===== ====================

A probe on R163's global route database (the stage's own timing, the same
slack rule as the last spreading rounds) reads:

- The nets are the area step logic of the orifice pipes and its repair
  buffers (o221ai, nand2 and buffer cells at x = 440 to 530 um), most with
  pins on both sides of the column, the write data, mask and address nets
  of u_area_0 led in from the band's mouth, the enable and scan enable nets
  of clock gates, and one clock trunk net (``clk_region_6_net``).
- 15 cells lie within the spreading reach (7 um) of the two gcells, none
  of them on a path within 1.0 ns of setup slack; the last spreading
  rounds have emptied the place, and what is left is through-traffic.
- The congestion reports of these runs give the combined horizontal
  capacity of a band gcell as 13 to 18 tracks in the band's cell rows and
  20 to 24 in the rows at the edges of the memories' halos; a full route
  of R163's database reads 13 to 15 in the column of the kept VPWR strap
  at 480.82 um.
- The detailed route of R163 crosses the column in the row
  545.1..552.0 um on 21 met1 and 12 met3 wires (33, against the global
  router's 24) with no router violation: both edges are overflow into the
  reserve of the layer adjustments, and neither is short of tracks.

The router's own rounds
=======================

The first global route of the stage finds the tracks short and routes
met3 and met4 off their tracks at a closer pitch, then ends its extra
rounds after 13 of 50 at 155 edges, none short of tracks. With
``-congestion_iterations`` given as 50 or as 100 (R173) it ends at the
same round with the same 155 edges and the same routes: the router stops
once no edge is short of real tracks, whatever the limit, and the
overflow into the reserve is left to the stage's incremental routes,
spreading and routing again.

With the 50 stack shapes of the VGND strap at 467.25 um in the band taken
out of R163's global route database, routing the nets over the edges
again leaves 2 edges (3 tracks); a full route from there gives 139. Rail
feeds taken out at the end of the stage do not clear the two edges, and
any change before the stage's first route draws another route.

Attempts
========

Each run is the global route stage alone on R163's clock tree database
(7_cts.odb, byte for byte R152's), THREADS=4, but R169 and R170, which
run the flow from the floorplan to the global route in their own build
folder. Figures are the stage's: gcell edges over capacity after the first
route, after repair, after antenna repair, the last spreading round kept,
the edges (tracks) at the end, and setup at ss_100C_1v60 and hold at
ff_n40C_1v95 on the global route wires.

==== ============================================= ===== ====== ======= ==== ========= ====== =====
Run  Change from R163's stage                      First Repair Antenna Kept End       Setup  Hold
==== ============================================= ===== ====== ======= ==== ========= ====== =====
R163 (reference) every 4th strap from the west end 149   70     49      17   2 (3)     0.326  0.098
R164 every 4th strap counted from the band's open  98    167    76      30   6 (6)     0.351  0.098
     (east) end
R165 every 5th from the open end                   150   96     54      28   3 (3)     0.230  0.098
R166 every 8th from the open end                   90    199    96      13   9 (9)     0.354  0.100
R167 every 4th, west half of the band only         703   707    630     40   245 (388) -0.800 0.098
R168 no rail stack in the band                     153   108    77      35   7 (10)    0.124  0.100
R169 u_area_0's south edge 0.8 um below a gcell    552   653    587     32   209 (223) 0.368  0.100
     boundary, band 74.3 um (from the floorplan)
R170 the same, band 67.4 um (from the floorplan)   272   82     55      35   3 (3)     0.387  0.100
R171 met1 layer adjustment 0.25 (0.30)             490   542    417     39   52 (64)   0.357  0.101
R172 met3 layer adjustment 0 (0.10)                557   105    381     39   58 (75)   -0.220 0.097
R173 ``-congestion_iterations`` 50 and 100 given   155   ..     ..      ..   stopped   ..     ..
R174 every 4th, none within one interval of the    111   90     53      11   7 (7)     0.275  0.101
     open end
==== ============================================= ===== ====== ======= ==== ========= ====== =====

R173 stops after the first route, which is R163's.

Where the edges at the end lie:

- R164: column 407.1 um of the area band (4, the column of the kept VGND
  strap at 412.97 um) and two at the north-east corner of the cam memory.
- R165: two in the band's north halo row (columns 407.1 and 434.7 um),
  one at the cam memory's corner.
- R166: two in the band's column 407.1 um, four round the cam memory's
  north-east corner, one in the logic north of it and two in band N.
- R167: the band's west half (the columns of the kept straps at 250 um)
  and the whole field north-east of the cam memory.
- R168: the band's column 407.1 um (capacity 14 to 16 in its cell rows,
  with no stack there), four round the cam memory's corner.
- R169: most round the cam memory's corner and in the logic north of it,
  up to y = 1,021 um, a few in the band and in band N.
- R170: two in the column of the kept VPWR strap at 480.82 um, one in
  band N.
- R171, R172: round the cam memory's corner, in the field north of it and
  east of u_area_0.
- R174: four in the band's columns 365.7 and 379.5 um (the kept VPWR strap
  at 372.26 um), two at the cam memory's corner, one at the south-east
  corner of u_density_odd.

The u_area_0 runs follow the kit's SRAM grid note, which the floorplan
keeps for every top edge (0.8 um above a multiple of 6.9 um): u_area_0's
port-0 pin row (73 pins: din0, wmask0, addr0[0]) faces the band on its
south edge, 555.5 um, 3.5 um above a gcell boundary, so that the gcell of
the pin row lies half under the memory. Its south edge moved to 0.8 um
below a boundary puts the pin row in a gcell of its own, but lifts the
north edge to 3.4 um above one (R169) or narrows the band (R170).

Conclusion
==========

Runs R126 to R141 (runs/r122_band_rail_feeds.rst) tried other spacings
of the rail feeds on an earlier flow, with 2 to 18 edges. Every change of
the rail feeds, of the band's height or of the layer adjustments draws
another route: the first route ends anywhere from 90 to
703 edges and the stage from 3 to 245, with the band's east end and the
cam memory's north-east corner as the places that stay. More capacity
(R171, R172) routed worse. None reached zero, and none came nearer than
R163's 2 edges; the flow is unchanged and the row global-route-overflow
stays in signoff/pending with R163's figure. Setup at the global route
stage stays between -0.80 and +0.39 ns and hold at ff_n40C_1v95 at
0.10 ns, so none of these changes costs the hold margin before the ECO
stage.

R175: the release run on R163's layout
======================================

``signoff run signoff/hydraulic_engine.toml --release`` ran once on the
layout of R163 (the clean ``make signoff`` of commit 66abbe2, in the same
clone and build, empty HOME) and ended in 36 minutes:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 563 s
   PASS  routing      6 of 6 items passed, 918 s
   PASS  lvs          11 of 11 items passed, 1426 s
   PASS  drc          3 of 3 items passed, 2169 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hydraulic_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable there, since the clone lies outside the
project's folder and finds no locked limits beside it; ``signoff lock`` in the
project folder passes. The run does not run the project's own checks; on
this layout the trunk wiring check fails on 45 of 715 nets (R163).
