======================================
Hydraulic model engine: frame schedule
======================================

.. sectnum::

The frame sequencer runs every frame on a fixed schedule. It takes a west
transfer, starts the pump step and sub-step 0 together one cycle later, runs
sub-step 1 as soon as the last pressure of sub-step 0 is written, and ends the
frame two cycles after sub-step 1. A sub-step is the loop from the first read
of a pressure to the write of the last updated pressure, and it is the
critical chain of the engine. This document gives that loop and the frame
cycle by cycle, as built with ORIFICE_PIPES = 2.

Cycles are counted from the transfer. Cycle T is the cycle in which
crank_valid and crank_ready are both high, and the transfer is taken at the
rising edge that ends it. A signal listed at cycle T + n is high during that
cycle.

Frame schedule
==============

A new frame can be taken every 78 cycles with crank_valid held high, and the
outputs of each frame appear 83 cycles after its transfer. The events of one
frame are listed below.

======== ==========================================================================
Cycle    Event
======== ==========================================================================
T        Transfer taken, payload registered
T + 1    Transfer registered; frame_end of the previous frame, if one is running
T + 2    Sub-step 0 cycle 1: first pressure read, volume 0 issued, needle start,
         pump start, output frame_start
T + 14   Pump done, pump-chamber volume and volume change valid
T + 39   Sub-step 0 cycle 38: last pressure written, needle commit
T + 40   Sub-step 1 cycle 1: first pressure read, needle start
T + 77   Sub-step 1 cycle 38: last pressure written, needle commit
T + 78   Needle events valid; crank_ready high, next transfer possible
T + 79   frame_end, FRAME_COUNT advanced
T + 83   combustion_valid, outputs of the frame registered
======== ==========================================================================

The frame latency from transfer to combustion_valid is 79 cycles plus the
latency of the output stage, which is 4 cycles. Frames overlap by the last
5 cycles: the transfer of the next frame is taken in cycle T + 78, and the
output stage takes its snapshot at frame_end in cycle T + 79, one cycle before
the next frame_start.

crank_ready is a register. It is high from cycle T + 78 until the next
transfer, provided RUN is set and no RUN start is pending. It falls at the
same edge at which a write clears RUN. After RUN is set it first rises in the
second cycle after the one in which RUN reads 1, because the starting
pressures, needles and pump state are loaded in the cycle between.

Sub-step loop
=============

Each sub-step issues volume v to the property unit in its cycle v + 1, and
issues the orifices to the two pipes, orifice j to pipe j mod 2. An orifice is
issued no earlier than the cycle in which the last volume that it touches is
issued, lowest index first among those that are ready. A volume is updated as
soon as every enabled orifice that touches it has delivered its flow, one
volume a cycle, lowest index first.

The chain from the first read to the last write is given below for the
workload configuration, in which volume 9 and the last orifice pair are
issued in cycle 10.

========= ================================================ ===========
Cycles    Step                                             Unit
========= ================================================ ===========
1 to 10   Volumes 0 to 9 issued, one a cycle               sequencer
10        Address from pressure and temperature            property
11        Memory read and capture                          property
12        Corner differences, fp x ft                      property
13 to 14  Three blend products a table                     property
15        Blend sum, K and density registered              property
16 to 21  RSQRT(density)                                   property
10        Orifices 16 and 17 issued, dp                    pipes
11        abs(dp), laminar limit, u, density node          pipes
12 to 17  RSQRT(u), area lookup and KA to cycle 18         pipes
18        abs(dp) shifted by 2 KU                          pipes
19 to 20  H and PG = KA x YU                               pipes
21 to 22  PQ = KA x H                                      pipes
22        Density factor of the density node selected      pipes
23 to 24  PQ x YR, PG x YR                                 pipes
25        Shift, saturate and sign                         pipes
26        Flows added to the sums of Q and G               volume
27 to 28  Rail and volume 9 selected: num, den             volume
29 to 34  RECIP(den)                                       volume
35 to 36  num x RD                                         volume
37        Shift and saturate dP                            volume
38        p + dP, floor, write                             volume
========= ================================================ ===========

The orifice front (dp to KA x H) is as long as the property path, so the
density factor of the last volume and the prefactors of the last orifice meet
in cycle 22. Two volumes receive their last flow in cycle 26, so the second
of them is selected one cycle later, and the sub-step closes in 38 cycles.

Every multiply takes two register stages, and a memory output goes straight
into a capture register, or through the 2:1 choice between even and odd rows.

