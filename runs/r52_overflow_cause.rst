=================================================================
R52 to R60: where the overflow comes from, and two detours on R42
=================================================================

The specification asks for no global-route overflow before detailed
routing; R42's layout ends the global route stage with 47 gcell edges (48
tracks) over the adjusted capacity (R43). These runs look for the cause
and try the fixes that it suggests. R52, R54 and R55 start from the clock
tree database of R43 (R42's layout) and run the global route stage only;
R53 and R56 to R60 run from the floorplan to the end of the global route
stage, THREADS=4, with the synthesis of R43. The probes below ran on the
global route database of R43. None of these runs reached the
ECO stage, so none has an insertion margin or a hold figure at
ff_n40C_1v95 on extracted wires of its own: R52, R54 and R55 keep R43's
tree (insertion 3.279 ns after the ECO, 0.221 ns of margin, hold +0.065 ns
in the flow), and the table of runs gives each run's hold at the end of its
global route stage.

Detours on R42's layout
=======================

``scripts/route_detours.py`` lists the signal nets whose routed wire runs
furthest beyond the half-perimeter of their pins. On the final DEF of R50,
which equals R42's, two nets repeat what the review of R10 found (a net led
1.7 mm round a 71 um connection):

=========== ===== ============ ============ ==================================================
Net         Pins  Half-        Routed (um)  Route
                  perimeter
                  (um)
=========== ===== ============ ============ ==================================================
net1713     2     205.3        1,832.3      a repair inverter at the band's east mouth (532,
                                            501) to a buffer in the band (335, 502), led down
                                            the channel, west under u_area_1 and up the west
                                            margin
net27024    2     213.2        1,761.9      a repair buffer at the mouth (530, 531) to a
                                            buffer in the band (330, 526), led round the
                                            north of u_area_0 and down the west margin
=========== ===== ============ ============ ==================================================

Both run along the band between the area memories, where the 47 edges
gather, so detailed routing on R42's layout starts from the overflow and
leaves these two detours; it ends with no router violation, and sign-off
times the detoured wires (setup +0.285 ns). The next nets in the list
(up to 862 um beyond the half-perimeter) join pins on two sides of a
memory, whose wire must go round it whatever the congestion.

The band's load
===============

Horizontal wire across the band (y 483.8 to 555.5 um) on R42's routed
layout, counted on R50's final DEF by ``scripts/route_detours.py`` with
``--cut-y 483.8 555.5 --cut-x 60 150 250 350 400 450 480 495``:

============ ============= ============= ===========
x (um)       met1 wires    met3 wires    Nets
============ ============= ============= ===========
60           9             21            30
150          61            43            103
250          99            56            151
350          123           81            203
400          123           81            204
450          125           93            214
480          130           84            210
495          113           78            195
============ ============= ============= ===========

From x = 350 um on, the band carries 195 to 214 nets across its 71.7 um:
123 to 130 met1 wires and 78 to 93 met3 wires. By track pitch, rails and
adjustment (an estimate, not the router's figure), the band's 211 met1
tracks keep about 117 once the rails of its 19 rows and the 30%
adjustment are taken, and its met3 about 95 to 105 at 10%. The band is
full along its east half, not only at its mouth. Its wires are the
arithmetic of orifice pipe 1 and its repair buffers, the upper area
memory's write bus (17 of the 32 din0 nets of u_area_0 and 3 of its 4
wmask0 nets are driven from east of the band) and the captures of both
pipes.

The router's residue
====================

The router ends its rounds once no gcell edge is short of real tracks (R23);
the edges over the adjusted capacity that remain are left as they are. On
R43's global route database:

============================================================ ====================
Probe                                                        Edges over capacity
============================================================ ====================
Incremental route with nothing changed                       47, as stored
A whole new route of the same placement                      124
The same with 150 rounds                                     124
The same at the router's two higher effort levels            124
The same without timing (critical nets 0)                    107
Routed at adjustments 0.05 higher, then at the present ones  704, then 362
The reserve as a cut over the whole die, layer adjustments 0 1,116
Spreading at every edge over capacity, 40 rounds             769 after one round,
                                                             266 at best
============================================================ ====================

So the count at the end of the stage is what is left when the router stops,
and it moves with every incremental route: R43's stage goes 36, 95, 47
through spreading, repair and antenna repair, R52's 82, 13, 158.

Attempts
========

=====  ===============================================  ===========================================================
Run    Change                                           Result (edges over capacity)
=====  ===============================================  ===========================================================
R52    met3 and met4 adjustments 0 in place of 0.10     The router keeps met3 and met4 to their tracks, where with
       (their tracks carry no pins and no rails)        the reserve it had routed them at a closer pitch: first
                                                        route 553, all on met1 and met2; 13 after repair, 158 at
                                                        the end; setup +0.201 ns
R53    Area band 85.5 um (setting 84), u_area_0 13.8    First route 403; stopped at 220, with new crowding in
       um north                                         band N at the central channel and at the west edge
R54    Global routes without timing (critical nets 0)   First route 120, after repair 148, end 57; setup +0.330 ns
R55    A buffer for each write-bus bit of u_area_0      18 repair buffers go; the band then overflows along its
       at the band's west end, fed from u_area_1's      whole length: first route 780, stopped at 603
       net up the west margin, as the floorplan plans
       the write bus
R56    Area band 99.3 um (setting 98), u_area_0 27.6    First route 474, still tightest at the band's east end;
       um north                                         stopped at 602
R57    R56 with placement seed 8                        First route 1,526; stopped at 990
R58    Present floorplan, placement seed 8              First route 693, setup -0.585 ns at global route; stopped
                                                        at 1,313, band P and band N crowded (images/r58)
R59    u_area_0 100 um east of the west edge, so that   First route 726, tightest at the mouth of the channel
       the band opens at both ends                      between u_area_1 and u_cam; stopped at 970, with the
                                                        logic north of u_cam crowded (images/r59)
R60    R59 with placement seed 8                        First route 345; stopped at 401, tightest in band N
=====  ===============================================  ===========================================================

Findings
========

* The overflow is the placement's more than the router's settings: the same
  floorplan and flow with another placement seed (R58) end the stage at
  1,313 edges and miss setup, against R42's 47. Seed 7, which the flow has
  used from the first layout, is the better of the two draws tried; seeds are not
  searched, since a layout picked from draws would pass by chance.
* The area band is full along its east half. Widening it draws more logic
  into it (R53, R56: still tightest at its east end), leading the write
  bus in from the west end (R55) fills its west half, and opening its west
  end (R59, R60) moves the crowding to the channel mouth and north of
  u_cam. The band's load
  follows from the floorplan: both area memories in one column at the west
  edge, the band a dead end that hosts two pipes' captures and arithmetic.
* Reserve, rounds, effort and timing settings of the router change only
  the residue that the router leaves once the routes fit the tracks (R52,
  R54, probes).
* None of R52 to R60 is kept, and the global route of R42 stays; its
  overflow stays open in signoff/pending. The two detours are routed again
  by the ECO stage from R61 (record R61: the detours routed again by the
  ECO stage, make signoff).
