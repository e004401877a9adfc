=============================================
Hydraulic model engine: integration notes
=============================================

.. sectnum::

The hydraulic model engine is delivered as one hardened block,
``hydraulic_engine``, for the plant-model ASIC's top. This document says what
the top must provide and what it receives. Ports, registers and reset
behaviour are given in the document Hydraulic model engine: ports and
registers.

Placement in the chip
=====================

The block is a 3:2 rectangle with its long sides west and east, 1,676 x
2,514 um (die_area_um2 = 4,213,464), the outline frozen with the RTL. Its west edge faces the crank model, its
east edge the combustion model and its south edge the signal-emulation block
and the APB fabric. The pin order of each edge is written in the layout
scripts (flow/pin_order.tcl) and is the same list that both neighbours place
their pins from. The exact pin positions are written by the floorplan stage
with every build.

======== =================================================== ======================
Edge     Ports                                               Layer
======== =================================================== ======================
West     crank_*, clk and rst_n at mid-height                met3
East     combustion_*, 193 pins south of the second SRAM row met3
South    sensor_pressure, APB, pclk, presetn, scan ports     met2 and met4
======== =================================================== ======================

Power
=====

The block's supply pins are its met5 straps, VPWR and VGND, which the chip's
met5 joins. Signals use met1 to met4 only, so the top may route over the
block on met5 alone. The block is one level, and its own static drop must
stay within the 3% of the specification. A chip that adds a level above it
must share that figure out between the levels, since the drops add.

Clocks and timing budgets
=========================

clk (80 MHz) enters at the west edge and pclk (50 MHz) at the south edge, and
the two are asynchronous. Port delays are counted from the mean clock
arrival at the block's registers, so the top balances its own registers to
the block's insertion delay, which the block holds at 3.5 ns or less at the
slow corner (3.386 ns at most on the routed layout of run R10, with 0.549 ns
of skew). The budgets below are those the neighbours must meet outside
the block.

================================== ============ ============ =====================
Ports                              Clock        Budget       Direction
================================== ============ ============ =====================
crank_valid, crank_angle,          clk          5.6 ns       input delay
crank_injector, crank_metering
combustion_*, crank_ready          clk          6.25 ns      output delay
sensor_pressure                    clk          5.0 ns       output delay
APB inputs                         pclk         8.0 ns       input delay
prdata, pready, pslverr            pclk         8.0 ns       output delay
================================== ============ ============ =====================

Every output is driven from a register. In scan shift mode both clocks run
at 20 MHz, scan_en and test_mode are 1, and chain 7 shifts on pclk.

Hand-off views
==============

The block is handed over with the routed database and GDS, a LEF abstract,
Liberty timing views for ss_100C_1v60 and ff_n40C_1v95 with the
long-life derates, the netlist, the SPEF of each corner, and the
SDC of each mode. The timing views are written from an SDC without the
driving cells, so that the top supplies the real drivers. The SRAM macros
have a typical-only Liberty view, so every timing figure that passes through
them is an estimate.

The flow writes them with `make views`. At the commit named in the README
the block is not yet signed off, so the views describe a layout with open
items (the README lists them).

Software
========

Tables and parameters are loaded over APB while STATUS.IDLE is set. Setting
RUN starts the engine from each volume's P_INIT, and frames are then taken
from the crank model at up to one every 80 cycles. An access to a table or
parameter register while the engine runs ends with pslverr and has no
effect. The memories keep their contents through either reset, but the
parameter registers are cleared by rst_n and must be loaded again.
