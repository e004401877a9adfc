=================================
Hydraulic model engine: floorplan
=================================

.. sectnum::

The hydraulic model engine is placed flat on sky130 (sky130_fd_sc_hd) in a
die of 1,676 x 2,514 um, a 3:2 rectangle with its long sides west and east.
The seven SRAM macros and their halos take 45% of the core. The four property memories stand in
two rows across the north, the two area memories in a column at the west edge
of the south half, and the cam memory at the south edge. The logic fills the
bands between the rows, a column east of the property memories and the
south-east quadrant. The flow scripts in flow/ build the floorplan, the power
grid and the scan chains from this document's figures, and the settings file
holds every size that is quoted here.

Outline
=======

Derivation
----------

The outline follows from the cell area of the frozen netlist (the RTL of
commit e17fe24, the specification, section RTL freeze) at a starting
utilization of 45% of the area that the macros, their halos and the
keep-outs leave free (the specification, section Floorplan). The cell area
is taken with every flip-flop at the size of its scan twin, since the scan
swap follows the floorplan, and without taps. The floorplan stage measures
905,107 um² of cells on the synthesized netlist of 83,276 cells, so 45%
needs 2,011,349 um² of free rows.

The memory arrangement, bands, channels, lanes and margins of the routing
revision below are held, and the die is grown at 3:2 until the free rows
reach that area. The property block sets a width of 1,550 um (two macros of
683.1 um, the 150 um central channel and the two edge margins), less than
the area gives, so the outline is set by area alone.

=========================== ================= ================ =============
Outline (um)                Free rows (um²)   Utilization      Verdict
=========================== ================= ================ =============
1,670.00 x 2,505.00         1,980,597         45.7%            too small
1,672.00 x 2,508.00         1,989,512         45.5%            too small
1,674.00 x 2,511.00         2,004,172         45.2%            too small
1,676.00 x 2,514.00         2,013,363         45.0%            the outline
1,680.00 x 2,520.00         2,032,680         44.5%            larger
=========================== ================= ================ =============

The outline is **1,676.00 x 2,514.00 um**, die_area_um2 = 4,213,464. The
area budget below is the floorplan stage's own account at that outline, with
every keep-out by area.

=========================================== ============== ============
Item                                         Area (um²)     Share of die
=========================================== ============== ============
Die, 1,676.00 x 2,514.00 um                  4,213,464      100.0%
Margins outside the core                     104,023        2.5%
SRAMs with 10 um halos, within the core      1,836,619      43.6%
Keep-out, u_bulk_even to u_bulk_odd          51,898         1.2%
Keep-out, u_density_even to u_density_odd    51,898         1.2%
Keep-out, u_area_1 to u_cam                  30,029         0.7%
Keep-out, south corridor                     62,365         1.5%
Keep-out, band P corridor                    45,486         1.1%
Rows lost at macro and keep-out edges        17,780         0.4%
Free rows                                    2,013,363      47.8%
Cells, scan flip-flops included              905,107        21.5%
=========================================== ============== ============

The keep-outs are given net of the halos they overlap; their gross areas
are listed under Keep-outs. The cells fill 45.0% of the free rows, and the
next smaller 3:2 outline fills 45.2%, so 1,676 x 2,514 um is the smallest
3:2 outline on the target. The outline is frozen with the RTL.

Core and rows
-------------

The core runs from (20.24, 5.44) to (1,662.44, 2,507.84) um: it is inset
20.24 um from the west edge, 13.56 um from the east edge, 5.44 um from the
south edge and 6.16 um from the north edge. The west and
east margins hold no rows. They carry the port-0 write bus (din0, wmask0),
which all seven memories share, so the memories beside them sit flush with
the core edge, and no row piece narrower than the 14 um tap pitch is left
beside a macro. Rows are sky130_fd_sc_hd unithd sites, 0.46 x 2.72 um, and
taps (sky130_fd_sc_hd__tapvpwrvgnd_1) stand every 14 um, which keeps every
cell within 15 um of a tap along both wells.

Memories
========

Placement
---------

