# Maypop-CRH hydraulic model engine

`hydraulic_engine` simulates the common-rail fuel system of a four-cylinder
diesel engine in real time for ECU test rigs. Ten volumes and eighteen
orifices are advanced by two implicit sub-steps in every 1 us frame. The
engine takes the crank angle and the injector and metering commands from the
crank model, sends injection rates, rail pressure, needle lifts and contact
events to the combustion model and a rail-pressure word to the
signal-emulation block, and loads its tables over APB. It is one flat block
on sky130 (sky130_fd_sc_hd) at 80 MHz with seven kit SRAMs, built for a
long-life grade.

<img src="doc/images/routed.png" width="240" alt="Routed layout: property memories in two rows at the north, area memories and cam memory at the south-west, logic in the bands and the south-east">

The picture shows the routed layout of run R68.

## Release 1.3

The block is not signed off. The sign-off command ends SIGNOFF PASS on the
release layout, but the specification also asks for the project's clock
trunk wiring check to pass and for no global-route overflow before detailed
routing, and neither is met: both stand in signoff/pending with their best
figures and causes after the attempts recorded in runs/ (see Open below).
The hand-off and the release go on from the best routed database, that of
run R68.

Release 1.3 is tagged v1.3. Its layout is that of commit 22be724, run R68,
built from a clean clone with an empty build folder and an empty HOME by
`make signoff` (48 min), which ends SIGNOFF PASS with every sign-off check
passing (29 checks, the record 17 of 17). Of the project's own checks,
clock insertion, skew and transition, scan shift through every chain,
four-state outputs and the floorplan and scan targets pass; the trunk
wiring check fails on 36 of 783 trunk nets (63 in R61) and stays open in
signoff/pending, so make exits 2.
`signoff run signoff/hydraulic_engine.toml --release` on the same layout
ends SIGNOFF PASS with 29 checks (the record 17 of 17, 39 min); it does not
run the project's own checks. The hand-off views,
timing reports and layout picture were built by `make views`, `make
timing-reports` and `make picture` in the same build (the document
Hydraulic model engine: integration notes). From commit 09e0d6a the flow
changes (see The present flow below), so the present commits build run
R178's layout, not R68's; release 1.3 is rebuilt from its tag. CI (`bash .ci/run`, which runs `make ci`) passed on a clean clone of commit 8c66935, which holds the ECO stage's hold margin, with an empty HOME (10 passed, 0 failed, 9 min); the commits after it change documents only.

R68 is the layout of release 1.2 (run R61) with the clock trunk rule's
width given back: from commit 22be724 the ECO stage re-encodes every trunk
wire segment on met3 and met4 that the router wrote at the default width
with the net's rule, lets the router's own rule check judge the result,
takes back each widened segment near a violation round by round, and keeps
the step only if no ECO check fails after it (runs/r68_trunk_width.rst).
On R61's layout it widened 2,062 segments on 378 nets and took back 137,
and the failing nets fell from 63 to 36. The figures are R61's but for the
clk insertion (3.280 ns for 3.279 ns), setup (+0.283 ns for +0.285 ns),
hold at ff_n40C_1v95 (+0.067 ns for +0.066 ns), power (123.12 mW for
123.11 mW) and a few picoseconds in the timing models. Release 1.2 (tag
v1.2, run R61) is replaced for its trunk wiring; release 1.1 (tag v1.1,
run R42) for two detours, and release 1.0 (tag v1.0, run R25) for its
clock tree, which missed the transition limit on 52 pins.

Runs R62 to R67 placed the same flow with other seeds and two other
placement modes (runs/r62_placement_draws.rst): the released layout's 47
gcell edges over capacity are a favourable draw. Seeds 8 and 9 end the
global route stage at 1,313 and 2,578 edges, at the central channel
between the density memories, the band mouths and the area band;
routability-driven placement (89, 1,153 and 2,735 for seeds 7 to 9) and
placement without timing (4,601 and 1,718) do not narrow that spread. The
overflow stays open, and a rebuilt layout with any other seed would not
route as R68 does.