Unit latencies
==============

The latencies that the schedule rests on are listed below. Each is a
localparam or a fixed pipeline of its unit.

================================================= ========= =================================
Path                                              Cycles    From, to
================================================= ========= =================================
multiplier                                        2         operands to product register
RSQRT, RECIP                                      6         operand register to result
Property: issue to K and density registered       6         issue cycle to end of stage 6
Property: issue to density factor                 12        issue cycle to result register
K to compliance C, in the volume unit             10        K register to C register
Pipe: issue to flow                               16        issue cycle to flow register
Volume: last flow to write                        12        flow register to pressure file
Pump: start to done                               12        at most, else the schedule fails
Needle: start to next state                       15        within the sub-step
Output stage: frame_end to combustion_valid       4         fixed
================================================= ========= =================================

The pump-chamber volume is read in sub-step cycle 13 when PUMP_NODE is 0, so
the pump step must be done 12 cycles after its start. The needle unit reads
its eight pressures in the eight cycles after its start, through the read port
that it shares with the output stage. The port is given to the needle unit from
sub-step 0 cycle 2 to the end of sub-step 1, and to the rail node otherwise,
so it does not change at frame_end. The first pressure of a sub-step can be
written in cycle 27 at the earliest, so every read that the needle unit makes
must fall in cycles 2 to 27.

The density factor and the reciprocal of K are kept in one register a volume.
An orifice issued in the same cycle as its density node takes the factor
directly from the RSQRT result, one cycle before it is written.

The reciprocal and the product of the volume unit are shared between the
compliance and the pressure update. K enters the reciprocal in sub-step
cycles 8 to 17, and a volume can be selected for its update from cycle 17
at the earliest, so it enters in cycle 18 or later. The two never meet, and
the selection waits for one cycle in any cycle in which K arrives.

Configuration and stretching
============================

The length of a sub-step depends on the orifice table and never on the data.
The sequencer ends a sub-step at the later of its cycle 38 and the write of
the last pressure, so the frame period and latency stay at 78 and 83 cycles
for every table that closes within 38 cycles.

A table closes within 38 cycles when, for every cycle n of the issue, no more
than 12 - n volumes receive the last orifice that touches them in cycle n or
later (two in cycle 10, three in cycles 9 and 10, and so on). A volume that no
orifice touches counts as receiving it in cycle v. The workload configuration
meets this with orifice j touching no volume above j / 2 + 1.

A table that does not close in 38 cycles still gives exact results. Each
sub-step then lasts until its last write, and the frame period and latency
grow by twice the excess. LOOP_CYCLES counts to the last pressure write in
either case, so a table whose last write comes before cycle 38 reads less
than 38.

Clock gates
===========

Each clock-domain unit has its own clock gate, enabled from a register of
the sequencer or of its own unit. A gate is open from the first cycle in which
its unit takes an input until one cycle after its last output pulse, so that
every pulse register is cleared before the clock stops. The windows are given
below.

================= ================================================================
Unit              Clock enabled
================= ================================================================
pump_unit         RUN start, and frame cycles T + 2 to T + 16
property_unit     Sub-step cycles 1 to 28
orifice_pipe p    From each issue to 16 cycles after it
volume_unit       RUN start, both sub-steps and the two cycles after them
pressure_file     RUN start and both sub-steps
needle_unit       RUN start, both sub-steps and the two cycles after them
output_stage      Both sub-steps to one cycle after combustion_valid
config_tables     Its own request: a register write, a status pulse, a frame or
                  loop figure, or a change of IDLE
table_access      While an APB request is pending
================= ================================================================

The frame sequencer, the APB bridge, the synchronizers, the reset
synchronizers and the memories run on the ungated clock. In shift mode
scan_en opens every gate.

Measured figures
================

The figures below were measured in a Verilator simulation of the whole
engine running the workload case (tests/cases/workload.hex, 120 frames with
crank_valid held high) against the reference model, with every output and
the final pressures equal.

=========================================== ==========
Figure                                      Value
=========================================== ==========
Sub-step length, LOOP_CYCLES                38 cycles
Interval between transfers                  78 cycles
Latency, transfer to combustion_valid       83 cycles
=========================================== ==========

The same figures were measured on the other cases in tests/cases, and on the
workload case with random gaps in crank_valid. With the volumes renumbered so
that the rail is volume 9, a table that breaks the rule above, the sub-step
took 46 cycles, transfers came every 94 cycles and the results still matched
the model.