The SRAMs are found by the name of their table_memory wrapper and placed by
script. Every macro keeps a halo of 10 um, in which the rows are cut, and is
oriented N or FN, never rotated, so that its met4 pins keep the preferred
direction. Each top edge stands 0.8 um above a multiple of 6.9 um, the offset
at which a column of sky130 SRAMs routed clean where others overflowed the
port-1 pin row.

The outlines below are those of the floorplan stage at the frozen outline.

=============== ====================================== ====== ===================== =====================
Instance        Macro                                  Orient x (um)                y (um)
=============== ====================================== ====== ===================== =====================
u_bulk_even     sky130_sram_2kbyte_1rw1r_32x512_8      FN     20.24 to 703.34       2,019.96 to 2,436.50
u_bulk_odd      sky130_sram_2kbyte_1rw1r_32x512_8      N      853.34 to 1,536.44    2,019.96 to 2,436.50
u_density_even  sky130_sram_2kbyte_1rw1r_32x512_8      FN     20.24 to 703.34       1,481.76 to 1,898.30
u_density_odd   sky130_sram_2kbyte_1rw1r_32x512_8      N      853.34 to 1,536.44    1,481.76 to 1,898.30
u_area_0        sky130_sram_1kbyte_1rw1r_32x256_8      FN     20.24 to 500.02       555.50 to 953.00
u_area_1        sky130_sram_1kbyte_1rw1r_32x256_8      FN     20.24 to 500.02       86.30 to 483.80
u_cam           sky130_sram_1kbyte_1rw1r_32x256_8      FN     600.00 to 1,079.78    86.30 to 483.80
=============== ====================================== ====== ===================== =====================

Reasons
-------

The arrangement follows the data flow of the property unit and the pipes.

- Bulk modulus reads both ports of u_bulk_even and u_bulk_odd each cycle.
  Port 1 drives its data north, so band N, 71.3 um deep at the north edge,
  holds the port-1 capture registers, products and address drivers. Each
  dout1 wire then runs a few tens of microns instead of the 625 to 1,010 um
  that a routing-only north channel would need, against the macro's 27.6 fF
  output limit.
- Band P, 121.7 um between the two rows, holds the port-0 capture of the bulk
  memories and the port-1 capture of the density memories, and sums K there,
  so that only the sums cross to the south.
- The density memories' port 0 faces the open logic south of the second row,
  where the density sum and sqrt(2/rho) are formed.
- The area memories stand in a column at the west edge, with a band of
  71.7 um between them for the port-1 capture of u_area_1 and the port-0
  capture of u_area_0. The pipes lie east of them.
- u_cam stands at the south edge from x = 600 um, 80.9 um above the core
  edge, level with u_area_1, with a 100 um channel between the two. The
  floorplan stage stops on any overlap of two macros with their halos. The
  pump unit lies above u_cam.
- The east edge is free of macros south of the second row, for the 193 east
  pins and the output stage.
- Each macro faces its port-0 side pins (csb0, web0, upper addr0 bits and,
  on the 2 kbyte macro, clk0) towards a channel or open logic, never towards
  an edge margin. The even memories are therefore flipped (FN), and the area
  and cam memories too. The port-1 side pins of the even memories and of the
  area memories (csb1 and five or three addr1 bits) face the west margin and
  are driven from the band at the macro's corner.

Keep-outs
=========

Placement keep-outs cover the three channels between memories that stand
side by side, because the placer otherwise fills them and the global router
then overflows at their mouths. Each keep-out spares a driver strip of 12 um
beyond the halo along each span of the macro's side pins that face the
channel, widened by 10 um at both ends, for the address and control drivers.
Spans of pins more than 20 um apart get strips of their own. The keep-outs
are hard placement blockages, and the rows under them are removed, so that
neither cells nor taps stand there.

The keep-outs are listed below with their areas at the frozen outline, gross
and net of the halos they overlap. The two corridors of the routing revision
below are keep-outs too.