Runs R69 to R96 (runs/r69_capacity_trials.rst) tried, on seeds 7 to 9 at
the end of the global route stage, a channel of 276 um between the memory
columns, padding for the cells of band N, band P and the area band, the
met1 and met2 reserve by region over the rows only, routing corridors along
band N and band P, rows along the memories in the wide channel,
spreading before the clock tree and a placement density of 0.52. Each moved the overflow between the
channel, the band mouths, the edge margins, the area band and the open
field north-east of u_area_0, and none brought any draw to zero (seed 7:
47 on the present flow, 55 to 1,772 with the changes). The nearest, 61
edges for seed 9 (R84), takes about 225,000 um2 more keep-outs and places
at 57.4% utilization, against the specification's starting 45% and the
floorplan check's 55% bound. The released layout is unchanged.

## The present flow: run R178

From commit 6b62062 the ECO stage ends with a hold step at the fast
corner: where the hold slack at ff_n40C_1v95 on its own extraction is
under 0.03 ns after its rounds, one more round repairs hold with that
margin alone, as a trial kept only if the slack rises and no ECO check
fails (runs/r176_hold_margin.rst). The rounds repair hold to zero, and on
R163's layout the setup repair by leaf of a later round took the margin
to +0.002 ns there (+0.007 ns in sign-off). From commit 299c64c the global
route stage feeds the rails of the band between the area memories at
every fourth met4 strap of their net only, which frees the via stacks'
met2 and met3 pads for the band's tracks, and from commit 81b8710 the ECO
stage's routed balance finds a leaf's region past the leaf's own delay
cell, without which its rounds did not settle on that layout (runs R154
to R158). From commit 4711739 the global route stage also routes the nets
over the gcell edges left again after antenna repair and after each last
spreading round, and from commit b29d0a6 the ECO stage holds the clock
edge at every leaf's load pins to the specification's 150 ps at
tt_025C_1v80, which it times on the kit's nominal extraction
(runs/r146_typical_clock_edge.rst). On the present floorplan and seed the
global route stage ends at 2 gcell edges (3 tracks) over the adjusted
capacity, both in one gcell column at the east end of the area band, in
place of R68's 47, R119's 17 and R152's 9 (runs/images/r161_congestion.png).
Runs R164 to R174 read those two edges and tried other rail feeds, the
band's height, other layer adjustments and the router's round limit
(runs/r164_last_edges.rst): 3 to 245 edges, none below 2.

`make signoff` on a clean clone of commit bb73377, which holds the record
of this layout, with an empty build folder and an empty HOME (run R178,
60 min), ends SIGNOFF PASS with 29 checks (the record 17 of 17): setup
+0.227 ns, hold +0.089 ns at ff_n40C_1v95, power 122.82 mW (an estimate),
70,137 endpoints timed and 15,660 excepted, the register clock-pin slew at
tt_025C_1v80 136.49 ps, no router violation, no DRC fault, LVS clean. Of
the project's checks, clk insertion 3.233 ns (0.267 ns of margin), skew
0.507 ns, clock-net transition 0.452 ns, scan shift, four-state outputs
and the 28 floorplan and scan targets pass; the trunk wiring check fails on
45 of 715 trunk nets, as on R163 (36 of 783 in R68), so make exits 2. The
record came from `signoff run --record` on the same layout, built
incrementally (runs R176 and R177); the clean build's final.def is byte for
byte R176's. `signoff run signoff/hydraulic_engine.toml --release` on the
same layout and build (run R179, 36 min) ends SIGNOFF PASS with 29 checks. This layout is not a
release, and the hand-off views stay those of release 1.3. Its routed
layout differs from R163's (runs/images/r161_routed.png) by the hold
buffers and the 892 nets routed again with them.

R163, the layout before it (commit 66abbe2), passed a clean `make
signoff` with SIGNOFF PASS (29 checks, 44 min) and the release run (R175,
29 checks, 36 min), with setup +0.232 ns, hold +0.007 ns at ff_n40C_1v95
and the trunk wiring check failing on 45 of 715 nets.

