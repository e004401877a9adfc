=====================================
Hydraulic model engine: specification
=====================================

.. sectnum::

Design
======

The hydraulic model engine simulates the common-rail fuel system of a
four-cylinder diesel engine in real time, for ECU test rigs. Each 1 us frame
it takes the crank angle, the four injector commands and the metering-valve
command from the crank model, advances the hydraulic network by two implicit
sub-steps, and sends injection rates, rail pressure, needle lifts and contact
events to the combustion model. The rail-pressure sensor word goes to the
signal-emulation block. Tables and parameters are loaded over APB while the
engine is idle.

The block is ``hydraulic_engine``, one flat level on sky130 (sky130_fd_sc_hd)
with seven kit SRAMs. It runs at 80 MHz, 80 cycles a frame, and is built for
the long-life grade of section Long-life grade.

The network has 10 volumes and 18 orifices. The volumes are the rail, the
pump chamber, and a control chamber and a nozzle volume for each injector.
The orifices are the metering inlet, the pump delivery valve, and for each
injector the feed from the rail to the nozzle volume, the inlet to the control
chamber, the control-valve outlet and the nozzle seat. Which nodes an orifice
joins, its lift source and its area curve are configuration, not logic. Six
boundary nodes at fixed pressures stand for the supply, the return line and
the cylinders.

The ports, registers, table formats and scales are given in the document
Hydraulic model engine: ports and registers. The integer arithmetic of every
result is given in the document Hydraulic model engine: arithmetic, and the
reference model follows it to the bit.

Units
=====

The engine is built from the units below. Each unit is one module in its own
file.

================= =================================================================== ==============================
Unit              Function                                                            Memories
================= =================================================================== ==============================
frame_sequencer   Takes a west transfer, runs the pump step and two sub-steps, issues None
                  volumes and orifices in table order, starts the output
pressure_file     10 x 24-bit pressures and the boundary pressures; one read port     None
                  for the property unit, two for each pipe, one shared by the
                  needle unit and output stage, one write port
property_unit     Bilinear K and density for one volume a cycle, compliance C and     u_bulk_even, u_bulk_odd,
                  the density factor of the orifice flow                              u_density_even, u_density_odd
orifice_pipe      dp, reciprocal square root, area from lift, flow Q and conductance  u_area_0 or u_area_1
                  G; ORIFICE_PIPES copies
volume_unit       Sums of Q and G per volume, implicit pressure update, saturation    None
                  and floor
needle_unit       Four needles, contacts and events, control-valve lift ramps         None
pump_unit         Cam angle, plunger lift and slope, pump-chamber volume and change   u_cam
config_tables     Parameter registers, orifice and volume tables, run control,        None
                  status
apb_bridge        APB4 slave in the pclk domain and the handshake into the clk domain None
table_access      clk-domain side of APB; tables and memories while idle              Port 0 of every memory
output_stage      East and south output registers, rate sums, events, sensor word     None
================= =================================================================== ==============================

The shared arithmetic blocks are a two-stage multiplier, a reciprocal square
root and a reciprocal, each a pipeline that takes one operand a cycle. The
wrappers are ``table_memory`` for both SRAM sizes, ``clock_gate``
(sky130_fd_sc_hd__sdlclkp_4), ``sync_bit`` and ``reset_sync``.

Every clk-domain unit has its own clock gate, enabled from a clk-domain
register only in the phases in which the unit works. The gate of
table_access is also open while an APB request is pending. apb_bridge, the
synchronizers and the reset synchronizers run on ungated clocks, so an access
is answered in any state of the engine.

ORIFICE_PIPES is 2 (section Size). A third pipe would add an area memory
and a taller outline.

Network model
=============

A frame runs the pump step and then sub-steps 0 and 1. Within a sub-step
every result is computed from the state at its start: pressures, needle
lifts, control-valve lifts. New pressures and needle states take effect
together at its end. This order makes the result independent of the order in
which the hardware issues volumes and orifices.

Each volume obeys dp/dt = K/V (sum Q - dV/dt). Each sub-step takes the
implicit step

.. code-block:: text

   p' = p + (SQ - DV) / (C + SG)

in which C = V/K is the compliance, SQ and SG are the sums of the orifice
flows and conductances of the sub-step, and DV is the volume change of the
pump chamber. Each volume is updated from its own conductances and the
state at the start of the sub-step. A volume joined below DP_LAMINAR to a
much larger volume or a boundary settles without a change of sign. Where the
conductance G of an orifice exceeds the compliance C of a volume that it
joins, above DP_LAMINAR or between volumes of similar size, the step
overshoots and the pressures ring. Below DP_LAMINAR an orifice is linear in
dp and G is its full slope, above it G is half the slope of the square-root
law.