================================= ============ ================ ============== ==============
Keep-out                          Width (um)   Driver strips    Gross (um²)    Net (um²)
================================= ============ ================ ============== ==============
u_bulk_even to u_bulk_odd         150.0        both sides       58,354         51,898
u_density_even to u_density_odd   150.0        both sides       58,354         51,898
u_area_1 to u_cam                 99.98        both sides       36,512         30,029
South corridor, under u_area_1    58.9 high    under each macro 62,365         62,365
and u_cam
Band P corridor                   30.0 high    none             45,486         45,486
Total                                                           261,071        241,676
================================= ============ ================ ============== ==============

Bands N, P and Q and the band between the area memories hold logic and are
no keep-outs. While the placer spreads, band N, a dead end whose wires can
leave only through the mouth of the channel between the bulk memories and
the edge margins, carries a partial keep-out of 50% of its sites, so that
it holds mainly the bulk memories' port-1 capture logic. The partial
keep-out is taken out after global placement and after the incremental
placement of the detail place stage. The clock trunk runs up the central
channel as wiring only.

Routing revision
================

Runs R02 to R04 used a tighter floorplan, on which global routing left 2,195
gcell edges over capacity: the memories block met1 to met4 over almost all
of their area, so every net between band P and the south half crossed the
density row through the central channel and turned along band P at its
mouth. From run R06 the floorplan was opened for routing as listed below,
and from run R08 the outline is the one derived above.

==================================== ============= =============
Item                                 Runs R02-R04  Since R06
==================================== ============= =============
Central channel between macro edges  60 um         150 um
Band P                               90 um         120 um, with a 30 um cell-free lane along its middle
Band under u_area_1 and u_cam        40 um         80 um, with a cell-free lane
Core met4 straps at the SRAM grid    abutting      stop 3 um short
Global-route capacity, met1 / met2   0.45 / 0.35   0.30 / 0.30
==================================== ============= =============

Taller bands and a lower placement density were tried and drew more logic
into the crowded bands, so they were not kept. On the layout of run R42 (and of R61 and R68, whose global route is the same),
the first global route leaves 174 edges over their adjusted capacity; the
stage then pads the cells round the crowded edges (those over on the summed
layers of their direction) and moves them a little, round by round, which
leaves 36 edges, and the repairs that follow end it at 47 (48 tracks), none
short of tracks. Up to R42 the flow counted the crowded edges alone (30 at
the end, 89 in R25); run R43 counts every edge. Detailed routing ends with
no marker. A fresh global route of the whole spread and repaired placement
left more edges than the incremental routes, so the stage keeps the
incremental one. 21 of the 47 edges gather at the east end of the area
band, a dead end between two memories whose logic (mostly orifice-pipe
arithmetic and its buffers) sends every wire eastward on met1 and met3; its
cells are no denser than elsewhere (42% against 56% north of the cam). The
rest are single edges, one at the north-east corner of the cam memory. The
router stops its rounds once no edge is short of tracks, so what remains is
overflow into the reserve for pin access. Density caps, a lane along the
area band, routability-driven placement and other layer adjustments were
tried (runs R19 to R24) and each placed or routed worse; the lane, tried
again at 20, 30 and 40 um on the present flow (run R51), left 396 to 499
edges, since the band's logic moved into the open logic north of the cam;
spreading at the overflow (runs R26 to R33) brought it to its present
level; more spreading rounds, spreading after repair and a narrower repair
(runs R44 to R49) either routed worse or, at 29 edges, left a layout on
which the ECO stage's clock balance did not settle. Runs R52 to R60 traced
the cause (runs/r52_overflow_cause.rst). The band carries about 210 nets
across its east half, with its met1 and met3 full there, and detailed
routing on the layout of run R42 leads two of them about 1.6 mm round an
area memory; from run R61 the ECO stage routes any net led over four times
its half-perimeter and 500 um beyond again, ahead of the others, and keeps
that route only if no ECO check fails, which takes both detours away. The count at the end of the stage is the residue that the
router leaves once the routes fit the real tracks, and it follows the
placement: the same flow with placement seeds 8 and 9 ends at 1,313 and
2,578 edges (runs R58 and R62). With seed 9 the whole central channel
between the density memories overflows, with band P and band N at its
mouth and the area band along its length (runs/images/r62_congestion.png);
with seed 8 band P and band N west of the channel's mouth, the west margin
along u_bulk_even and the east end of the area band. Routability-driven
placement with the layer adjustments set before it (89, 1,153 and 2,735
edges for seeds 7, 8 and 9) and placement without timing (4,601 and 1,718
for seeds 7 and 8) do not narrow that spread (runs R62 to R67,
runs/r62_placement_draws.rst). The 47 edges of the released layout are
therefore a favourable draw of the present flow, and a settled fix has to
give the central channel, the band mouths and the area band room for
every draw, not for one seed.
A band 85.5 or 99.3 um high draws more logic into it and stays tightest at
its east end; the write bus of u_area_0 led in from the band's west end
fills the band's west half; u_area_0 moved 100 um east opens the band at
both ends but crowds the channel mouth under it and the logic north of
u_cam. None did better than run R42.

