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

The picture shows the routed layout of run R235, drawn by `make picture`.

## Status

The block is not signed off. The sign-off command ends SIGNOFF PASS on the
present layout, but the specification also asks for the project's clock
trunk wiring check to pass and for no global-route overflow before detailed
routing, and neither is met. Both stand in signoff/pending with their
figures and causes (see Open below). Against the figures listed on the
layout before the cam phase (R178: 2 edges, 45 of 715 trunk nets), the
trunk wiring is back within its figure (44 of 950 trunk nets) and the
overflow is not (17 edges). Both are better than on the first layout of the
present RTL (R192: 385 edges, 79 of 800 trunk nets).

The present RTL is that of commit 71024dc, the one change after the RTL
freeze: the pump unit carries the cam phase from frame to frame, so the cam
turns CAM_RATIO times per engine cycle across the wrap of the crank angle
(Hydraulic model engine: arithmetic, section Pump step). The cam wrap cases
of run pump_stroke fail on the RTL before it. Synthesis gives 83,708 cells.

The present layout is run R237: `make signoff` on a clean clone of commit
6f62eda, with an empty build folder and an empty HOME (58 min), ends
SIGNOFF PASS with 29 checks (the record 17 of 17). Of the project's
checks, clk insertion 3.354 ns (0.146 ns of margin), skew 0.541 ns,
clock-net transition 0.476 ns, scan shift through every chain, four-state
outputs and the 28 floorplan and scan targets pass. The trunk wiring check
fails on 44 of 950 trunk nets, so make exits 2. The global route stage
ends at 17 gcell edges (17 tracks) over the adjusted capacity. The record
came from `signoff run --record` on the same layout built in the working
tree (runs R235 and R236), and the clean build's final.def and final.v are
byte for byte R235's. The flow is that of commit 90b9b7f, which differs
from R237's only in that the reader of the router's violation report also
takes boxes written with spaces, and `make gds` at that commit writes the
same final.def (R238). In it the global route stage stops at more than 200
edges over capacity, the rails meet every fourth met4 strap of their net
from the global route stage on, band N holds half its sites while the
placer spreads, the trunk nets that routing leaves off the rule are routed
again alone, the ECO stage moves via stacks that the router landed beyond
the trunk check's pin-access reach to met3 tracks within it, and the
placement seed is 8 (runs/r193_layout_mend.rst). Every stage, and every
step of the ECO stage, runs in that build. No ECO or metal change outside
the flow is needed, so the tree holds no such script.

Release 1.3 (tag v1.3, run R68, commit 22be724) is of the RTL before the
cam phase. Its pump unit starts the cam again at every wrap of the crank
angle when CAM_RATIO is not a whole number, and its hand-off views carry
that fault. No release of the present layout has been made. `make views`
and `make timing-reports` build its hand-off views and reports, and they
were not run on R237, so the integration notes, doc/generated/model_timing.rst
and runs/timing_reports.rst still give R68's figures.

CI (`bash .ci/run`, which runs `make ci`) passed on a clean clone of commit
dec1392 with an empty HOME (10 passed, 0 failed, 7 min); the commit after
it changes this paragraph only.

## Targets and results

The third column gives run R237, the clean `make signoff` of the present
RTL and flow, and the fourth run R68, the layout of release 1.3 on the RTL
before the cam phase. The outline is frozen at 1,676 x 2,514 um,
die_area_um2 = 4,213,464, which the locked limits hold as a goal (the
specification, section RTL freeze). Timing is at ss_100C_1v60 with 5% OCV
and 4% aging, hold also at ff_n40C_1v95. SRAM timing and power rest on
typical-only views and are estimates.