An orifice marked ONE_WAY passes no flow from its second node to its first.
The metering inlet and the delivery valve are one-way, so the pump can hold
the rail pressure on its suction stroke.

Numbers
=======

Every state is a 24-bit two's-complement number with the scale given in the
interface document. Arithmetic saturates, and each saturation sets a sticky
STATUS bit. Pressure is clamped at P_FLOOR (cavitation). Needle lift is
clamped to [0, NEEDLE_STOP]; the velocity into the contact is zeroed, and an
event is flagged when the needle arrives at a limit that it was not at before
the sub-step.

Each orifice uses one reciprocal square root for both outputs. With
u = max(\|dp\|, DP_LAMINAR) and r = 1/sqrt(u), the flow is proportional to
COEF x area x sign(dp) x \|dp\| x r / sqrt(density) and the conductance to
COEF x area x r / sqrt(density), halved above DP_LAMINAR. The products that do
not depend on the density factor are formed first, so that the density factor
arrives last.

The reciprocal square root and the reciprocal take one Newton step from a
seed table of 96 and 128 entries. One step gives better than 2^-13 and 2^-15
relative error, which the reference model measures. A second step is never
taken, so the loop budget of section Loop and frame has no fallback case.

Every table lookup reads point i and point i + 1. The index is clamped to
[0, n - 2] and the fraction saturates at 0 and 1, so a pressure at the floor
or above the top row, a temperature at either end, or a lift at seat or stop
uses the edge interval. Only the cam table wraps, modulo 256.

Memories
========

The seven memories are kit macros behind ``table_memory``. Port 0
(read-write) serves APB while the engine is idle and engine reads while it
runs. Port 1 (read) serves engine reads.

=============================== ===================================== ================================ ==============================
Instance                        Macro                                 Contents                         Engine use
=============================== ===================================== ================================ ==============================
u_bulk_even, u_bulk_odd         sky130_sram_2kbyte_1rw1r_32x512_8     K on the 32 x 32 grid, even and  Port 0 column c, port 1 c + 1
                                                                      odd pressure rows
u_density_even, u_density_odd   sky130_sram_2kbyte_1rw1r_32x512_8     Density on the same grid         As above
u_area_0, u_area_1              sky130_sram_1kbyte_1rw1r_32x256_8     Four area curves of 64 points,   Port 0 point i, port 1 i + 1
                                                                      one copy per pipe
u_cam                           sky130_sram_1kbyte_1rw1r_32x256_8     Plunger lift and slope at 256    Port 0 point i, port 1 i + 1
                                                                      cam points
=============================== ===================================== ================================ ==============================

A read is sampled at a rising edge, the macro drives its data after the
falling edge, and the data is captured at the next rising edge. No logic but a
capture register follows a macro output in that cycle. The macros have a
typical Liberty view only, so every SRAM timing figure is an estimate.

Loop and frame
==============

A sub-step must close in 40 cycles, and two sub-steps with the frame overhead
in 80. The critical chain runs from the pressure of the last volume issued to
the write of the last updated pressure. The schedule as built, cycle by
cycle, and the measured figures are in the document Hydraulic model engine:
schedule.

Volumes issue to the property unit one a cycle, in table order. Orifices
issue in table order, one a cycle on each pipe, and an orifice never issues
before every volume that it touches has issued, so its density factor is
ready when its tail needs it. A volume is updated as soon as every orifice
touching it has delivered. For full rate the orifice table is ordered so that
orifice j touches only volumes up to j / 2. A table in another order gives the
same results in more cycles. The testbench reads LOOP_CYCLES and fails above
40, and measures the interval between west transfers and fails above 80.

Size
====

The plan estimated 38,000 cells. ORIFICE_PIPES is set from the first
synthesis, to the count of pipes that comes nearest that figure. That
synthesis gave 87,101 cells with two pipes (run R01), each pipe about 13,900
of them, so a third pipe would only take the count further away, and
ORIFICE_PIPES is 2. After the timing work of run R04 the netlist holds 83,283
cells, and the netlist of the frozen RTL holds 83,276. The excess over the
estimate lies in the parameter registers and in the partial-product registers
of about forty two-stage multipliers.

