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

The picture shows the routed layout of run R192, drawn by `make picture`.

## Status

The block is not signed off. The sign-off command ends SIGNOFF PASS on the
present layout, but the specification also asks for the project's clock
trunk wiring check to pass and for no global-route overflow before detailed
routing, and neither is met. Both stand in signoff/pending with their
figures and causes (see Open below).

The present RTL is that of commit 71024dc, the one change after the RTL
freeze: the pump unit carries the cam phase from frame to frame, so the cam
turns CAM_RATIO times per engine cycle across the wrap of the crank angle
(Hydraulic model engine: arithmetic, section Pump step). The cam wrap cases
of run pump_stroke fail on the RTL before it. Synthesis gives 83,708 cells.

The present layout is run R192: `make signoff` on a clean clone of commit
deb112c, with an empty build folder and an empty HOME (52 min),
ends SIGNOFF PASS with 29 checks (the record 17 of 17). Of the project's
checks, clk insertion 3.461 ns (0.039 ns of margin), skew 0.549 ns,
clock-net transition 0.480 ns, scan shift through every chain, four-state
outputs and the 28 floorplan and scan targets pass. The trunk wiring check
fails on 79 of 800 trunk nets, so make exits 2. The record came from
`signoff run --record` on the same layout built in the working tree (runs
R190 and R191), and the clean build's final.def is byte for byte R190's.
The flow is that of commit d6bec4b, which keeps setup margins in the
repairs before routing and in the ECO rounds, lets the routed clock balance
make a cell faster only while the net into it stays within the transition
target, and routes a global route of up to 500 edges over capacity
(runs/r180_cam_phase_layout.rst). Every stage, and every step of the ECO
stage, runs in that build, and the layout needs no ECO or metal change
outside the flow.

Release 1.3 (tag v1.3, run R68, commit 22be724) is of the RTL before the
cam phase. Its pump unit starts the cam again at every wrap of the crank
angle when CAM_RATIO is not a whole number, and its hand-off views carry
that fault. No release of the present layout has been made. `make views`
and `make timing-reports` build its hand-off views and reports, and they
were not run on R192, so the integration notes, doc/generated/model_timing.rst
and runs/timing_reports.rst still give R68's figures.

CI (`bash .ci/run`, which runs `make ci`) passed on a clean clone of commit
965da5a with an empty HOME (10 passed, 0 failed, 6 min); the commits after it change documents only.

## Targets and results

The third column gives run R192, the clean `make signoff` of the present
RTL and flow, and the fourth run R68, the layout of release 1.3 on the RTL
before the cam phase. The outline is frozen at 1,676 x 2,514 um,
die_area_um2 = 4,213,464, which the locked limits hold as a goal (the
specification, section RTL freeze). Timing is at ss_100C_1v60 with 5% OCV
and 4% aging, hold also at ff_n40C_1v95. SRAM timing and power rest on
typical-only views and are estimates.