R152, the layout before R163 (9 edges, commit 6b4d1ba), also passed a clean
`make signoff` with SIGNOFF PASS (29 checks, 51 min) and the release run
(R153), with setup +0.277 ns, hold +0.061 ns and the trunk wiring check
failing on 59 of 792 nets.

Before it, from commit ac0ce9e the global route stage ended with up to 40
more spreading rounds at every gcell edge over capacity, keeping the best
round and leaving in place the cells of paths within 1.0 ns of setup slack
(runs/r97_final_spreading.rst): 17 edges (runs R119 to R121, R121 a clean
`make signoff` with SIGNOFF PASS and R143 its release run). Routing again
took that to 9 (R124, R144), but R144's layout failed sign-off's
clock-pin slew at tt_025C_1v80 on 4 of 12,828 register clock pins (151.5
ps against 150 ps, R145), which the ECO stage did not read until commit
b29d0a6. Fewer rail via stacks in the area band ended the stage at 2 to 8
edges, but on every such layout tried the ECO stage's clock balance did not
settle (insertion 3.52 to 3.70 ns), and they were not kept
(runs/r122_band_rail_feeds.rst). Sparser met4 straps (R97 to R99) were not
kept either.

## Targets and results

The third column gives run R68, the layout of release 1.3, which commit
22be724 builds; the fourth gives run R178, the clean `make signoff` of the
present flow (section The present flow). The
RTL is frozen at commit e17fe24 (the specification, section RTL freeze), and
the outline is frozen with it at 1,676 x 2,514 um, die_area_um2 = 4,213,464,
which the locked limits hold as a goal. Timing is at ss_100C_1v60 with 5% OCV
and 4% aging, hold also at ff_n40C_1v95. SRAM timing and power rest on
typical-only views and are estimates.

| Target | Specification | Measured in R68 | Present flow, R178 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | make signoff: SIGNOFF PASS, 29 checks | make signoff: SIGNOFF PASS, 29 checks |
| Frame interval, crank_valid held high | at most 80 cycles | 78 cycles | 78 cycles |
| Sub-step loop | at most 40 cycles | 38 cycles | 38 cycles |
| Setup, 80 MHz, both modes | no negative slack | +0.283 ns | +0.227 ns |
| Hold at ff_n40C_1v95 | no negative slack | +0.067 ns | +0.089 ns |
| Outline | die_area_um2 at most 4,213,464 | 4,213,464 (goal passes) | 4,213,464 (goal passes) |
| Cells | planned 83,276 (the specification, section Size) | 83,276; the size check's setting stays the first estimate's 76,000, and its bound of 114,000 passes | 83,276, as R68 |
| Starting utilization | 45% of the free area | 45.0% derived, 49.3% placed | 45.0% derived, 49.3% placed |
| Clock insertion delay | at most 3.5 ns | 3.280 ns (own check) | 3.233 ns (own check) |
| Clock skew | at most 0.6 ns | 0.538 ns (own check) | 0.507 ns (own check) |
| Clock-net transition | at most 0.5 ns | 0.456 ns worst of 19,576 clock pins (own check) | 0.452 ns worst of 19,439 clock pins (own check) |
| Clock-pin slew at typical | at most 150 ps | 143.97 ps | 136.49 ps |
| Clock trunk rule | zero nets off met3/met4 or below double width | 36 of 783 trunk nets with some wire off the rule (own check, **fails**; 63 in R61) | 45 of 715 trunk nets (own check, **fails**) |
| Slew, load, fanout | 0.8 ns data | pass | pass |
| Global-route overflow | none before detailed routing | 47 gcell edges (48 tracks) over the adjusted capacity, none short of tracks; R68's global route is R42's, counted anew in R43 (**open**); the present flow's R163 ends at 2 edges (3 tracks) with last spreading rounds, routing again and fewer rail feeds in the area band; seeds 8 and 9 of the same flow end at 1,313 and 2,578 (R58, R62), and no capacity change of R69 to R96 reached zero for any seed. No net is routed over four times its half-perimeter and 500 um beyond (scripts/route_detours.py) | 2 gcell edges (3 tracks), none short of tracks (**open**; R164 to R174 ended at 3 to 245) |
| Router markers, antenna, DRC | none | none | none |
| LVS, gate-level simulation, equivalence, rtl | pass | pass | pass |
| Power at the workload | | 123.12 mW, an estimate | 122.82 mW, an estimate |
| Static IR drop | at most 3% per rail | 0.047%, fed at every met5 pin; an estimate | 0.047%, as R68 |
| Scan | eight chains, chain 7 pclk, 0 to 6 within 10% | 1,818 or 1,819 flops on the clk chains, 99 on pclk; shift passes on the routed netlist (own check) | 1,818 or 1,819 and 99, as R68; shift passes (own check) |
| Four-state outputs after reset | none unknown | none unknown on the routed netlist (own check) | none unknown (own check) |
| Floorplan and scan targets | | 28 of 28 pass on the placed design (own check) | 28 of 28 pass (own check) |
| Coverage of the RTL | 90% of lines and branches | 98.7% of lines, 98.1% of branches | as R68 |
| Mutants | 85% of all, 70% in control | 86.7% of all, 85.0% in control | as R68 |

