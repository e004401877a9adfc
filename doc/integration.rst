=========================================
Hydraulic model engine: integration notes
=========================================

.. sectnum::

The hydraulic model engine is delivered as one hardened block,
``hydraulic_engine``, for the plant-model ASIC's top. This document says what
the top must provide and what it receives. Ports, registers and reset
behaviour are given in the document Hydraulic model engine: ports and
registers. The figures below come from the routed layout of run R68, the
release layout, built by ``make signoff`` from a clean clone with the flow of
commit 22be724, and from ``make views`` and ``make timing-reports`` on that
layout. R68's placement, clock tree and netlist are those of run R42, the
layout of release 1.1; the routes of two signal nets and their neighbours
(from R61) and the width of part of the clock trunk wire differ (section
Open items).

Placement in the chip
=====================

The block is a 3:2 rectangle with its long sides west and east, 1,676.00 x
2,514.00 um (die_area_um2 = 4,213,464), the outline frozen with the RTL. It
is placed in orientation N, with its origin at the south-west corner. Its
west edge faces the crank model, its east edge the combustion model and its
south edge the signal-emulation block and the APB fabric. The north edge
has no pins. Any other orientation turns the pins away from their
neighbours.

The signal pins stand on the platform's routing tracks (met2 every 0.46 um,
met3 every 0.68 um, met4 every 0.92 um). They stay on the top's tracks of the
same platform when the block's origin lies on a multiple of 0.92 um in x and
0.68 um in y.

Pins and pin order
==================

Pin groups
----------

The pins of each edge are listed below for run R68. Spans are measured along
the edge, from the south end on the west and east edges and from the west
end on the south edge.

======== ====== ===================== ==== ========== ============== ==========================================
Edge     Layer  Span (um)             Pins Mean pitch Pin size (um)  Ports
                                           (um)
======== ====== ===================== ==== ========== ============== ==========================================
West     met3   1,089.70 to 1,222.30  34   4.02       0.30 x 0.80    crank_metering, crank_injector,
                                                                     crank_angle, crank_ready, crank_valid
West     met3   1,252.22 and 1,258.34 2    6.12       0.30 x 0.80    clk, rst_n
East     met3   239.70 to 1,439.90    193  6.25       0.30 x 0.80    combustion_event, combustion_lift_0..3,
                                                                     combustion_rail_pressure,
                                                                     combustion_rate_0..3, combustion_valid
South    met2,  1,110.21 to 1,639.90  128  4.17       0.14 x 0.49    scan_en, test_mode, scan_in, scan_out,
         met4                                         (met2),        sensor_pressure, pclk, presetn, APB
                                                      0.30 x 0.80
                                                      (met4)
======== ====== ===================== ==== ========== ============== ==========================================

Pin sizes are given as width along the edge by depth into the block. Each
pin is centred on a track, so the pitch between neighbours varies by a track
about the mean. On the south edge met2 and met4 are taken in turn.

Pin order files
---------------

``make views`` writes the pin order of each edge from the routed database,
one file an edge, and compares it with the committed files doc/pins/west.csv,
doc/pins/east.csv and doc/pins/south.csv. Each file begins with a line that
names its generator (flow/views.tcl) and then lists every pin in order along
the edge with the columns below.

============ ==================================================================
Column       Content
============ ==================================================================
pin          Port name, one line a bit
direction    input or output, seen from the engine
layer        Pin layer
offset_um    Centre of the pin along the edge, from the south end (west and
             east edges) or the west end (south edge)
width_um     Extent of the pin along the edge
============ ==================================================================

Each neighbour places its facing pins from the file of the shared edge. The
crank model takes west.csv for its east edge and the combustion model takes
east.csv for its west edge, and both add to each offset the height of the
block's south edge above their own origin. The signal-emulation block takes
the sensor_pressure lines of south.csv and the APB fabric the APB lines, and
both add the distance of the block's west edge from their own origin.

The comparison fails ``make views`` when the fresh order differs from the
committed one, and it prints every pin that was added, removed or moved.
The neighbours build from the committed files, so a moved pin must never
reach them unnoticed. After a deliberate change, ``make pins-update`` copies
the fresh files over the committed ones, which are then committed with the
change and sent to both neighbours. On the layout of run R68 the fresh files
equal the committed ones (36 west, 193 east and 128 south pins), so the pin
order is that of run R10.