Runs R69 to R96 (runs/r69_capacity_trials.rst) then gave each of those
places more room, judged on seeds 7, 8 and 9. The nets that a draw puts on
both sides of the second row number 286 for seed 7 and 372 for seed 9, and
in seed 9 they overflow the channel's vertical edges along its length;
most nets over the crowded edges of band P and the area band have every
pin in the band, whose wires can leave only along it. Moving u_bulk_odd and
u_density_odd to the east edge for a 276 um channel clears the channel but
sends band P's nets down the edge margins and crowds the band mouths;
padding the cells of the bands empties them to 35 to 38% but leaves seed
9's channel as it was; the met1 and met2 reserve given by region over the
rows only lowered the rows' capacity, since the router's region adjustment
can only take tracks away; corridors along band N and band P, with the
wide channel about 225,000 um2 more of keep-outs in all (50.3% derived
utilization against the starting 45%), or 82,000 um2 more than rows along
the memories in the channel alone (47.4%), push the overflow into the open
field north-east of u_area_0; spreading at the placement's own estimate
before the clock tree leaves the global route as high as before, and a
placement density of 0.52 for 0.55 helps seeds 8 and 9 but takes seed 7
from 47 edges to 486. The best
ends of the changes were 55 edges for seed 7 (47 without them), 271 for
seed 8 and 61 for seed 9, each with a different change and none at zero,
so the present floorplan and flow stay. The overflow stands as an open
item; its maps lie in runs/images.

Runs R97 to R119 (runs/r97_final_spreading.rst) worked on the count at the
end of the global route stage. From commit ac0ce9e the stage ends with up
to 40 more spreading rounds after antenna repair, at every edge over
capacity, crowded or not: each pads the cells within 7 um of such an edge
by one more site (up to two, raised one site at a time to five once no
cell is left to pad), legalises with moves of at most 10 um and routes the
moved cells' nets again. The count moves up and down from round to round,
so the stage keeps the round with the fewest edges and takes the later
rounds back, and an incremental route with nothing changed must then read
the kept count or the stage stops. Cells on the worst path to an endpoint
with less than 1.0 ns of setup slack stay in place, since without that
rule the rounds cost 0.8 ns of setup on seed 7 and the ECO stage then
missed setup (R115). On the present floorplan and seed these rounds end
the stage at 17 edges (17 tracks) in place of 47, at the east end of the
area band as before (runs/images/r119_congestion.png); the clean ``make
signoff`` of run R119 routes it with no router violation and passes every
sign-off check but the record. On seeds 8 and 9 the rounds lower the count by about half
but cost setup or end in a take-back that the check rejects. The power
grid's met4 straps at twice their pitch (the static drop is 0.047% of the
3% limit) give the router 7 to 11% more resources on met2 to met4, but the
released seed then places and routes worse (180 edges, R97), so the grid
stays as it is.

