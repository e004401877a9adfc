===========================================
Hydraulic model engine: ports and registers
===========================================

.. sectnum::

The hydraulic model engine (``hydraulic_engine``) is seen from outside through
three interfaces: a frame input from the crank model on the west edge, a frame
output to the combustion model and the signal-emulation block on the east and
south edges, and an APB4 slave on the south edge that loads the tables and
parameters. This document gives every port, register, table format and scale,
and the outcome wherever two requests can meet. It is complete enough to write
a testbench from.

Ports
=====

All signal ports are listed below. Directions are seen from the engine.

=========================== ===== ====== ======= =========================================
Port                        Dir   Width  Clock   Function
=========================== ===== ====== ======= =========================================
clk                         in    1      --      Core clock, 80 MHz
rst_n                       in    1      async   Core reset, active low
crank_valid                 in    1      clk     West transfer offered
crank_ready                 out   1      clk     West transfer taken when both are high
crank_angle                 in    16     clk     Crank angle, 65,536 counts per engine cycle
crank_injector              in    4      clk     Injector commands, bit i energises injector i
crank_metering              in    12     clk     Metering-valve command
combustion_valid            out   1      clk     One-cycle pulse, new frame on the east outputs
combustion_rate_0..3        out   24     clk     Injection rate of each injector
combustion_rail_pressure    out   24     clk     Rail pressure
combustion_lift_0..3        out   16     clk     Needle lift of each injector
combustion_event            out   8      clk     Contact events, [3:0] seat, [7:4] stop
sensor_pressure             out   16     clk     Rail-pressure sensor word
pclk                        in    1      --      APB clock, 50 MHz
presetn                     in    1      async   APB reset, active low
psel, penable, pwrite       in    1      pclk    APB4 control
paddr                       in    16     pclk    Byte address
pwdata                      in    32     pclk    Write data
pstrb                       in    4      pclk    Byte strobes of a write
pprot                       in    3      pclk    Protection type, ignored
prdata                      out   32     pclk    Read data
pready                      out   1      pclk    Transfer complete
pslverr                     out   1      pclk    Transfer refused, valid with pready
scan_en                     in    1      --      Scan shift enable
test_mode                   in    1      --      Test mode, bypasses the reset synchronizers
scan_in                     in    8      --      Scan chain inputs
scan_out                    out   8      --      Scan chain outputs, 0 in the RTL
=========================== ===== ====== ======= =========================================

Every output is driven from a register. In functional operation scan_en and
test_mode are held at 0.

Numbers and scales
==================

Every state is a 24-bit two's-complement number. The scales below hold
everywhere in this document.

==================== ========================== ===========================================
Quantity             Format                     Least significant bit
==================== ========================== ===========================================
Pressure p           signed 24                  2^-11 bar (full scale about 4,096 bar)
Flow q               signed 24                  2^-26 mm^3 per sub-step
Compliance C, c      unsigned 23                2^-22 mm^3/bar
Volume VC            unsigned 23                2^-8 mm^3
Bulk modulus K       unsigned 23                2^-3 bar
Density              unsigned 23                free; the orifice coefficient absorbs it
Lift, 16-bit form    unsigned 16                1/65,536 of the travel
Needle lift x        unsigned 23                1/2^23 of the full needle travel
==================== ========================== ===========================================

A sub-step lasts half a frame (500 ns of model time). Flows and compliances
are given per sub-step, so the time step appears in no formula. The exact
integer arithmetic is defined in the specification, section Arithmetic.

West interface
==============

A transfer takes place at a rising edge of clk at which crank_valid and
crank_ready are both high. Each transfer starts one frame, and carries the
crank angle, the four injector commands and the metering command for that
frame. crank_ready is low while rst_n is low, while RUN is clear, and while
the engine cannot start another frame. It falls at the clk edge at which a
CONTROL write clears RUN, so no transfer is taken after that edge. A transfer
at that edge, where crank_ready is still high, is taken.

