=======================================
Hydraulic model engine: reference model
=======================================

.. sectnum::

The reference model computes every frame of the engine with the integer
arithmetic of the specification (Hydraulic model engine: arithmetic). It is
written in Python 3 with the standard library alone and uses no floating point
in the engine arithmetic. The model generates the case files that the
testbench replays, and its Python interface serves the unit tests of the RTL.

Model
=====

Interface
---------

The interface of ``model/hydraulic_model.py`` is listed below.

=============================================== ==============================================
Name                                            Function
=============================================== ==============================================
``rsqrt(x)``, ``recip(x)``                      ``(Y, k)`` and ``(Y, L)`` of the shared functions
``RS_SEED``, ``RS_SQUARE``, ``RC_SEED``         Seed tables, 128 entries (RS entries 0 to 31 are 0)
``Engine(trace=False)``                         Registers at reset, memories at 0
``Engine.apb_write(addr, data, strb=0xF)``      One APB write, False where the access is refused
``Engine.apb_read(addr)``                       ``(data, refused)`` of one APB read
``Engine.start()``                              The rising edge of RUN
``Engine.frame(angle, injector, metering)``     One frame, returns rates, rail, lifts, events, sensor
``Engine.status``                               STATUS bits 8 to 12
``Engine.pressures``                            Ten volume pressures, signed
``Engine.trace``                                One record per sub-step while ``trace_enabled`` is set
``Engine.read_log``                             Byte addresses of the memory words read, when set
``read_case(path)``, ``run_case(case, n)``      Parse and replay a case file
=============================================== ==============================================

Writes are refused exactly where the specification refuses them: a
misaligned or unmapped address, a read-only register, and a table, memory or
parameter while RUN is set. A write to AREA goes to both area copies.

A trace record holds ``frame``, ``substep``, the pump values of the frame and
one record per volume, enabled orifice and needle. Every intermediate keeps its
name from the arithmetic (K, D, RK, LK, C, YR, KR, SQ, SG, num, den, RD, LD,
dP, p_new for a volume and dp, ad, laminar, u, YU, KU, H, A, KA, PQ, PG,
density_node, QM, G, Q for an orifice). A blocked orifice has ``blocked`` set
and no density node.

The command below replays a case, compares every word with the file and, with
``--trace``, prints the intermediates of one frame as tables.

.. code-block:: text

   python3 model/hydraulic_model.py --case tests/cases/workload.hex --trace 40
   python3 model/hydraulic_model.py --accuracy

Readings of the specification
-----------------------------

Where the arithmetic leaves a choice, the model takes the reading below. The
RTL must take the same reading, or the cases must avoid the point.

========================================= ====================================================
Point                                     Reading in the model
========================================= ====================================================
Orifice with NODE_A = NODE_B              Q cancels and G enters SG once. No case uses it
Area copy read by an orifice              Orifice j reads copy j mod 2. Every case writes both
                                          copies alike, so no case depends on it
Lift sources 10 to 15                     Lift 0 on the orifice's own curve, not factor 1
Rate clamp                                Sets no status bit
Memories at power-up                      Held at 0. Every case writes each word it reads
========================================= ====================================================

Accuracy of the shared functions
--------------------------------

Every input of RSQRT or RECIP normalises to one mantissa m, and the result
depends on m alone, so a sweep of every m covers every input. The sweep of
``--accuracy`` gave the figures below against double-precision arithmetic.

========= ====================== ================ =========== ========
Function  Worst relative error   Input            Bound       Met
========= ====================== ================ =========== ========
RSQRT     8.81e-5 = 2^-13.47     m = 0x400000     2^-13       yes
RECIP     1.53e-5 = 2^-16.00     m = 0x800000     2^-15       yes
========= ====================== ================ =========== ========

Base network
============

Nodes and conversions
---------------------

``model/fuel_network.py`` builds the base configuration from physical values.
The nodes are numbered as below.

======== =============================== =====================================
Node     Function                        Pressure or volume
======== =============================== =====================================
0        Rail                            Volume
1        Pump chamber                    Volume
2 to 5   Control chamber of injector 0-3 Volume
6 to 9   Nozzle volume of injector 0-3   Volume
10       Supply                          5 bar
11       Return                          1 bar
12 to 15 Cylinder of injector 0-3        55, 60, 65, 50 bar
======== =============================== =====================================

Each physical value is converted once, in the integer scales section of that
file, with the factors below.