Runs R122 to R145 (runs/r122_band_rail_feeds.rst) routed the nets over
the edges left again after antenna repair and after each last spreading
round, and thinned the rails' via stacks, whose met2 and met3 pads take
tracks in every gcell that holds a met4 strap. Cut at x = 472 um, the area
band carries 190 horizontal wires (107 on met1, 83 on met3); 170 of them
are logic nets of one cluster that straddles the band's mouth, 20 go to
u_area_0, and two are clock trunk nets. Routing the nets again takes the
stage from 17 edges to 9 on the released seed (R124, R144: seven at the
east end of the area band, one at the north-east corner of the cam memory
and one in band N above u_bulk_odd, runs/images/r144_congestion.png), and
that layout passes the ECO stage, but sign-off then reads four register
clock pins at 151.5 ps against the 150 ps limit at tt_025C_1v80 (R145),
so the step was taken back at first. Since the ECO stage mends that edge
(runs R146 to R149, section Clock tree below), commit 4711739 keeps the
step, and the flow ended the global route stage at 9 edges (9 tracks) on
the released seed; that layout signs off (R152,
runs/r146_typical_clock_edge.rst). The ECO stage's routed balance left
the sinks of leaves with their own delay cell out of their region's
trial, which is why it did not settle on the layouts of fewer rail feeds
(R157); with that mended (commit 81b8710) the rails of the area band are
fed at every fourth met4 strap of their net from commit 299c64c, and the
flow ended the global route stage at 2 edges (3 tracks) on the netlist
before the pump unit's cam phase, both in the gcell column of a VGND strap
at the east end of the band (runs/images/r161_congestion.png), and its
layout signed off (R163, R178). On the present netlist (commit 71024dc),
with the rails fed at every fourth strap across the core and band N at
half its sites while the placer spreads, the stage ends at 17 edges (17
tracks) on placement seed 8, each one track over and 13 of them in the
gcell columns of kept rail stacks north-east of the cam memory and at the
east end of the area band; other seeds end at 12 to 56 edges or draw
placements of several hundred (runs/r193_layout_mend.rst).
On the earlier netlist the two edges carried through-traffic with
no cell left to move within reach; rail feeds counted from the band's open
end, in its west half only or none, u_area_0's south edge on the gcell
grid, other met1 and met3 adjustments and the router's round limit ended
the stage at 3 to 245 edges (runs R164 to R174,
runs/r164_last_edges.rst). Before that, stacks at every fourth or eighth strap in the
band (the rails there carry under a microampere per micron) end the stage
at 2 edges, but on each such layout the ECO stage's clock balance did not
settle then and the insertion delay ended at 3.52 to 3.70 ns, over the
3.5 ns limit, so the grid kept every stack at first. Thinned at the power grid stage, the
stacks change the placer's routability estimate and with it the whole
placement (226 edges, R135).

Clock tree
==========

The clk domain has 257 sinks on the port's own net (registers and the
fourteen SRAM clock pins) and ten clock gates that carry the other 12,585
registers, several of them spread over the whole die. A tree behind each
gate would cross the die after the gate, and the tree builder of the flow,
which balances the gates against each other, reached 5.9 ns of insertion
delay in run R07. The flow therefore builds the clk tree itself
(flow/clock_tree.tcl), with copies of the clock gates as its leaves:

===================== ============================== ==========================================
Level                 Cell                           Place and load
===================== ============================== ==========================================
Heads                 clkbuf_16                      At the clk pin, each on the port's net;
                                                     at most eight roots and 0.24 pF each
Roots                 inv_16                         Halfway between the clk pin and the hubs;
                                                     each drives a trunk on to its hubs, at
                                                     most 0.26 pF
Relays                clkbuf_16, added by the ECO    Halfway along a root's trunk round the
                      stage                          memories, for its far hubs, where the
                                                     trunk misses the transition limit
Hubs                  inv_16, made smaller to        In a row across the middle of the core,
                      balance                        14 um apart; a hub whose sectors lie
                                                     beyond its 0.27 pF moves out of the row
                                                     towards them. Each drives a spine to its
                                                     sectors
Sectors, regions      inv_16, made smaller to        Among their loads, found by halving
                      balance
Leaves                sdlclkp_4 copies of a gate,    At most 16 sinks of one gate, or of the
                      or clkbuf_16 for the ungated   ungated sinks, within 100 um and 32 fF,
                      sinks, made smaller to balance so that clock pins see sharp edges
===================== ============================== ==========================================