With crank_valid held high, a transfer is taken every 80 cycles or sooner for
an orifice table that meets the closing rule of the frame schedule (section
Configuration and stretching). Another table lengthens the period by twice
the excess. The crank model may hold crank_valid low for any number of
cycles. The payload is sampled only in the cycle of the transfer.

East and south outputs
======================

A fixed number of cycles after each transfer, the frame latency given in the
specification, the outputs of that frame are registered and combustion_valid
is high for exactly one cycle. All east and south outputs change only in that
cycle and hold their values until the next frame. After reset they are 0.

The outputs of a frame are defined below. Sub-step results are those of the
network model in the specification.

=========================== ==================================================================
Output                      Value
=========================== ==================================================================
combustion_rate_i           Sum of the flows q of both sub-steps through the orifice that
                            reports injector i, saturated to 24 bits; 0 if none reports it
combustion_rail_pressure    Pressure of the rail node after the second sub-step
combustion_lift_i           Needle lift x of needle i after the second sub-step, bits [22:7]
combustion_event[i]         Needle i reached its seat in either sub-step of the frame
combustion_event[4+i]       Needle i reached its stop in either sub-step of the frame
sensor_pressure             max(0, rail pressure - SENSOR_OFFSET) x SENSOR_GAIN / 2^23
=========================== ==================================================================

A needle reaches a limit in a sub-step when its lift is at that limit after
the sub-step and was not at it before. A needle that rests on its seat for
several frames reports one seat event, in the frame in which it landed.

APB interface
=============

The slave follows APB4 with wait states. Each access is carried into the clk
domain and answered from there, so pready rises a few cycles of both clocks
after penable. pprot is ignored. A refused access sets pslverr with pready and
has no effect, except a memory write that the clk domain had performed before
rst_n fell (section Resets). A refused read returns 0.

An access is refused in these cases:

- the clk domain is in reset, or was in reset while the access was pending,
- paddr[1:0] is not 0, or paddr is not in the address map,
- a write to a read-only register,
- an access to a table, a memory or a parameter register while the engine is
  not idle.

The engine is idle when RUN is clear and the last accepted frame has
finished. STATUS.IDLE shows it. ID, CONTROL, STATUS, FRAME_COUNT and
LOOP_CYCLES can be accessed at any time.

LOOP_CYCLES counts the cycles of a sub-step from the first read of a pressure
for it to the write of its last updated pressure, both included.

Writes use pstrb as byte enables, for registers and memories alike. Reserved
bits read as 0.

Address map
-----------

The address map is given below. Offsets are byte addresses.

================ ====================== ==================================================
Offset           Name                   Contents
================ ====================== ==================================================
0x0000           ID                     Read only, 0x4352_4801
0x0004           CONTROL                [0] RUN
0x0008           STATUS                 See below
0x000C           FRAME_COUNT            Read only, [31:0] frames finished since RUN was
                                        set, wraps at 2^32
0x0010           LOOP_CYCLES            Read only, [7:0] longest sub-step since RUN was set
0x0040           NODES                  [3:0] RAIL_NODE, [7:4] PUMP_NODE
0x0044           P_FLOOR                [23:0] pressure floor, signed
0x0048           SENSOR_GAIN            [15:0] unsigned
0x004C           SENSOR_OFFSET          [23:0] pressure, signed
0x0050           CAM_RATIO              [15:0] cam turns per engine cycle, 12 fraction bits
0x0054           PUMP_VDEAD             [23:0] pump-chamber volume at top dead centre
                                        (VC), unsigned