================== ========================================================
Quantity           Integer value
================== ========================================================
Pressure           bar x 2^11
Volume VC          mm^3 x 2^8
Bulk modulus       bar x 2^3
Density            kg/m^3 x 2^6
Temperature TEMP   (T + 40) / 190 x 31 x 1024, T in C, column 0 at -40 C
COEF               Cd A x 10,610,843 per mm^2, so that Q = Cd A sqrt(2 dp/rho)
Needle lift x      lift / 0.8 mm x 2^23
Needle velocity    (0.8 mm / 2^31) per sub-step a count
Needle force       newtons x (0.5 us)^2 / mass, in velocity counts
================== ========================================================

Volumes and orifices
--------------------

The volumes are listed below.

======== ================ ============== =========== ============
Volume   Name             Volume         Start       Temperature
======== ================ ============== =========== ============
0        Rail             20,000 mm^3    1,600 bar   60 C
1        Pump chamber     25 to 32 mm^3  5 bar       50 C
2 to 5   Control chamber  2 mm^3         1,600 bar   70 to 76 C
6 to 9   Nozzle volume    150 mm^3       1,600 bar   80 to 86 C
======== ================ ============== =========== ============

The pump chamber holds 25 mm^3 at top dead centre and 32 mm^3 at bottom
dead centre. VCP replaces its VC word, which is set to the dead volume.

The orifice table is ordered so that orifice j touches no volume above
floor(j/2) + 1. The engine issues two orifices a cycle in table order, and the
density factor of volume v is ready in cycle v, so every orifice waits at most
one cycle for it. No orifice touches the rail alone, so slots 0 and 1 cannot
meet the tighter rule floor(j/2), and nor can any later slot. Every laminar
limit is 1 bar.

====== ================= ===== ===== =========== ============= ====================
j      Orifice           A     B     Cd A        Lift source   Flags
====== ================= ===== ===== =========== ============= ====================
0      Metering inlet    10    1     0.75 mm^2   1, curve 0    ONE_WAY
1      Delivery valve    1     0     0.5 mm^2    0             ONE_WAY
2+2i   Control inlet i   0     2+i   0.03 mm^2   0
3+2i   Control outlet i  2+i   11    0.035 mm^2  2+i, curve 1
10+2i  Nozzle feed i     0     6+i   0.3 mm^2    0
11+2i  Nozzle seat i     6+i   12+i  0.056 mm^2  6+i, curve 2  REPORT, injector i
====== ================= ===== ===== =========== ============= ====================

Fuel, curves and cam
--------------------

The bulk modulus and density tables follow the fuel law below on rows of
128 bar from 0 and 32 columns from -40 C to 150 C.

.. code-block:: text

   K(p, T)   = (15,000 + 6.5 p) exp(-0.005 (T - 40))                      bar
   rho(p, T) = 830 (1 - 0.0008 (T - 15)) (1 + 5e-5 p - 4e-9 p^2)           kg/m^3

The area curves are listed below. Each has 64 points over the 16-bit lift.

======= =========================================================================
Curve   Area factor
======= =========================================================================
0       Metering spool, closed below 10 % of the command, then linear to full
1       Control valve, a quarter sine to full at 60 % of its lift
2       Nozzle seat of 1.5 mm diameter and 60 degree cone in series with
        0.08 mm^2 of spray holes
3       Spare ramp from 0.2 to 1, used by the orifice options case
======= =========================================================================

The cam has one lobe a turn. The plunger rises by 65,535 (1 - cos)/2 over
the first quarter of the turn and falls back along a cosine over the other
three quarters. The slope word is the derivative in lift counts per cam count
with 8 fraction bits, at most 1,608 on the rise and -536 on the fall, so W is
the plunger travel of the frame in lift counts with 8 fraction bits.

Needles, valves, pump and sensor
--------------------------------

The needle and pump registers follow from the physical values below.

===================== ====================== ====================
Register              Physical value         Value
===================== ====================== ====================
NEEDLE_AN             6 mm^2, needle 1 g     12,885
NEEDLE_AC             8 mm^2                 17,180
NEEDLE_KS             50 N/mm                210
NEEDLE_CD             60 N s/m               1,966
NEEDLE_F0             40 N                   26,844
NEEDLE_STOP           0.04 mm                419,430
VALVE_RATE            open 4 us, close 2 us  0x4000_2000
CAM_RATIO             1.0                    4,096
PUMP_VDEAD            25 mm^3                6,400
PUMP_AREA             3 mm plunger, 1 mm     7
                      lift, 7 mm^3 swept