Every path from the port passes the same levels, four of them inverting, and
two branches also pass a relay, which does not invert. A
gate's copies share its enable and test enable, and the gate itself drives
the first of its leaves, so every register keeps the gate of the RTL as the
function of its clock. The roots stand halfway so that no trunk of a head
or a root is much longer than 400 um; with the roots at the clk pin, as in
run R10, each root's trunk ran over 800 um. The loads of heads, roots and
hubs keep an inv_16's far pins under the transition limit on routed wires:
on the layout of run R25, a single head drove all eight roots, and roots
and hubs built to 0.36 and 0.34 pF read up to 0.62 ns once routed, where
their spines turn round the memories (runs R26 to R33). A hub is moved out of
its row until its load, with the detour of each path round a memory, fits.

A balance pass reads the arrivals on placement wires, level by level from the
top, and slows each early driver along its chain of sizes as far as the
transition at the far pins of its net allows. A sector or region still early
by more than 0.12 ns gets a delay cell in front, placed 25 um from the cell
and from its driver so that both joins rise to the trunk layers; placed
beside the cell, as in run R10, the router joined the two pins on met1 and
met2. The ECO stage reads the arrivals on extracted wires and, where they
spread more than 0.55 ns, makes the leaves of the latest sinks faster, slows
the leaves of the earliest along their chain, and gives a region or a leaf
whose sinks all stay early a delay cell placed in the same way. Before that
balance, the ECO stage reads the clock-net transition on extracted wires:
a driver with a pin over 0.48 ns is made faster along its chain, and a head,
root or hub already at its fastest gets a relay for its far pins, after
which the balance waits a round for the relay's routed wires. The cells
above the latest leaves are made faster where that helps, and a setup miss
is first mended by making the capturing leaf slower, within the latest
arrival and with no hold miss (runs R34 to R39). After its rounds, the ECO
stage reads the edge at every load pin of every leaf at tt_025C_1v80, on
the kit's nominal extraction, against the specification's 150 ps at a
register's clock pin: a leaf with a pin over 145 ps is made one step
faster along its chain in one more round, which up to two rounds follow
while a check fails, and the step is kept only if every ECO check passes
after it. The routed balance and the setup repair by leaf slow a leaf only
while its pins stay within 145 ps there. On the layout of run R150 the step
speeds up six gate copies that read 145.3 to 159.3 ps (runs R146 to R149).
Since the rounds repair hold to zero and their balance and setup repair
by leaf move clock arrivals after the last hold repair, one more round
then repairs hold alone where the fast corner's slack is under 0.03 ns,
kept only if the slack rises and every ECO check passes (from commit
6b62062; +0.007 ns in sign-off on R163, +0.089 ns on R178, +0.063 ns on R192, +0.062 ns on R225,
runs/r176_hold_margin.rst). pclk, with 99 registers near its port, keeps
the tree builder's tree.

The levels of the tree on the routed layout of run R68 (the tree of run R42) are counted below,
by ``python3 scripts/clock_levels.py build/pd/final.def``. Every level but
the leaves drives trunk nets.

===================== ======= ==============================================
Level                 Cells   Loads of one cell, mean and largest
===================== ======= ==============================================
Heads                 8       3.2 roots, 4
Roots                 26      2.3 hubs or relays, 4
Relays                2       1 hub
Hubs                  59      1.4 sectors, 3
Sectors               78      3.6 regions, 5
Regions               279     9.3 leaves or delay cells, 11
Leaves                2,582   2,492 gate copies (5.0 sinks, 10) and 90
                              buffers for the ungated sinks (2.9 sinks, 8)
Delay cells           328     14 in front of sectors, 208 of regions, 106
                              of gate copies
===================== ======= ==============================================

Each level does work: a head drives up to four roots, a hub one to three
spines of up to 1.3 mm, which is all that its load allows, and the group
level of runs R08 to R10, which put 533 nets between gate copies and leaf
buffers a few microns apart, is gone. With pclk's, the trunk counts 783
nets (1,149 in R10, 528 in R25); 221 more delay cells than in R25 carry the
ECO stage's balance after the relays.

Every net above the leaves has the trunk rule, double width and double
spacing on met3 and met4, and the router holds it on those layers. The
project's clock check on the routed layout of run R68 reads:

