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

The picture shows the routed layout of run R25.

## Release 1.0

Release 1.0 is tagged v1.0. Its layout is that of commit ddd616d, run R25,
rebuilt from a clean clone with an empty build folder by `make signoff`; later
commits change only documents, records and the record of figures. The
hand-off views, pin order and timing reports of that layout are built by
`make views` and `make timing-reports` (the document Hydraulic model engine:
integration notes). The block is **not signed off**: the sign-off command
passes on R25 once its figures are recorded (`--release`: SIGNOFF PASS, 29
checks), but two of the project's own clock checks fail (see Open below).
CI (`make ci`) passed on a clean clone of commit e50e7f2 with an empty HOME
(10 passed, 0 failed, 6 m 46 s).

## Targets and results

Every figure comes from run R25, the layout that commit ddd616d builds. The
RTL is frozen at commit e17fe24 (the specification, section RTL freeze), and
the outline is frozen with it at 1,676 x 2,514 um, die_area_um2 = 4,213,464,
which the locked limits hold as a goal. Timing is at ss_100C_1v60 with 5% OCV
and 4% aging, hold also at ff_n40C_1v95. SRAM timing and power rest on
typical-only views and are estimates.

| Target | Specification | Measured in R25 |
|---|---|---|
| Sign-off | SIGNOFF PASS | make signoff: SIGNOFF FAIL on record alone, 28 checks pass, because the figures moved from R10's record; with the figures recorded from the same layout, `--release`: SIGNOFF PASS, 29 checks |
| Frame interval, crank_valid held high | at most 80 cycles | 78 cycles |
| Sub-step loop | at most 40 cycles | 38 cycles |
| Setup, 80 MHz, both modes | no negative slack | +0.454 ns |
| Hold at ff_n40C_1v95 | no negative slack | +0.011 ns |
| Outline | die_area_um2 at most 4,213,464 | 4,213,464 (goal passes) |
| Cells | planned 83,276 (the specification, section Size) | 83,276; the size check's setting stays the first estimate's 76,000, and its bound of 114,000 passes |
| Starting utilization | 45% of the free area | 45.0% derived, 49.3% placed |
| Clock insertion delay | at most 3.5 ns | 3.194 ns (own check) |
| Clock skew | at most 0.6 ns | 0.545 ns (own check) |
| Clock-net transition | at most 0.5 ns | 0.616 ns, 52 pins over, at the top of the tree (own check, **fails**) |
| Clock-pin slew at typical | at most 150 ps | 140 ps |
| Clock trunk rule | zero nets off met3/met4 or below double width | 14 of 528 trunk nets with up to 5.7 um of taper near pins (own check, **fails**) |
| Slew, load, fanout | 0.8 ns data | pass |
| Global-route overflow | none before detailed routing | 89 gcell edges over the adjusted capacity, none short of tracks (**open**) |
| Router markers, antenna, DRC | none | none |
| LVS, gate-level simulation, equivalence, rtl | pass | pass |
| Power at the workload | | 120.15 mW, an estimate |
| Static IR drop | at most 3% per rail | 0.047%, fed at every met5 pin; an estimate |
| Scan | eight chains, chain 7 pclk, 0 to 6 within 10% | 1,818 or 1,819 flops on the clk chains, 99 on pclk; shift passes on the routed netlist (own check) |
| Four-state outputs after reset | none unknown | none unknown on the routed netlist (own check) |
| Floorplan and scan targets | | 28 of 28 pass on the placed design (own check) |
| Coverage of the RTL | 90% of lines and branches | pass (coverage check of R25) |
| Mutants | 85% of all, 70% in control | pass (mutants check of R25) |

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
R25, in which every sign-off check but record passes and the project's
insertion, skew, scan, four-state and floorplan checks pass.

The clock tree was rebuilt with the clock gates as its leaves (runs R11 to
R18): 528 trunk nets where R10 had 1,149, 14 of them off the rule where R10
had 38, and 0.306 ns of insertion margin where R10 had 0.114 ns.

## Open

- Sign-off record: the make signoff of R25 failed the record check alone,
  because its figures moved from R10's. They were written with `--record`
  on the same layout, in a run that ends SIGNOFF PASS, and committed; a clean
  `make signoff` with that record in place has not been run since. The
  `--release` run on this layout ends SIGNOFF PASS with 29 checks (R25
  record); it does not run the project's own clock checks.
- Clock trunk rule (signoff/pending): 14 of 528 trunk nets keep up to 5.7 um
  of wire at the default width near pins and at jogs by the hub row. The
  router writes it as taper and does not keep a request not to taper (R12);
  six attempts are recorded.
- Clock-net transition (signoff/pending): 52 clock pins of the head's,
  roots' and hubs' trunks and the sectors' inputs reach up to 0.616 ns at the
  slow corner, over the 0.5 ns limit. R10 had the same miss (0.634 ns, 44
  pins), which no check read until this release. Relay buffers (R17) and
  buffer roots and hubs (R18) were tried and failed.
- Global-route overflow: 89 gcell edges over the adjusted capacity at the
  area band and the cam memory's corner (runs/images). Detailed routing is
  clean; six attempts (R19 to R24) placed or routed worse.
- Hold at ff_n40C_1v95 keeps 11 ps; the tree of the gate leaves cost 17 ps
  against R10.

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
global route's overflow. The timing-exception table is made by
`openroad -no_init -no_splash -exit scripts/exception_endpoints.tcl`.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/, tests/ | testbench, unit tests, model cases, bad inputs of the own checks |
| model/ | bit-accurate Python reference model and case generator |
| constraints/ | SDC of each mode and the long-life grade |
| flow/ | layout scripts by stage |
| scripts/ | grade, seed tables, floorplan, scan, clock, exception and view checks, congestion map |
| signoff/ | locked limits, sign-off configuration, open items |
| doc/ | specification, interface, arithmetic, schedule, floorplan, constraints, verification, checks, design review |
| runs/ | table of runs and their records |
| tools/ | make include and scripts of the team's tools |