PUMP_DISP             1,024 x PUMP_AREA      7,168
SENSOR_GAIN           0.5 to 4.5 V over      61,356
                      3,500 bar, 5 V, 16 bit
SENSOR_OFFSET         -437.5 bar             -896,000
P_FLOOR               0 bar                  0
===================== ====================== ====================

The needle is light and the stop low so that an injection lifts a needle to
its stop and returns it to its seat within about 45 frames, which the short
cases need. ``python3 model/make_cases.py --network`` prints every register
of the base network.

Pump
----

PUMP_AREA is the swept volume per lift count in VC units times 2^8, so the
3 mm plunger with 1 mm lift gives 7 (7.07 mm^3 rounded to whole mm^3), and
VCP runs from 32 mm^3 at lift 0 down to the dead volume of 25 mm^3 at full
lift. A lift count then moves 7 x 2^10 flow units, and DV, which is half the
travel of a frame, takes PUMP_DISP = 1,024 x PUMP_AREA. The sum of DV over
the delivery stroke of the pump stroke case matches the fall of VCP within
0.2 %.

The cam phase is carried from frame to frame (Hydraulic model engine:
arithmetic, section Pump step), so the cam runs on through the wrap of the
crank angle at every CAM_RATIO, a whole number or not. At 64 crank counts a
frame and a metering command of 3,600, the delivery valve passes 8.76, 13.13
and 4.39 mm^3 over two engine cycles (frames 0 to 2,048) at CAM_RATIO 1.0,
1.5 and 0.5, which is 4.38 mm^3 a cam turn within 0.2 %. These figures come
from the model test test_delivery_follows_cam_ratio_over_two_cycles.

The workload and pump stroke cases run the crank at 64 counts a frame, one
engine cycle and one pump stroke in 1,024 frames, which is about 59 times as
fast as 2,000 rpm (1.09 counts a frame). The filling of the chamber limits
this speed. The largest COEF that 23 bits hold is about 0.79 mm^2, and the
metering inlet of 0.75 mm^2, about 0.88 open at the workload command of
3,600, passes about 0.0116 mm^3 a sub-step from the 5 bar supply into an
empty chamber. The suction peak at 64 counts a frame is 0.0072 mm^3 a
sub-step, which the inlet supplies with the chamber at about 3.1 bar. A
faster engine would draw the chamber down to P_FLOOR, and for the same
reason the fall of the cam takes three times as long as the rise.

The metering inlet is blocked while the chamber is above the supply, so the
sub-step in which the chamber decompresses through 5 bar has no inlet
conductance. The chamber then falls by about K x DV / VCP, 3.5 bar in frame
548 of both cases, close to the suction peak. This is less than the supply
pressure, so the inlet opens before the chamber reaches P_FLOOR.

The pump figures below were taken from model traces of the generated pump
stroke and workload cases.

================================== ===========================================
Quantity                           Value
================================== ===========================================
Chamber volume VCP                 25.0 to 32.0 mm^3
Drawn through the metering inlet   4.80 mm^3 a stroke, at about 3 bar
Delivered to the rail              4.37 mm^3 a stroke, at rail pressure
Chamber pressure                   2.2 to 1,633 bar (pump stroke),
                                   3.05 to 1,631 bar (workload)
Largest DV                         0.0215 mm^3 a sub-step, 17 % of its clamp
Rail, pump stroke case             1,600.00 bar rising to 1,604.67 bar
Rail, workload                     1,598.57 to 1,603.26 bar, ends at 1,598.97
================================== ===========================================

The fuel left in the dead volume at rail pressure expands again on suction,
so the chamber draws 4.80 mm^3 of the 7 mm^3 swept. While the delivery valve
is open the chamber stays at most 33 bar above the rail. The rail rises by
4.7 bar over a stroke without injection. In the workload the four
injections take about as much as the stroke delivers, and the rail stays
between 1.5 bar below and 3.3 bar above its start.

The W clamp acts once slope x dcam reaches 2^23, from 5,217 cam counts a
frame with the base cam, and the DV clamp once PUMP_DISP x W reaches 2^32.
The saturation case clamps VCP, W in both directions, and DV at its positive
limit on the fall of its cam. The negative DV clamp is checked by the model
test of the pump clamps alone, because in a case it would also clamp num and
set PRESSURE_SAT, so the PUMP_SAT change would no longer provoke its bit alone. The sensor word is at most
65,534, because (2^23 - 1) x 65,535 >> 23 is 65,534.