Power
=====

The block's supply pins are its met5 straps, VPWR and VGND, horizontal and
1.60 um wide across the whole die. The pitch and heights of the strap
centres are given below, for k = 0 to 91.

====== ======= =============== ========================= ==========================
Pin    USE     Straps          Centre (um)               Pin shapes
====== ======= =============== ========================= ==========================
VGND   GROUND  92              y = 19.04 + 27.2 k        Whole strap, and 1.6 um at
                                                         each end
VPWR   POWER   92              y = 32.64 + 27.2 k        Whole strap, and 1.6 um at
                                                         each end
====== ======= =============== ========================= ==========================

The abstract closes every layer up to met5 over the whole die, met5 with the
straps on it, so the top cannot route across the block. It joins each strap
at its west or east end with met5 at the same height. Signals inside the
block use met1 to met4 only.

The specification allows a static drop of 3% on each rail for the block as
one level. In a chip that adds a level above it, that figure must be shared
out between the levels, because the drops add. The top's own grid and the
block's grid together must stay within it. The sign-off of run R68 read
0.842 mV (0.047%) on VGND with the block fed at every met5 pin, and 123.12 mW
at the typical corner under the bench's workload, of which 62.04 mW is the
SRAMs' and 29.60 mW the clock network's. Run R10 read 111.78 mW, with
18.38 mW in the clock network, so nearly all of the rise is there, where the
clock-gate copies now form the leaves of the clk tree. Both figures
are estimates, because the SRAMs' power comes from their typical-only views,
and the feed at every pin leaves the top's own drop out.

Clocks and timing budgets
=========================

Insertion delay
---------------

clk (80 MHz) enters at the west edge and pclk (50 MHz) at the south edge,
and the two are asynchronous. Port delays are counted from the mean clock
arrival at the block's registers, so the top clocks its registers that talk
to the block at the block's clock pin plus the mean arrival below. The
figures of run R68 are given below in ns, with the long-life derates. The
sign-off command reads its own extraction, and the views and the timing
reports read the flow's, which makes clk about 0.14 ns later at ss.

====== ============ ================ ================ ============ ============
Clock  Corner       Mean, sign-off   Mean, views      Earliest     Latest
====== ============ ================ ================ ============ ============
clk    ss_100C_1v60 2.648            2.786            2.398        3.280
clk    ff_n40C_1v95 0.983            1.005            0.851        1.193
pclk   ss_100C_1v60 0.702            0.727            0.671        0.782
pclk   ff_n40C_1v95 0.278            0.284            0.262        0.306
====== ============ ================ ================ ============ ============

Earliest and latest are the early and late arrivals at the register clock
pins in the record Timing reports of run R68, with the sign-off driver on the
clock pins. The timing models' clock-tree arcs give the arrivals without a
driver, 2.014 to 2.851 ns for clk at ss_100C_1v60.

The clk tree ends in copies of the clock gates, which drive the registers
(document Hydraulic model engine: floorplan, section Clock tree). The table
below gives the spread of the arrivals on the layout of run R68. The
registers at the ports are those that launch or capture a port path, and
their spread is measured from the mean arrival.

============================== ============ ============ ============ ===============
Figure                         Clock        Measured     Limit        Source
============================== ============ ============ ============ ===============
Insertion delay                clk          3.280 ns     3.5 ns       Clock check
Skew, all sinks                clk          0.538 ns     0.6 ns       Clock check
Insertion delay                pclk         0.782 ns     3.5 ns       Clock check
Skew, all sinks                pclk         0.014 ns     0.6 ns       Clock check
Port registers from the mean   clk          0.282 ns     0.5 ns       Sign-off, ss
Port registers from the mean   pclk         0.006 ns     0.6 ns       Sign-off, ss
Register clock-pin slew        both         143.97 ps    150 ps       Sign-off, tt
============================== ============ ============ ============ ===============

The clock check reads the routed layout with its own extraction at
ss_100C_1v60.

Port budgets
------------

The budgets below are those the neighbours must meet outside the block,
counted from the mean arrival. They are the specification's, and apply in
both modes.