======================= ==================== ============ ==========================================
Item                    Measured             Target       Verdict
======================= ==================== ============ ==========================================
Insertion delay, clk    3.280 ns             3.5 ns       passes
Skew, clk               0.538 ns             0.6 ns       passes
Insertion delay, pclk   0.782 ns             3.5 ns       passes
Clock transition        0.456 ns worst of    0.5 ns       passes
                        19,576 pins
Trunk rule assigned     783 of 783 nets      all          passes
Trunk wiring            36 of 783 nets with  none         fails: up to 30.4 um a net below the
                        some wire off the                 rule's width and up to 10.5 um off met3
                        rule                              and met4
======================= ==================== ============ ==========================================

The router tapers a rule net's wire near its pins and cannot be told not to
(run R12). From run R68 the ECO stage gives the rule's width back to such
wire on met3 and met4 wherever the router's rule check allows it (2,062
segments on 378 nets), which takes the failing nets from 63 (R61) to 36:
17 with met1 or met2 pieces where the router lands the via stack beyond
the check's pin-access reach, 18 with segments that the rule check does
not let widen beside power-grid via pads and signal wires, and one with
both (runs/r68_trunk_width.rst). The trunk nets that the first detailed
route leaves off the rule are routed again alone, with every other wire in
place, which lands most of their via stacks within reach, and the ECO stage
does the same once more after its rounds as a trial kept only if every ECO
check passes. Last, the ECO stage moves via stacks that the router landed
beyond the reach, most of them beside the cell's own output net, to a met3
track within it wherever the router's rule check allows, again as a trial.
On the present layout (R237) the pass takes the first route from 44 to 29
nets off the rule, the ECO rounds end at 83 of 950 and their last pass is
taken back, 60 of 950 remain after the width step, and 21 via stacks moved
leave 44 (runs/r193_layout_mend.rst). The attempts at the trunk rule are recorded in
runs R11 to R18, those at the transition in runs R15 to R18 and R26 to R39.

Pins
====

The pins are placed by script from the pin order in flow/pin_order.tcl,
which is the order given to both neighbours. Each group's pins are spread
evenly over its span and centred on tracks. Pins on met4 keep at least
2.3 um from the met4 supply straps, so that their wires leave the edge
freely. The exact position of every pin is written to
build/pd/reports/pin_positions.txt by the floorplan stage.

The pin groups are listed below, with spans measured along the edge.

======== ============ ====================== ======= =========== ==========================================
Edge     Layer        Span (um)              Pins    Pitch (um)  Ports
======== ============ ====================== ======= =========== ==========================================
West     met3         y 1,090.0 to 1,222.0   34      4.00        crank_metering, crank_injector,
                                                                 crank_angle, crank_ready, crank_valid
West     met3         y 1,252.5 and 1,258.5  2       6.00        clk at mid-height, rst_n
East     met3         y 240.0 to 1,440.0     193     6.25        combustion_event, combustion_lift_3 to 0,
                                                                 combustion_rail_pressure,
                                                                 combustion_rate_3 to 0, combustion_valid
South    met2, met4   x 1,110.0 to 1,640.0   128     4.17        scan_en, test_mode, scan_in, scan_out,
                                                                 sensor_pressure, APB
======== ============ ====================== ======= =========== ==========================================

The west pins stand on the free stretch of the west edge between u_area_0
and u_density_even, the crank pins below mid-height. The east pins stand
south of the second row (y = 1,495.56 um). The south pins stand east of
u_cam, beside apb_bridge and config_tables at the south-east corner, with
met2 and met4 taken in turn. The supply pins VPWR and VGND are the met5
straps of the power grid.

Power grid
==========

The grid has met1 rails along the rows, met4 straps over the standard cells
and met5 straps across the whole die. The met5 straps are the block's VPWR
and VGND pins, where the chip's met5 joins them. Each SRAM has vertical met4
supply stripes (vccd1, vssd1) near both side edges, and the met5 straps that
cross a macro reach them through met4 to met5 vias. The pins vccd1 and vssd1
join VPWR and VGND, as do VPWR, VPB, VGND and VNB of every cell.