## Status

Closed: the specification and its review table, the bit-accurate reference
model and its cases, the full RTL (frozen at e17fe24), the self-checking
testbench, the constraints of both modes with the long-life grade and a
table of every timing exception, the flow from synthesis through the
project's own clock tree, routing, ECO and GDS, the hand-off views (routed
database, GDS, LEF abstract with the met5 supply pins, Liberty models at three
corners with the grade's derates, netlist, SPEF, stand-alone SDC of each
mode), the pin order of each edge, the aging-derated timing reports and the
integration notes, CI through placement, and the clean `make signoff` of run
R68, in which every sign-off check passes and the project's insertion, skew,
transition, scan, four-state and floorplan checks pass.

The clock tree now has several heads at the port, tighter loads for its
roots and hubs, and hubs moved towards far sectors (runs R26 to R33); the
ECO stage mends the clock-net transition on routed wires with faster drivers
and two relay buffers on the longest root trunks (runs R34 to R39). The 52
clock pins over the transition limit in R25 are none in R68. Insertion margin
is 0.220 ns (R25: 0.306 ns, R10: 0.114 ns) and hold at ff_n40C_1v95
+0.067 ns (R25: 11 ps, R10: 28 ps). Spreading cells at the first global
route's overflow lowered the overflow from R25's; on the layouts of R42,
R61 and R68 it ends at 47 edges. The ECO stage routes again any net that
detailed routing led far round for want of room (R61), and gives the trunk
rule's width back to tapered trunk wire where the router's rule check
allows it (R68).

## Open

- Clock trunk rule (signoff/pending): 45 of 715 trunk nets on the present
  flow's layout (R178, as R163: 7 off met3 and met4, 37 narrow, 1 both; 59 of 792
  on R152's, 48 of 795 on R119's). On
  release 1.3, 36 of 783 trunk nets keep some wire
  below the rule's width (18 nets, up to 30.4 um a net) or off met3 and
  met4 (17 nets, up to 10.5 um), one net both (R68). The narrow pieces are
  those that the router's rule check does not let the ECO stage widen,
  beside power-grid via pads and signal wires; the off-layer pieces are met1
  and met2 wire between a pin and a via stack that the router lands beyond
  the check's 1.5 um pin-access reach, which the ECO stage does not touch.
  The router writes such wire as taper near pins and at jogs and
  does not keep a request not to taper (R12); attempts R11 to R18 took it
  from 38 of 1,149 nets to 14 of 528 (R25), and the 221 delay cells that the
  balance adds after the transition repair raised it to 63 (R39 to R61);
  the ECO stage's trunk width step brought it to 36 (R68). Because this
  check fails, `make signoff` exits with status 2 after the sign-off
  command's SIGNOFF PASS.