================================== ============ ============ =====================
Ports                              Clock        Budget       Direction
================================== ============ ============ =====================
crank_valid, crank_angle,          clk          5.6 ns       input delay
crank_injector, crank_metering
combustion_*, crank_ready          clk          6.25 ns      output delay
sensor_pressure                    clk          5.0 ns       output delay
APB inputs                         pclk         8.0 ns       input delay
prdata, pready, pslverr            pclk         8.0 ns       output delay
scan_in[6:0], scan_out[6:0]        clk          5.0 ns       func; 20.0 ns in shift
scan_in[7], scan_out[7]            pclk         8.0 ns       func; 20.0 ns in shift
================================== ============ ============ =====================

Every output is driven from a register. Each output was timed with a load of
10 fF and each input with a sky130_fd_sc_hd__buf_4 driver. The hand-off
constraints and timing models leave the drivers out, so the top supplies its
own. Every input pin accepts a transition of up to 0.8 ns.

Resets
======

rst_n resets the clk domain and presetn the pclk domain. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain, and reaches the other domain through a second synchronizer. The top
must hold each reset low for at least 160 ns, and needs no timing relation
between a reset and either clock in functional operation.

The table below gives the reset pins and the delay from each pin to the
registers it clears, which the constraints bound to one clk period of the
mode.

======= ===== ====================== ============== =============== ===============
Pin     Edge  Position (um)          Minimum low    Delay, func     Delay, shift
======= ===== ====================== ============== =============== ===============
rst_n   West  y = 1,258.34, met3     160 ns         at most 6.82 ns at most 16.06 ns
presetn South x = 1,258.10, met4     160 ns         at most 6.82 ns at most 16.06 ns
======= ===== ====================== ============== =============== ===============

The delays are the worst of both pins at ss_100C_1v60 (run R68), against
bounds of 12.5 ns in func and 50 ns in shift. In test mode the synchronizers
are bypassed, so the tester must change the resets only while both clocks
are stopped.

Test modes and scan
===================

The constraints time two modes. In ``func`` scan_en and test_mode are 0. In
``shift`` both are 1 and both clocks run at 20 MHz. The top drives scan_en
and test_mode from its test controller and holds them at 0 in functional
operation. scan_en reaches every scan flip-flop through the block's own
buffer tree and loads its pin with 0.024 pF, and test_mode loads its pin
with 0.016 pF, against 0.015 pF at run R10 (timing model of run R68 at
ss_100C_1v60). Both are held constant in each mode, so their change between
shift and capture is not timed by the block and must be timed by the top's
test constraints.

The scan chains of run R68 are listed below. Each chain holds one clock
domain, so no lockup latch is needed.

======= ====== ============== =============================
Chain   Clock  Flip-flops     Ports
======= ====== ============== =============================
0 to 6  clk    1,818 or 1,819 scan_in[k], scan_out[k]
7       pclk   99             scan_in[7], scan_out[7]
======= ====== ============== =============================

Chains 0 to 6 hold 12,729 flip-flops in all. Shifting the longest chain
through takes 1,819 cycles of clk. Scan shift through all eight chains of
the routed netlist of run R68 passes the project's own check, and so does
the four-state check of the same netlist.

Hand-off views
==============

Views
-----

``make views`` builds the views below from the routed database into the
views folder of the build (build/views). Nothing in it is edited by hand.

=============================== ============================================ =======================================
View                            File                                         Made by
=============================== ============================================ =======================================
Routed database                 hydraulic_engine.odb, and .def for tools     Copy of the last layout stage
                                that do not read the layout tool's database
GDS                             hydraulic_engine.gds                         Copy of the flow's GDS merge
LEF abstract                    hydraulic_engine.lef                         flow/views.tcl, write_abstract_lef
Netlist                         hydraulic_engine.v, with fill and tap cells  flow/views.tcl
Parasitics                      hydraulic_engine_CORNER.spef, ss, tt and ff  flow/views.tcl, the kit's max, nom and
                                                                             min rules with its via resistances
Constraints                     hydraulic_engine_func.sdc,                   flow/view_constraints.tcl, one session
                                hydraulic_engine_shift.sdc                   a mode