| Target | Specification | Present layout, R192 | Release 1.3, R68 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | make signoff: SIGNOFF PASS, 29 checks | make signoff: SIGNOFF PASS, 29 checks |
| Frame interval, crank_valid held high | at most 80 cycles | 78 cycles | 78 cycles |
| Sub-step loop | at most 40 cycles | 38 cycles | 38 cycles |
| Setup, 80 MHz, both modes | no negative slack | +0.398 ns | +0.283 ns |
| Hold at ff_n40C_1v95 | no negative slack | +0.063 ns | +0.067 ns |
| Outline | die_area_um2 at most 4,213,464 | 4,213,464 (goal passes) | 4,213,464 (goal passes) |
| Cells | planned 83,276 (the specification, section Size) | 83,708 synthesized; the size check's setting stays the first estimate's 76,000, and its bound of 114,000 passes | 83,276 |
| Starting utilization | 45% of the free area | 45.0% derived, 49.9% placed | 45.0% derived, 49.3% placed |
| Clock insertion delay | at most 3.5 ns | 3.461 ns (own check) | 3.280 ns (own check) |
| Clock skew | at most 0.6 ns | 0.549 ns (own check) | 0.538 ns (own check) |
| Clock-net transition | at most 0.5 ns | 0.480 ns worst of 19,699 clock pins (own check) | 0.456 ns worst of 19,576 clock pins (own check) |
| Clock-pin slew at typical | at most 150 ps | 145.93 ps | 143.97 ps |
| Clock trunk rule | zero nets off met3/met4 or below double width | 79 of 800 trunk nets with some wire off the rule (own check, **fails**) | 36 of 783 (own check, **fails**) |
| Slew, load, fanout | 0.8 ns data | pass | pass |
| Global-route overflow | none before detailed routing | 385 gcell edges (641 tracks) over the adjusted capacity, none short of tracks (**open**) | 47 gcell edges (48 tracks) (**open**) |
| Router markers, antenna, DRC | none | none | none |
| LVS, gate-level simulation, equivalence, rtl | pass | pass | pass |
| Power at the workload | | 124.68 mW, an estimate | 123.12 mW, an estimate |
| Static IR drop | at most 3% per rail | 0.047%, fed at every met5 pin; an estimate | 0.047%, an estimate |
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
`make signoff` of run R192, in which every sign-off check passes and the
project's insertion, skew, transition, scan, four-state and floorplan
checks pass.

Open:

- Clock trunk rule (signoff/pending): 79 of 800 trunk nets on the present
  layout keep some wire off the rule (R192): 48 only off met3 and met4
  (0.61 to 7.52 um a net), met1 and met2 wire between a pin and a via stack
  that the router lands beyond the check's 1.5 um pin-access reach, which
  the ECO stage does not touch; 23 only below the rule's width (0.31 to
  66.73 um a net), segments that the router tapered for want of room and
  that its rule check does not let the ECO stage widen; 8 both. The router
  writes such wire as taper and does not keep a request not to taper (R12).
  Release 1.3 has 36 of 783. Because this check fails, `make signoff` exits
  with status 2 after the sign-off command's SIGNOFF PASS.
- Global-route overflow (signoff/pending): 385 gcell edges (641 tracks) over
  the adjusted capacity on the present layout, none short of tracks, which
  detailed routing clears with no violation (runs/images/r186_congestion.png).
  They lie in the north margin at the mouth of the channel between u_bulk_even
  and u_bulk_odd (121), in the logic field north-east of the cam memory
  (about 170) and at the ends of band N (70). Seeds 8 to 10 of the same
  netlist end at 42 to 1,085 edges, and on the netlist before the cam phase
  the flow ended at 2 (R178). The placement, capacity, spreading, rail-feed
  and router attempts R19 to R174 moved the overflow between these places
  and brought no draw to zero (runs/).
- Placement draw: the layout rests on placement seed 7. A change that moves
  the placement (netlist, settings or tool version) draws another global
  route and another clock tree. On the present netlist, seeds 8 and 10
  with the setup margins but without the routed balance's transition guard
  end the ECO stage with the clock skew over its target (R187) or were
  stopped on their setup (R188); they were not run with the guard.
- Insertion margin: the ECO stage's relays on the clk roots and the balance
  after them leave 0.039 ns of margin to the 3.5 ns insertion limit (R192).
  Without the transition guard of the routed balance the same layout ends
  at 3.772 ns (R185).
- Clock-pin edge at tt_025C_1v80: the ECO stage leaves one leaf over its
  own 145 ps bound on the present layout (sign-off reads 145.93 ps at the
  worst register clock pin, against 150 ps). The bound rests on one pin's
  comparison of the flow's nominal extraction with sign-off's (156.1 against
  151.5 ps on R144's layout).
- Hold margin: where the ECO rounds leave under 0.03 ns of hold slack at
  ff_n40C_1v95 on the stage's own extraction, one more round repairs hold
  with that margin, kept only if every ECO check passes after it. On R192
  the rounds left +0.065 ns, so the step did not run (+0.063 ns in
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