- Global-route overflow (signoff/pending): 2 gcell edges (3 tracks) on
  the present flow's layout (R178, whose global route is R163's), both in
  the gcell column of a VGND strap at the east end of the area band. They
  carry through-traffic with no cell left to move near them (runs R164 to
  R174, runs/r164_last_edges.rst); rail feeds counted from the band's open
  end, in its west half only or none, u_area_0's south edge on the gcell
  grid, met1 and met3 adjustments of 0.25 and 0 and the router's round
  limit ended at 3 to 245 edges, and more capacity routed worse. The 2
  edges come after last spreading rounds
  that keep their best round and leave the cells of late paths in place,
  routing the nets over the edges left again after each round, and rails
  fed at every fourth strap in the band (9 without the rail feeds, R152;
  17 without routing again, R119); on the layouts of fewer rail feeds
  before commit 81b8710 the ECO stage's clock balance did not settle
  (R126 to R141, runs/r122_band_rail_feeds.rst; R154 to R158,
  runs/r146_typical_clock_edge.rst); 10 without
  that slack rule, at 0.8 ns of setup, which the ECO stage then missed
  (R107, R115); on seeds 8 and 9 the rounds halve the count but cost setup
  or end in a take-back that the stage rejects (R117, R118;
  runs/r97_final_spreading.rst). On release 1.3 (R68): 47 gcell edges (48 tracks) over the adjusted
  capacity, none short of tracks, 21 of them at the east end of the area
  band and the rest single edges (runs/images). The band carries about 210 nets
  across its east half, where its met1 and met3 are full; on R42's layout
  detailed routing led two of them, net1713 and net27024, about 1.6 mm round
  an area memory (205 um and 213 um between their pins, listed by
  scripts/route_detours.py), which the ECO stage routes again from R61. Up to R42 the flow counted
  only the edges over on the summed layers of one direction and reported 30;
  run R43 rebuilt R42's layout and counts every edge (runs/r43_overflow_count.rst).
  Detailed routing ends with no router violation. Six placement and capacity attempts (R19 to
  R24) did worse; spreading at the overflow (R26 to R33) brought it to this
  level. More spreading rounds, spreading after repair and a narrower
  repair (R44 to R49) either ended higher or, at 29 edges (R48), left a
  layout on which the ECO stage's clock balance did not settle (insertion
  3.546 ns, hold -0.030 ns), so none was kept. A lane along the middle of the area band, tried in R20
  and again at 20, 30 and 40 um on the present flow (R51), clears the band
  but moves its logic north of the cam memory, where 396 to 499 edges
  then overflow (runs/images/r51_congestion.png). Runs R52 to R60
  (runs/r52_overflow_cause.rst) found the count to be the router's residue
  once routes fit the real tracks (a new route of R42's placement leaves
  124 edges at any round count or effort, 107 without timing) and the
  placement's more than any setting's: seed 8 on the same flow ends at
  1,313. A zero reserve on met3 and met4 (158), routes without timing
  (57), a band 85.5 or 99.3 um high (220, 602 and 990), the write bus of
  u_area_0 led in from the band's west end (603) and u_area_0 moved 100 um
  east (970 and 401) all ended higher. Runs R62 to R67
  (runs/r62_placement_draws.rst) show that the 47 edges are a favourable
  draw: seed 9 on the same flow ends at 2,578 edges with the whole central
  channel between the density memories overflowing
  (runs/images/r62_congestion.png), and routability-driven placement (89,
  1,153 and 2,735 edges for seeds 7 to 9) or placement without timing
  (4,601 and 1,718) does not narrow the spread. Runs R69 to R96
  (runs/r69_capacity_trials.rst) gave the channel, the bands and the pockets
  more room in turn: a 276 um channel (1,772, 965 and 1,777 edges for seeds
  7 to 9), padded pockets (55, 366 and 4,154), both (577, 271 and 1,171),
  the met1 and met2 reserve by region over the rows (1,026 and 2,082 for
  seeds 7 and 9), corridors along band N and band P with the wide channel
  (732 and 146 for seeds 7 and 9; with padded pockets too 191, 267 and 61,
  at 50.3% derived and 57.4% placed utilization), rows along
  the memories in the wide channel (95 and 914; with corridors 490, 715 and
  601), spreading before the tree (63, 811 and 2,692) and a placement
  density of 0.52 (486, 590 and 2,027). The overflow moves
  between the channel, the band mouths, the edge margins, the area band and
  the field north-east of u_area_0 with the draw, and the frozen outline at
  the starting 45% leaves no variant tried the room to clear them all.