Timing models                   hydraulic_engine_CORNER.lib, ss, tt and ff   flow/timing_view.tcl, one session a
                                                                             corner; scripts/derate_model.py
SRAM views                      macros/\*.lib, macros/\*.lef                 Copies of the run-time SRAM views the
                                                                             block was built and timed with
Pin order                       pins/west.csv, east.csv, south.csv           flow/views.tcl
=============================== ============================================ =======================================

The block's own SRAM views differ from the kit's. The Liberty copy drops the
0.04 ns pin transition limit that no cell meets, and the LEF copy gives each
input a gate area for antenna repair. A top that times the netlist flat must
read these copies.

Timing models
-------------

Each corner's model is written in a session that loads that corner alone,
since with several corners loaded a fast model takes the slow corner's
clock-to-output and hides hold misses at the top. The models stand for the
``func`` mode. Shift timing at the top needs the netlist, the parasitics and
the shift constraints.

The slow and fast models carry the long-life derates. The layout tool
writes the setup and hold arcs from derated timing, but the clock-to-output
and clock-tree arcs without any derate, so make multiplies those by the
grade's cell derates (1.092 late, 0.950 early) with scripts/derate_model.py.
The typical model is nominal. The top must therefore not derate the block's
model cell again, and sets ``set_timing_derate -cell_delay 1.0`` on it when
its own grade covers every cell.

The clk model of run R68 gives a minimum period of 12.41 ns at ss_100C_1v60
(clock uncertainty included), 0.09 ns under the period, and pulse widths of at
least 2.04 ns high and 1.42 ns low over the transitions of its table. The
model gives each reset a setup arc against its own clock (1.077 ns for rst_n
and -0.450 ns for presetn at ss, at ideal transitions).
The resets remain asynchronous to the top's clocks (section Resets). The
layout tool leaves exceptions with -through or -to out of a model. Those of
the block bound the clock crossings inside it, and the models hold no arc
between a port and the other clock, so no arc is affected.

Comparison with the block's own timing
--------------------------------------

``make views`` compares every model with the timing of the routed block in
the session that wrote it, with the same parasitics and constraints, at
ideal input transitions and the 10 fF output load. On the layout of run
R68, input setup and hold equal the block's to the picosecond, and
clock-to-output and clock-tree arcs differ by at most 0.9%, because the
grade derates wires by 1.05 and not by the cell derate, and because an
output's delay is interpolated between the first two loads of its table. No
difference exceeds 2%, and no port path passes an SRAM.

.. include:: generated/model_timing.rst

Constraints
-----------

The hand-off SDC of each mode is written from the block's constraints as
the timer holds them after the clock tree, with the port drivers left out.
It names every reference pin of the mean clock arrival and sources nothing,
so a top reads it without the sign-off installation. The reference pins are
register clock pins inside the block, so the file serves flat timing of the
netlist or timing of the block alone.

Checks
------

``make views`` runs the checks below on the views it writes and stops on
any failure. ``make views-bad-input`` runs each of them on a spoiled copy
(a moved pin, a missing pin file, a missing strap, a moved signal pin, a
supply pin turned signal, an SDC that sources the sign-off helper and one
with an unknown command) and passes only if every one fails.

============================ ================================================== ==========================================
Check                        Rule                                               Run R68
============================ ================================================== ==========================================
Abstract against the DEF     Outline equals the die; every signal pin with its  5 of 5 items pass; 357 signal pins,
(scripts/abstract_check.py)  direction, layer and shape at the die edge;        92 straps a rail
                             VPWR and VGND power and ground pins whose met5
                             shapes are the DEF's met5 straps
Abstract read by OpenROAD    BLOCK of the die's size, 357 signal pins, VPWR     3 of 3 items pass
(scripts/abstract_read.tcl)  and VGND on met5 only
SDC read alone               No sourced file, path or environment variable;     func: setup +0.086 ns, hold +0.340 ns;
(scripts/sdc_check.tcl)      read in OpenROAD with the kit's cells and the      shift: setup +20.696 ns, hold +0.340 ns
                             views only; both clocks; timed at ss_100C_1v60
Pin order                    Fresh files equal the committed ones               equal
(scripts/pin_order_check.py)
============================ ================================================== ==========================================

Running the views
-----------------