Cases
=====

File format
-----------

``python3 model/make_cases.py`` writes every case to ``tests/cases`` and
``--check`` compares the files with a fresh generation. Each file is a list of
32-bit hexadecimal words for ``$readmemh``, one a line. Comment lines start
with ``//`` and the first one says that the file is generated. The words are
listed below.

====================== =====================================================================
Words                  Content
====================== =====================================================================
0                      Magic 0x43415345
1                      W, number of register writes
2                      F, number of frames
3                      Expected STATUS after the last frame, bits 8 to 12, others 0
2 W pairs              Address and data, written with pstrb 0xF while idle, before RUN
10 per frame           {injector[3:0], metering[11:0], angle[15:0]}, rate_0 to rate_3,
                       rail pressure, {lift_1, lift_0}, {lift_3, lift_2},
                       {sensor in [23:8], event in [7:0]}, 0
10                     Expected PRESSURE_0 to PRESSURE_9 after the last frame
====================== =====================================================================

The writes never touch CONTROL, and the testbench sets RUN after them. A case
writes the parameter, orifice, volume and boundary registers in full, and of
the memories only the words the model reads plus area points 0 and 1 of the
curve of each enabled orifice. The generator replays each case from its own
writes and from the full memories and stops if the two differ. The workload
writes every memory word.

Case list
---------

The cases are listed below. Writes and status are those of the generated
files.

=============== ====== ====== ======== ==================================================
Case            Frames Writes STATUS   Content
=============== ====== ====== ======== ==================================================
workload        1,024  2,669  0x0000   Pilot and main injection of every cylinder in
                                       firing order, one pump stroke, every memory word
contacts        100    201    0x0000   Needle 1 to its stop, then 40 frames on its seat
                                       with one seat event; needle 3 lands twice
saturation      8      208    0x1F00   Every status bit, one change of the base network
                                       for each, PUMP_SAT from W, VCP and the positive
                                       DV clamp
grid_edges      40     292    0x0400   Pressure below 0 at P_FLOOR and above the top row,
                                       temperature columns 0 and 31, metering and valve
                                       lift at point 63, cam through point 255 to 0,
                                       sensor input clamped, density column 0 at a
                                       quarter of the fuel law (odd density exponent)
stiff           16     151    0x0000   Three chambers near rail pressure settle without
                                       a change of sign; the rail output shows chamber 0
pump_stroke     1,024  453    0x0000   One delivery and suction stroke, both one-way
                                       valves, rail held
orifice_modes   30     248    0x0000   Lift sources 12 to 15, two reports to one injector
                                       with reverse flow, an orifice between boundaries,
                                       a disabled orifice, laminar limit 0, rail output
                                       and pump node moved, a needle between boundaries
cam_wrap_fast   100    188    0x0000   CAM_RATIO 1.5, crank from 64,512 through the wrap
                                       at frame 16, the cam at 32,768 there
cam_wrap_slow   100    163    0x0000   CAM_RATIO 0.5, crank from 64,512 through the wrap
                                       at frame 16, the cam at 32,768 there
=============== ====== ====== ======== ==================================================

The workload, pump_stroke, saturation, orifice_modes and cam wrap cases run
the crank at 64 counts a frame, as derived in the pump section. The workload
covers one engine cycle, with the injections of the four cylinders 256 frames
apart. The contacts and stiff cases run at 2,000 rpm. Every case is
deterministic, and the workload's metering command comes from a fixed seed.

The cam wrap cases reach the wrap of the crank angle in mid suction, with the
cam at 32,768 and the chamber at 1.8 bar (cam_wrap_fast) and 4.4 bar
(cam_wrap_slow). A cam that started again from 0 at the wrap would compress
the chamber instead, so PRESSURE_1 after the last frame would differ, and in
cam_wrap_fast the rail as well from frame 88 on.

The fuel law keeps every density word between 2^15 and 2^16, so the density
exponent KR is 4 in every case but one. The grid_edges case holds column 0 of
the density table at a quarter of the fuel law, below 2^14, so control 0 (at
temperature 0) takes KR = 5 and the flow of its outlet uses an odd exponent.

Checks
======

``python3 -m pytest -q tests/test_model.py`` runs the checks below in about
15 s.

================================================ ===============================================
Test                                             Check
================================================ ===============================================
test_seed_tables_match_formulas                  Seed tables against exact integer forms
test_rsqrt_error_bound, test_recip_error_bound   Bin edges and about 80 points of every seed
                                                 bin, and the normalisation of every exponent