- Placement draw: the layout rests on placement seed 7. A change that moves
  the placement (netlist, settings or tool version) can leave the global
  route with over a thousand edges over capacity (R58, R62).
- The ECO stage's clock balance settles on R42's layout in four rounds but
  raised the latest arrivals round after round on R48's (a probe's finding,
  runs R43 to R49): a changed placement may need a different balance.
- The ECO stage mends the clock-pin edge at tt_025C_1v80 after its rounds,
  as a trial: where the trial fails a check it is taken back and the edge
  stays over (sign-off reads it), since mending it within the rounds kept
  the clock balance from settling (R147). Its 145 ps bound rests on one
  pin's comparison of the flow's nominal extraction with sign-off's (156.1
  against 151.5 ps on R144's layout).
- Hold margin: from commit 6b62062 the ECO stage leaves at least 0.03 ns
  of hold slack at ff_n40C_1v95 on its own extraction, with 465 hold
  buffers on the present layout (+0.089 ns in sign-off, R177 and R178;
  +0.007 ns on R163). The step is a trial: where it fails an ECO check it
  is taken back, and the margin is then what the rounds leave, which can
  be zero.
- The relays and the balance that follows them add about 0.2 ns to the
  latest clock branches: insertion margin is 0.220 ns, where R25 had 0.306
  ns.

## Using the repository

The project needs the installed sign-off command `signoff`, the open tools
Verilator, OpenROAD and KLayout, the sky130A kit under `$PDK_ROOT`, and the
team's synthesis, layout, simulation and equivalence programs, whose
versions and uses are listed in tools/README.rst. The test command, which CI
runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/hydraulic_engine.toml --only lock,design,bench,coverage,mutants`,
the model tests, the grade check, synthesis and the layout through detailed
placement, the equivalence proof of the placed netlist against the RTL,
`signoff run ... --early` on the placed DEF, and the project's floorplan,
scan shift and four-state checks. Other targets: `make bench`, `make synth`,
`make place`, `make route`, `make gds`, `make model`, `make cases`,
`make signoff`, which runs the whole sign-off and then the project's clock,
scan-shift, four-state and floorplan checks on the same layout, `make views`
and `make timing-reports` for the hand-off, `make views-bad-input` and
`bash tests/clock/run_bad_input.sh` for the checks' bad inputs, and
`make congestion-map` (which needs ImageMagick's convert) for the map of the
global route's overflow, and
`openroad -python -no_init -no_splash -exit scripts/route_detours.py --lef TECH CELLS SRAMS --def build/pd/final.def --out FILE`
for the nets routed furthest beyond their pins' half-perimeter. `python3 scripts/clock_levels.py build/pd/final.def`
counts the clock tree's levels. The timing-exception table is made by
`openroad -no_init -no_splash -exit scripts/exception_endpoints.tcl`.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/, tests/ | testbench, unit tests, model cases, bad inputs of the own checks |
| model/ | bit-accurate Python reference model and case generator |
| constraints/ | SDC of each mode and the long-life grade |
| flow/ | layout scripts by stage |
| scripts/ | grade, seed tables, floorplan, scan, clock, exception and view checks, clock-tree level counts, congestion map, route detours |
| signoff/ | locked limits, sign-off configuration, open items |
| doc/ | specification, interface, arithmetic, schedule, floorplan, constraints, verification, checks, design review |
| runs/ | table of runs and their records |
| tools/ | make include and scripts of the team's tools |