In the build that made the layout, ``make views`` and ``make timing-reports``
need nothing else. ``VIEW_RUN=Rnn`` names the run in the generated documents
and defaults to the last sign-off row of the table of runs. In a copy of a build, the
content stamps still name the folder of the original build, so make is given
the routed results as old:
``make BUILD=COPY -o COPY/pd/final.odb -o COPY/pd/final.def -o COPY/pd/final.gds views``.
On 4 threads the views of run R42 took 2 min 59 s from an empty views
folder and the timing reports 15 s.

``make timing-reports`` writes the setup paths at ss_100C_1v60 and the hold
paths at ss_100C_1v60 and ff_n40C_1v95 of each mode, by path group, with a
summary of insertion delay, skew and the largest transitions, into
reports/ in the views folder. Short excerpts are kept in the record Timing
reports of run R68.

Software
========

Tables and parameters are loaded over APB while STATUS.IDLE is set. Setting
RUN starts the engine from each volume's P_INIT, and frames are then taken
from the crank model at up to one every 80 cycles. An access to a table or
parameter register while the engine runs ends with pslverr and has no
effect. The memories keep their contents through either reset, but the
parameter registers are cleared by rst_n and must be loaded again.

Open items
==========

The items below are open on the layout of run R68. The first two are targets
of the specification that the layout misses; they stand in signoff/pending,
and the block is therefore not signed off, although the sign-off command ends
SIGNOFF PASS.

- Clock trunk wiring. 36 of 783 trunk nets are off the trunk rule (double
  width and spacing on met3 and met4) in the clock check of run R68 (63 in
  R61 and R42). The ECO stage gives the rule's width back to the wire that
  the router tapered wherever the router's rule check allows it. 18 nets
  keep up to 30.4 um of wire a net below the rule's width, where a wider
  segment would break the spacing to a power-grid via pad or a signal
  wire, and 17 keep up to 10.5 um of wire off met3 and met4, met1 and met2
  pieces between a pin and the via stack beyond the check's pin-access
  reach, most of them with one or two vias there. One net has both. The rule is assigned to every trunk net. The check fails,
  although sign-off passes its routing and DRC checks.
- Global-route overflow. The global route of runs R42, R61 and R68, which is the same, ended with 47 gcell
  edges (48 tracks) over their adjusted capacity, none short of tracks, 21
  of them at the east end of the band between the two area memories and the
  rest single edges, among them the north-east corner of the cam memory. The
  first global route left 174 such edges, and spreading the cells at the
  overflow took them to 36 before the repairs that follow. (Up to R42 the
  flow counted only the edges over on the summed layers of one direction,
  30 at the end; run R43 rebuilt the layout and counted every edge.)
  Detailed routing closed with no router violation, and sign-off read no
  DRC fault, no open and no short. On R42's layout it led two nets of the
  band (net1713 and net27024, 205 and 213 um between their pins) about
  1.6 mm round an area memory; from R61 the ECO stage routes such nets
  again, and no net of R68 runs over four times its half-perimeter. Runs
  R52 to R60 traced the overflow to the band's load and to the placement
  (the record of those runs), and runs R62 to R67 show that 47 edges is a
  favourable placement draw: seeds 8 and 9 of the same flow end at 1,313
  and 2,578 edges, at the central channel between the density memories,
  the band mouths and the area band. Runs R69 to R96 gave those places
  more room in turn (a wider channel, padded bands, corridors, rows in the
  channel, spreading before the tree, a lower placement density) and
  brought no draw to zero.
- Parasitics of the views. The flow's extraction, from which the SPEF files
  and models are written, reads slower than the sign-off command's. The
  worst clk setup slack at ss_100C_1v60 is +0.085 ns with it and +0.283 ns
  at sign-off, and the mean clk arrival 2.786 ns against 2.648 ns. A top that
  times the block flat with these files is pessimistic by that much.
- SRAM views. The SRAMs have typical-only views, derated by 1.144 and 0.900.
  Every figure of a path through an SRAM is an estimate, among them the
  block's worst clk setup path in shift and the power and IR figures above.
  The records mark such paths.
- Test control timing. The change of scan_en and test_mode between shift and
  capture is not timed by the block (section Test modes and scan).