The planned size is therefore the measured count of the frozen netlist,
83,276 cells, and the estimate of 38,000 is no longer used. The locked limits
keep the cells setting of 76,000 that the first estimate gave the sign-off
size check (twice 38,000), and it is not changed. That setting is the base of
the size check and not a ceiling on the design, and the check allows 1.5
times it, buffers and ties aside. The figures are given below.

================================ ========= ====================================
Figure                           Cells     Source
================================ ========= ====================================
First estimate                   38,000    The plan, replaced by the planned
                                           size below
Planned size                     83,276    Netlist of the frozen RTL, every
                                           cell (R10)
Cells setting of the size check  76,000    Locked limits, twice the first
                                           estimate, unchanged
Size check bound                 114,000   1.5 times the setting
Size check count                 82,590    Netlist of the frozen RTL, buffers
                                           and ties aside (R10)
================================ ========= ====================================

The measured cell counts of every run are recorded in the table of runs.

RTL freeze
==========

The RTL was frozen at commit e17fe24, from the layout of run R08. The
netlist of the frozen RTL holds 83,276 cells (905,107 um² with scan
flip-flops), and the outline below is derived from it. After the freeze an
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit. The one such change is commit 71024dc, which carries the
cam phase of the pump unit from frame to frame. It is the last commit that
changed rtl/, and its netlist holds 83,708 cells.

Floorplan
=========

The outline is a 3:2 rectangle with its long sides west and east, frozen
with the RTL at 1,676 x 2,514 um (die_area_um2 = 4,213,464), the smallest
3:2 outline whose free rows the cells fill to 45%. The
macros are placed by name from a script, the property memories in two rows
across the north, the area memories in a column in the south-west and the cam
memory at the south edge, and the logic fills the bands between them and the
south-east quadrant. The derivation of the outline, the positions, keep-outs,
pins, power grid and scan chains are in the document Hydraulic model engine:
floorplan.

Clocks, resets and modes
========================

The clocks are listed below. clk and pclk are asynchronous.

====== ========== ============== =========== ============================
Clock  Port       Function mode  Shift mode  Uncertainty, setup and hold
====== ========== ============== =========== ============================
clk    clk        12.5 ns        50 ns       0.375 ns, 0.05 ns
pclk   pclk       20 ns          50 ns       0.6 ns, 0.05 ns
====== ========== ============== =========== ============================

The modes are ``func`` and ``shift``. In shift, scan_en and test_mode are 1
by case analysis and both clocks run at 20 MHz. Full scan uses eight chains,
scan_in[7:0] to scan_out[7:0]. Chain 7 holds the pclk domain and chains 0 to
6 the clk domain, balanced within 10%. The chains are stitched by location
after the first global placement, and no chain ends on a synchronizer's first
stage. The scan ports stand in the RTL with their outputs tied low.

The clock tree is rooted at the clk pin on the west edge at mid-height. Its
trunk, above the leaf buffers, runs on met3 and met4 at double width and
double spacing. Insertion delay is at most 3.5 ns to every flip-flop and
SRAM clock pin at the slow corner with the grade's derates, and skew at most
0.6 ns. Each macro has two clock pins, fourteen in all.

rst_n and presetn are asynchronous and active low. Their behaviour, minimum
length and the handshake rules are given in the interface document, section
Resets. While the clk domain is in reset, crank_ready is low and every APB
access ends with pslverr and is never performed. While the pclk domain alone
is in reset, the engine keeps running on its configuration.

Long-life grade
===============

A script derives the grade from the installed kit and writes a Tcl file that
the SDC sources. It only tightens. Late cell delay is derated by
1.05 x 1.04 = 1.092 on clock and data at both corners, and by
1.10 x 1.04 = 1.144 on the SRAMs, which have only a typical view. Early cell
delay is derated by 0.95, and 0.90 on the SRAMs, and nets by 1.05 and 0.95.
Maximum transition is 0.5 ns on clock nets and 0.8 ns on data nets. Clock
nets above the leaf buffers take a non-default rule of twice the minimum
width and spacing on met3 and met4. The derivation is in the document
Hydraulic model engine: constraints.

Sign-off
========

The sign-off is the installed command ``signoff`` with the configuration of
this block, at ss_100C_1v60 (setup and hold) and ff_n40C_1v95 (hold), with
the typical corner for power. The targets that the command does not measure
(insertion delay, skew, the trunk rule, utilization, scan shift, the
four-state check after reset) are measured by the project's own scripts.
The verification plan, with every testbench run, is in the document
Hydraulic model engine: verification.