0x0058           PUMP_AREA              [15:0] plunger area, volume per lift count
0x005C           PUMP_DISP              [23:0] plunger displacement coefficient, unsigned
0x0060           VALVE_RATE             [15:0] opening step, [31:16] closing step
0x0064           NEEDLE_STOP            [22:0] stop position of every needle
0x0068           NEEDLE_AN              [15:0] nozzle pressure force coefficient
0x006C           NEEDLE_AC              [15:0] control pressure force coefficient
0x0070           NEEDLE_KS              [15:0] spring coefficient
0x0074           NEEDLE_CD              [15:0] damping coefficient
0x0078           NEEDLE_F0              [23:0] spring preload, signed
0x0080 + 4i      NEEDLE_NODES_i         [3:0] nozzle node, [7:4] control node, i = 0..3
0x0100 + 16j     ORIFICE_j              Orifice row j, 4 words, j = 0..17
0x0300 + 16v     VOLUME_v               Volume row v, 4 words, v = 0..9
0x0400 + 4b      BOUNDARY_b             [23:0] pressure of node 10 + b, b = 0..5
0x0500 + 4v      PRESSURE_v             Read only, [23:0] pressure of volume v, signed,
                                        v = 0..9, a table
0x1000           BULK_EVEN              512 words, u_bulk_even
0x1800           BULK_ODD               512 words, u_bulk_odd
0x2000           DENSITY_EVEN           512 words, u_density_even
0x2800           DENSITY_ODD            512 words, u_density_odd
0x3000           AREA                   256 words; a write goes to every area copy, a read
                                        comes from copy 0
0x3400           AREA_1                 256 words, copy 1 alone
0x3800           CAM                    256 words, u_cam
================ ====================== ==================================================

Parameter registers, tables and memories reset to 0 where they are
registers. The memories keep their contents through either reset and are
undefined at power-up.

Control and status
------------------

Setting RUN starts the engine. At that edge each volume's pressure is loaded
from its P_INIT, every needle and control valve is put at lift 0 with
velocity 0, FRAME_COUNT is cleared and the first frame after it has no cam
speed. Clearing RUN lets a frame in progress finish, and no further transfer
is taken.

RUN set while a frame of the run before still runs starts the engine when
that frame ends, also if RUN has been cleared again by then. FRAME_COUNT and
LOOP_CYCLES are cleared at the write and include that frame.

The STATUS bits are listed below. The sticky bits are cleared by writing 1.

====== ============== ====== =====================================================
Bit    Name           Access Set when
====== ============== ====== =====================================================
0      IDLE           RO     RUN is clear and no frame is in progress
1      BUSY           RO     A frame is in progress
8      ORIFICE_SAT    W1C    A flow or conductance of an orifice was saturated
9      PRESSURE_SAT   W1C    A volume update or compliance was saturated
10     FLOOR          W1C    A pressure was raised to P_FLOOR
11     NEEDLE_SAT     W1C    A needle force or velocity was saturated
12     PUMP_SAT       W1C    The pump-chamber volume or its change was saturated
====== ============== ====== =====================================================

Orifice row
-----------

Each orifice row holds four words. Word 3 is reserved.

====== ======= ===================================================================
Word   Bits    Field
====== ======= ===================================================================
0      [22:0]  COEF, orifice coefficient, unsigned
1      [22:0]  DP_LAMINAR, laminar pressure difference, unsigned, a stored 0 reads
               and acts as 1
2      [3:0]   NODE_A, first node
2      [7:4]   NODE_B, second node; positive flow runs from A to B
2      [11:8]  LIFT_SOURCE, see below
2      [13:12] CURVE, area curve 0 to 3
2      [16]    ONE_WAY, no flow from B to A
2      [20]    REPORT, the orifice gives an injection rate
2      [22:21] REPORT_INJECTOR, the injector whose rate it gives
2      [24]    ENABLE, the orifice takes part
====== ======= ===================================================================

Nodes 0 to 9 are the volumes. Nodes 10 to 15 are boundaries at the fixed
pressures BOUNDARY_0 to BOUNDARY_5, such as the supply, the return line and
the cylinders. The lift sources are listed below.

======= =================================================================
Code    Lift that selects the area
======= =================================================================
0       None, the area factor is exactly 1
1       Metering command, crank_metering x 16
2..5    Control valve 0 to 3
6..9    Needle 0 to 3, lift bits [22:7]
10..15  Lift 0
======= =================================================================

Volume row
----------

Each volume row holds four words. Word 3 is reserved.