| Target | Specification | Present layout, R237 | Release 1.3, R68 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | make signoff: SIGNOFF PASS, 29 checks | make signoff: SIGNOFF PASS, 29 checks |
| Frame interval, crank_valid held high | at most 80 cycles | 78 cycles | 78 cycles |
| Sub-step loop | at most 40 cycles | 38 cycles | 38 cycles |
| Setup, 80 MHz, both modes | no negative slack | +0.561 ns | +0.283 ns |
| Hold at ff_n40C_1v95 | no negative slack | +0.062 ns | +0.067 ns |
| Outline | die_area_um2 at most 4,213,464 | 4,213,464 (goal passes) | 4,213,464 (goal passes) |
| Cells | planned 83,276 (the specification, section Size) | 83,708 synthesized; the size check's setting stays the first estimate's 76,000, and its bound of 114,000 passes | 83,276 |
| Starting utilization | 45% of the free area | 45.0% derived, 49.7% placed | 45.0% derived, 49.3% placed |
| Clock insertion delay | at most 3.5 ns | 3.354 ns (own check) | 3.280 ns (own check) |
| Clock skew | at most 0.6 ns | 0.541 ns (own check) | 0.538 ns (own check) |
| Clock-net transition | at most 0.5 ns | 0.476 ns worst of 20,092 clock pins (own check) | 0.456 ns worst of 19,576 clock pins (own check) |
| Clock-pin slew at typical | at most 150 ps | 133.18 ps | 143.97 ps |
| Clock trunk rule | zero nets off met3/met4 or below double width | 44 of 950 trunk nets with some wire off the rule (own check, **fails**) | 36 of 783 (own check, **fails**) |
| Slew, load, fanout | 0.8 ns data | pass | pass |
| Global-route overflow | none before detailed routing | 17 gcell edges (17 tracks) over the adjusted capacity, none short of tracks (**open**) | 47 gcell edges (48 tracks) (**open**) |
| Router markers, antenna, DRC | none | none | none |
| LVS, gate-level simulation, equivalence, rtl | pass | pass | pass |
| Power at the workload | | 125.21 mW, an estimate | 123.12 mW, an estimate |
| Static IR drop | at most 3% per rail | 0.123%, fed at every met5 pin; an estimate | 0.047%, an estimate |
| Scan | eight chains, chain 7 pclk, 0 to 6 within 10% | 1,824 or 1,825 flops on the clk chains, 99 on pclk; shift passes on the routed netlist (own check) | 1,818 or 1,819 flops on the clk chains, 99 on pclk; shift passes (own check) |
| Four-state outputs after reset | none unknown | none unknown on the routed netlist (own check) | none unknown (own check) |
| Floorplan and scan targets | | 28 of 28 pass on the placed design (own check) | 28 of 28 pass (own check) |
| Coverage of the RTL | 90% of lines and branches | 98.8% of lines, 98.1% of branches | 98.7% of lines, 98.1% of branches |
| Mutants | 85% of all, 70% in control | 86.7% of all, 85.0% in control | 86.7% of all, 85.0% in control |

## Closed and open

Closed: the specification and its review table, the bit-accurate reference
model and its cases, the RTL (commit 71024dc), the self-checking testbench,
the constraints of both modes with the long-life grade and a table of every
timing exception, the flow from synthesis through the project's own clock
tree, routing, ECO and GDS, the hand-off views, pin order, timing reports
and integration notes of release 1.3, CI through placement, and the clean
`make signoff` of run R237, in which every sign-off check passes and the
project's insertion, skew, transition, scan, four-state and floorplan
checks pass.

Open:

- Clock trunk rule (signoff/pending): 44 of 950 trunk nets on the present
  layout keep some wire off the rule (R237): 36 only off met3 and met4
  (1.33 to 10.39 um a net), met1 and met2 wire between a pin and a via
  stack that the router lands beyond the check's 1.5 um pin-access reach
  and that the ECO stage's via landing cannot move under the router's rule
  check; 6 only below the rule's width and 2 both (0.31 to 16.44 um a
  net), segments that the router tapered and that its rule check does not
  let the ECO stage widen. The detail route stage routes the nets off the
  rule again alone (44 to 29 on this layout). The ECO rounds, which add the
  balance's delay cells and route changed clock nets again, end at 83, the
  stage's last such pass (62) is taken back because it moves clock
  arrivals past the stage's skew and transition bounds, 60 remain after
  the width step, and the via landing moves 21 via stacks within reach.
  The figure listed before the cam phase was 45 of 715 (R178), and release
  1.3 has 36 of 783. Because this check fails, `make signoff` exits with
  status 2 after the sign-off command's SIGNOFF PASS.
- Global-route overflow (signoff/pending): 17 gcell edges (17 tracks) over
  the adjusted capacity on the present layout, each one track over and none
  short of tracks, which detailed routing clears with no violation
  (runs/images/r224_congestion.png). 13 lie in the gcell columns of kept
  rail stacks north-east of the cam memory and at the east end of the area
  band. The figure listed before the cam phase was 2 (R178). Other seeds
  of the present flow end at 12 to 56 edges or draw placements of several
  hundred. Rail stacks taken out where the first route overflows ended seed
  8's tree at 12 edges, but the layout that followed missed the insertion
  limit (R233, R234; runs/r193_layout_mend.rst).
- Placement draw: the layout rests on placement seed 8. A change that moves
  the placement (netlist, settings or tool version) draws another global
  route and another clock tree; of the seeds tried on the present flow,
  seed 12 routed to 12 edges but its ECO rounds ended over the 3.5 ns
  insertion limit (R221).
- Clock-pin edge at tt_025C_1v80: the ECO stage holds every leaf within its
  own 145 ps bound on the present layout (sign-off reads 133.18 ps at the
  worst register clock pin, against 150 ps). The bound rests on one pin's
  comparison of the flow's nominal extraction with sign-off's (156.1 against
  151.5 ps on R144's layout).
- Hold margin: where the ECO rounds leave under 0.03 ns of hold slack at
  ff_n40C_1v95 on the stage's own extraction, one more round repairs hold
  with that margin, kept only if every ECO check passes after it. On R237
  the rounds left +0.063 ns, so the step did not run (+0.062 ns in
  sign-off). Where the step is taken back, the margin is what the rounds
  leave, which can be zero.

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