test_stiff_chambers_decay_without_sign_change    Chamber to rail differences keep their sign
                                                 and settle, two chambers with conductance
                                                 above twice their compliance
test_one_way_valves_and_rail_over_pump_stroke    No reverse flow, delivery valve closed from
                                                 the second frame of suction, inlet closed
                                                 on delivery, rail held and raised, no status
test_pump_volume_change_matches_plunger          Sum of DV over the delivery stroke against
                                                 the fall of VCP, within 0.2 %
test_workload_holds_rail_without_status          Rail within 5 bar of its start and within
                                                 2 bar at the end, a full stroke, no status
test_resting_needle_reports_one_seat_event       One seat and one stop event of needle 1
test_status_bit_can_be_provoked                  Each status bit alone from its change
test_pump_clamps                                 VCP, W and DV clamps with PUMP_SAT, and an
                                                 unclamped step
test_cam_continues_across_the_crank_wrap         CAM_RATIO 1.5 at 64 counts a frame: cam
                                                 32,672 in frame 1,023 and 32,768 in frame
                                                 1,024 at angle 0, dcam 96 in every frame;
                                                 CAM_RATIO 3 keeps the cam of the absolute
                                                 angle through the wrap
test_delivery_follows_cam_ratio_over_two_cycles  Delivery valve flow over frames 0 to 2,048
                                                 at CAM_RATIO 1.0, 1.5 and 0.5 within 1 % of
                                                 4.38 mm^3 a cam turn, no status (about
                                                 1.2 s for each ratio)
test_compliance_clamp_sets_status                C clamp with PRESSURE_SAT on its own
test_trace_names_every_intermediate              Trace names
test_integer_forms_follow_their_meaning          Q, G, C and dP against their real-valued forms
test_register_access_rules                       Area copies, strobes, refusals, W1C
test_case_file_matches_generator                 Files equal a fresh generation and replay
test_case_reads_only_words_it_writes             Every memory word a case reads is written
                                                 by the case, so a case that follows another
                                                 in one bench run is not changed by it
test_workload_loads_every_memory_word            Every memory word written by the workload
================================================ ===============================================

Each test was seen to fail on a copy of the model with one value broken,
listed below. The copies were made under the build folder and the sources
were left untouched. The copy with the used memory words alone was
regenerated before the tests ran, and the others were not.

=========================================================== ==========================================
Broken value                                                Failing tests
=========================================================== ==========================================
RS_SEED rounding offset 0.5 to 0.45                         seed tables, case files
RC_SEED rounding offset 0.5 to 0                            seed tables
RSQRT Newton constant 3 x 2^23 plus 2,048                   rsqrt bound, case files
RECIP Newton constant 2^24 plus 1,024                       recip bound, integer forms, case files
G shift without the laminar case                            integer forms, case files
ONE_WAY rule removed                                        one-way valves, pump volume, workload
                                                            rail, stiff, integer forms, every
                                                            provoked bit, case files
Seat event without the previous lift                        resting needle, case files
QM, FLOOR or v' status bit dropped                          the provoked bit of each
QM, C, v', VCP or W status bit moved to another bit         the provoked bit of each
C status bit dropped                                        compliance clamp
VCP or W status bit dropped, or DV clamp removed            pump clamps
W clamp removed                                             pump clamps, PUMP_SAT, case files
DV shift 9 to 8                                             one-way valves, pump volume, workload
                                                            rail, pump clamps, case files
PUMP_DISP at twice 1,024 x PUMP_AREA                        one-way valves, pump volume, workload
                                                            rail, case files
Cam slope with 9 fraction bits                              case files
Rail at 1,601 bar in the base network                       case files
Trace name PQ changed                                       trace names
Area write to copy 0 alone                                  register access, resting needle,
                                                            integer forms, workload rail, case files
Workload with used memory words only                        workload memory words
Cam from the absolute crank angle                           cam wrap, delivery at 1.5 and 0.5,
                                                            reads only its words and case files
                                                            (both cam wrap cases)
PQ shift 23 to 22, or dP shift 16 to 15                     integer forms, stiff, provoked bits,
                                                            workload rail, case files
=========================================================== ==========================================

The C and VCP status bits cannot be told apart from the clamps that follow
them in a case (den after C, W after VCP in the saturation case), so only
the model tests catch a dropped one. No case reaches the negative DV clamp.