====== ======= ===================================================================
Word   Bits    Field
====== ======= ===================================================================
0      [22:0]  VC, volume; the pump unit replaces it for PUMP_NODE
1      [23:0]  P_INIT, starting pressure, signed
2      [14:0]  TEMP, temperature coordinate, column [14:10], fraction [9:0]
====== ======= ===================================================================

Memory words
------------

The engine reads the memory words below. Bits not named are stored and read
back, and the engine ignores them.

================ ========== ===============================================================
Memory           Bits       Content
================ ========== ===============================================================
BULK_EVEN/ODD    [22:0]     K at pressure row r and temperature column c, at word
                            (r / 2) x 32 + c of the even (r even) or odd memory
DENSITY_EVEN/ODD [22:0]     Density, arranged as K
AREA             [15:0]     Area factor of curve n at point i, word n x 64 + i
CAM              [15:0]     Plunger lift at cam point i, unsigned
CAM              [31:16]    Plunger lift per cam count at point i, signed, 8 fraction bits
================ ========== ===============================================================

The pressure row of a pressure p is pc[22:18], with pc = p clamped to
[0, 2^23 - 1], so each row spans 128 bar.

Resets
======

rst_n resets the clk domain and presetn the pclk domain. Each is asserted
asynchronously in its own domain and released through a two-stage reset
synchronizer. Each also reaches the other domain as a level through a
two-stage synchronizer, for assertion and release alike, where it clears the
handshake state synchronously. In test_mode the synchronizers in the reset
path are bypassed.

The minimum low time of each reset is 160 ns, which is eight periods of pclk
and twelve of clk. Shorter pulses are not supported. The table below gives
what each reset does.

================ =======================================================================
Reset            Effect
================ =======================================================================
rst_n alone      Clears the engine, the parameter registers, CONTROL and STATUS.
                 crank_ready is low. An APB access that is pending when the reset
                 falls, or starts during it, ends as the list below gives, and is
                 never performed after the reset ends. The memories keep their
                 contents.
presetn alone    Clears the APB slave. The engine keeps running on its
                 configuration. An access that the clk domain has already taken
                 completes there; its response is dropped.
Both             Both of the above.
================ =======================================================================

After a reset ends, an access that starts in the first pclk cycle is held
with pready low until both domains are out of reset and the handshake is
clear, and is then performed normally. The pclk domain samples accesses from
the third rising edge of pclk after presetn rises. If rst_n is still low, the
access ends as one that starts while rst_n is low, its setup phase sampled at
that edge. A west transfer is possible as soon as RUN has been set again.

The reset reaches the pclk domain through a synchronizer, so an access near
an edge of an rst_n pulse has one of the outcomes below. No other outcome
occurs, and a refused access is never performed after the reset ends.

- An access pending when rst_n falls that the clk domain had not yet taken
  ends with pslverr and is never performed.
- An access pending when rst_n falls that the clk domain had already taken
  has been performed. It ends normally if its answer reached the pclk domain
  before the reset did, and with pslverr otherwise. A register write is then
  cleared by the reset, and a memory write stays.
- An access that starts while rst_n is low ends with pslverr if the clk
  domain is still seen in reset six pclk cycles after the pclk edge that
  samples its setup phase, and the transfer then ends at the sixth rising
  edge of pclk after that edge. An access that starts less than three pclk
  cycles after rst_n falls can instead end as one pending at the fall. One
  that starts less than about 110 ns before rst_n rises can instead be held
  and performed after the release.

Ordering
========

Requests can meet on one resource in the cases below, with the outcome given.

- A table or memory access while a frame runs: refused with pslverr, so port 0
  of each memory serves the engine alone while it runs.
- RUN cleared during a frame: the frame finishes and produces its outputs.
  IDLE rises after it.
- RUN set in the same pclk access that is still pending when a transfer is
  offered: the transfer is taken only from the cycle after RUN is set.
- Two writes to one STATUS bit: a W1C write and a new saturation in the same
  cycle leave the bit set.
- APB accesses are performed one at a time in the order in which they
  complete on the bus.