The straps are sized as follows.

======== ============ ============ ============== ====================================
Layer    Width (um)   Pitch (um)   Offset (um)    Extent
======== ============ ============ ============== ====================================
met1     0.48         2.72         on the rows    Rails along every row
met4     1.60         27.14        13.57          Core, cut at the macros
met5     1.60         27.20        13.60          Whole die, block pins
======== ============ ============ ============== ====================================

Each pitch holds one VPWR and one VGND strap, half a pitch apart. After the
grid is built and again after placement, every supply pin of every instance
must be on its net, and each net must pass the power grid connectivity
check, or the stage stops.

From the global route stage on, the met1 rails meet only every fourth met4
strap of their net, counted from the west edge of the core, because the
met2 and met3 pads of each rail's via stack take routing tracks in every
gcell that holds a strap. A rail piece between macros or keep-outs that
would lose every feed keeps all of its stacks. Feeds 108 um apart raise
the static drop from 0.047% to 0.123% of the supply (2.22 mV, run R225),
against the 3% limit. The placer still sees the whole grid.

Scan chains
===========

Every flip-flop is replaced by its scan twin after the floorplan
(sky130_fd_sc_hd__sdfrtp for flip-flops with reset, sdfxtp without, and
likewise sdfstp and sedfxtp), with the same name and drive. SCE joins
scan_en, whose buffer tree is built with the placement repair. After the
first global placement the chains are stitched by location.

The chains are built from the clock domain of each flip-flop, traced from
its clock pin through buffers and clock gates to a clock port, so a gated
clock counts as the domain of its root. Each domain is ordered along a
serpentine over horizontal stripes of 40 um, west to east and back, and the
clk order is cut into seven pieces of equal length. Each chain runs from
scan_in[k] to scan_out[k] and starts at the end nearer its scan_in pin.
Every chain holds one clock domain, so no lockup latch is needed. A chain
never ends on a synchronizer's first stage. The stitcher treats as such
every flip-flop whose D input comes from another domain, a port or a tie,
and moves the nearest other flip-flop to the end. The scan_out ports, tied
low in the RTL, are driven from the last Q through a buffer that replaces the
tie, or through the RTL's own buffer where there is one.

The chains of the netlist used for the outline are listed below.

======= ========= ============== ===================
Chain   Clock     Flip-flops     Ports
======= ========= ============== ===================
0 to 6  clk       2,033 or 2,034 scan_in[k], scan_out[k]
7       pclk      99             scan_in[7], scan_out[7]
======= ========= ============== ===================

The chain list is written to build/pd/scan_chains.txt, one flip-flop a line
from scan_in to scan_out.

Floorplan check
===============

scripts/floorplan_check.py holds the placed DEF, the chain list and the flow
settings to the rules below, prints PASS or FAIL for each item and exits 1 on
any failure. CI runs it on every landing. tests/floorplan/run_bad_input.sh
runs it on a hand-written bad placement and passes only if the check fails
on every rule that the bad input breaks.

The rules and their bounds are given below.

======================= =================================================================
Item                    Rule
======================= =================================================================
Utilization             Cells over free rows within 5 points below and 10 points above
                        the 45% start, because repair and the clock tree add some 7 to
                        10 points
Keep-outs               Placement blockages present, the middle line of every channel
                        under 150 um between side-by-side SRAMs covered to 90%, and no
                        cell inside a blockage
Pins                    crank ports, clk and rst_n west on met3, crank ports below
                        mid-height, clk and rst_n within 2% of it; combustion ports
                        east on met3 south of the second row, 193 of them; all other
                        signal ports south on met2 or met4; supply pins on met5
Macros                  Orientation N or FN, inside the die, no overlap
Scan chains             Eight chains linked from scan_in[k] to scan_out[k] through SCD
                        and Q, every scan flip-flop in exactly one, chain 7 pclk and
                        chains 0 to 6 clk by traced clock, lengths of chains 0 to 6
                        within 10%, no chain ending on a possible first stage
Routing layers          Signals met1 to met4 and clocks within them in the settings,
                        no signal pin or wire above met4
======================= =================================================================
