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

The picture shows the routed layout of run R10.

## Targets and results

The figures come from the layout that the flow of commit f5db982 builds,
signed off whole in run R10. The RTL is frozen at commit e17fe24 (the
specification, section RTL freeze), and the outline is frozen with it at
1,676 x 2,514 um, die_area_um2 = 4,213,464. Timing is at ss_100C_1v60 with
5% OCV and 4% aging, hold also at ff_n40C_1v95. SRAM timing and power rest
on typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; the own trunk check still fails, so the block is not done | R10 |
| Frame interval, crank_valid held high | at most 80 cycles | 78 cycles | R10 bench |
| Sub-step loop | at most 40 cycles | 38 cycles | R10 bench |
| Setup, 80 MHz, both modes | no negative slack | +0.446 ns | R10 |
| Hold at ff_n40C_1v95 | no negative slack | +0.028 ns | R10 |
| Placed setup before the tree | WNS no worse than -0.625 ns | -0.572 ns (R04); -0.677 ns on the frozen outline, 0.052 ns past the bound, repaired after the tree | R04, R10 |
| Cells | about 38,000 | 83,276 (ceiling 76,000, size check 114,000) | R10 |
| Starting utilization | 45% of the free area | 45.0% derived at the frozen outline, 49.3% placed | R10 |
| Clock insertion delay | at most 3.5 ns | 3.386 ns | R10, own check |
| Clock skew | at most 0.6 ns | 0.549 ns | R10, own check |
| Clock-pin slew at typical | at most 150 ps | 127 ps | R10 |
| Clock trunk rule | zero nets off met3/met4 or below double width | rule on all 1,149 trunk nets; 38 with up to 4.5 um off met3/met4 or up to 11.5 um at the default width near pins | R10, own check |
| Slew, load, fanout | 0.8 ns data, 0.5 ns clock | pass | R10 |
| Router markers, antenna | none | none | R10 |
| DRC | none | none | R10 |
| LVS, gate-level simulation, equivalence, rtl | pass | pass | R10 |
| Power at the workload | | 112 mW | R10 |
| Static IR drop | at most 3% per rail | 0.05%, fed at every met5 pin; an estimate | R10 |
| Scan | eight chains, chain 7 pclk, 0 to 6 within 10% | 1,818 or 1,819 flops on clk chains, 99 on pclk; shift passes on the routed netlist | R10, own check |
| Four-state outputs after reset | none unknown | none unknown on the routed netlist | R10, own check |
| Coverage of the RTL | 90% of lines and branches | 98.7% of lines, 98.1% of branches | R10, CI |
| Mutants | 85% of all, 70% in control | 26 of 30 (86.7%), 17 of 20 in control (85%) | R10, CI |

## Status

Closed: the specification and its review table, the bit-accurate reference
model and its cases, the full RTL (frozen at e17fe24), the self-checking
testbench (twelve runs, all passing against the model), the constraints for
both modes with the long-life grade, the flow from synthesis through the
project's own clock tree, routing, ECO, GDS and hand-off views, CI through
placement, and whole sign-off runs on the routed layout. Run R10 ends
SIGNOFF PASS with 29 checks, and the project's checks of insertion delay,
skew, scan shift and four-state outputs pass on the same routed layout.

Open, each with its figure in signoff/pending: 38 of 1,149 clock trunk nets
keep a few microns of wire off met3 and met4 or at the default width near
pins, which the project's trunk check fails, so the block is not done; and
the locked limits' 0.375 ns setup uncertainty on pclk in shift, which
misstates the specification's 0.6 ns (the SDC uses 0.6 ns). On the frozen
outline the placed setup slack before the tree, -0.677 ns, is 0.052 ns past
the bound of the trial netlist; the tree stage's repair closes it. The cell
count is more than twice the plan's estimate (the specification, section
Size).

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
`make place`, `make route`, `make gds`, `make views`, `make model`,
`make cases`, and `make signoff`, which runs the whole sign-off and then the
project's clock, scan-shift and four-state checks on the routed layout.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/, tests/ | testbench, unit tests, model cases, bad inputs of the own checks |
| model/ | bit-accurate Python reference model and case generator |
| constraints/ | SDC of each mode and the long-life grade |
| flow/ | layout scripts by stage |
| scripts/ | grade, seed tables, floorplan, scan and clock checks |
| signoff/ | locked limits, sign-off configuration, open items |
| doc/ | specification, interface, arithmetic, schedule, floorplan, constraints, verification, checks, design review |
| runs/ | table of runs and their records |
| tools/ | make include and scripts of the team's tools |
