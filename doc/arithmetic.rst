==================================
Hydraulic model engine: arithmetic
==================================

.. sectnum::

The engine advances a network of 10 volumes and 18 orifices by two implicit
sub-steps a frame. Every result is defined here as integer arithmetic, so the
reference model and the RTL agree to the bit. Scales and register fields are
those of the interface document (Hydraulic model engine: ports and
registers).

Notation
========

All values are integers. ``>>`` is an arithmetic shift to the right, which
rounds towards minus infinity. ``sat(x, n)`` clamps x to
[-2^(n-1), 2^(n-1) - 1] and ``satu(x, n)`` clamps it to [0, 2^n - 1]. A clamp
that changes its value sets the status bit named beside it. ``lead(x)`` is the
position of the leading one of a positive x, so lead(1) = 0. Intermediate
results are exact; only the operations written here round or clamp.

Shared functions
================

Reciprocal square root
----------------------

RSQRT(x) takes 1 <= x <= 2^24 - 1 (0 is taken as 1) and returns (Y, k) with
1/sqrt(x) close to Y x 2^(k - 34).

.. code-block:: text

   L   = lead(x)
   k   = (23 - L) >> 1
   m   = x << (2 k)                      m in [2^22, 2^24)
   i   = m >> 17                         i in [32, 127]
   Y0  = RS_SEED[i]
   S   = RS_SQUARE[i]
   t   = (m x S) >> 17
   Y   = (Y0 x (3 x 2^23 - t)) >> 16

The seed tables hold, for i = 32 to 127,
RS_SEED[i] = floor(2^14 / sqrt((i + 0.5) / 128) + 0.5) and
RS_SQUARE[i] = (RS_SEED[i] x RS_SEED[i]) >> 12. One table row gives both, so
the Newton step needs no square of its own.

Reciprocal
----------

RECIP(x) takes 1 <= x <= 2^24 - 1 (0 is taken as 1) and returns (Y, L) with
1/x close to Y x 2^-(23 + L).

.. code-block:: text

   L   = lead(x)
   m   = x << (23 - L)                   m in [2^23, 2^24)
   i   = (m >> 16) - 128                 i in [0, 127]
   Y0  = RC_SEED[i]
   t   = (m x Y0) >> 16
   Y   = (Y0 x (2^24 - t)) >> 16

The seed table holds RC_SEED[i] = floor(2^15 / ((128 + i + 0.5) / 256) + 0.5)
for i = 0 to 127.

Both functions take one Newton step. The relative error of RSQRT is below
2^-13 and that of RECIP below 2^-15, as the reference model measures over
every input range. The implicit update corrects the pressure each sub-step,
so an error of this size in a conductance or compliance changes the
settling rate and not the steady state.

Network model
=============

A frame takes one west transfer (angle, injector commands, metering command)
and runs the pump step, sub-step 0 and sub-step 1 in that order. Within a
sub-step every result is computed from the state at the start of that
sub-step: pressures, needle lifts and control-valve lifts. New values take
effect together at its end.

Node pressure. For a node n, P(n) is the pressure of volume n for n < 10 and
BOUNDARY_(n - 10) for n >= 10.

Pump step
---------

The pump step runs once a frame, before sub-step 0.

.. code-block:: text

   phase = (crank_angle x CAM_RATIO) mod 2^28                  first frame after RUN is set
   phase = (phase + ((crank_angle - angle_previous) mod 2^16)
            x CAM_RATIO) mod 2^28                               later frames
   cam   = (phase >> 12) mod 2^16
   i     = cam >> 8,   f = cam mod 256,   j = (i + 1) mod 256
   lift  = L[i] + (((L[j] - L[i]) x f) >> 8)       L = CAM[15:0], unsigned
   slope = V[i] + (((V[j] - V[i]) x f) >> 8)       V = CAM[31:16], signed
   dcam  = (cam - cam_previous) mod 2^16, or 0 in the first frame after RUN is set
   VCP   = satu(PUMP_VDEAD + ((PUMP_AREA x (65535 - lift)) >> 8), 23)       PUMP_SAT
   W     = sat(slope x dcam, 24)                                             PUMP_SAT
   DV    = sat((-(PUMP_DISP x W)) >> 9, 24)                                  PUMP_SAT

angle_previous then takes the value of crank_angle and cam_previous that of
cam. The cam phase keeps 12 fraction bits from frame to frame, so the cam
turns CAM_RATIO times per engine cycle across the wrap of the crank angle.
The slope carries 8 fraction bits, so W is the plunger travel of the frame in
lift counts with 8 fraction bits, and DV is half of it in flow units. VCP replaces VC of PUMP_NODE, and DV
is the volume change of PUMP_NODE in each of the two sub-steps.

Volume properties
-----------------

For each volume v with pressure p and temperature coordinate TEMP:

.. code-block:: text

   pc  = min(max(p, 0), 2^23 - 1)
   r   = pc >> 18,            fp = (pc >> 8) mod 1024
   c   = TEMP >> 10,          ft = TEMP mod 1024
   if r = 31:  r = 30, fp = 1024
   if c = 31:  c = 30, ft = 1024
   w00 = (1024 - fp)(1024 - ft)     w01 = (1024 - fp) ft
   w10 = fp (1024 - ft)             w11 = fp ft
   K   = (K[r][c] w00 + K[r][c+1] w01 + K[r+1][c] w10 + K[r+1][c+1] w11) >> 20
   D   = the same with the density table
   (RK, LK) = RECIP(K)
   C   = satu((VC x RK) >> (6 + LK), 23)                                    PRESSURE_SAT
   (YR, KR) = RSQRT(D)

K[r][c] is bits [22:0] of word (r >> 1) x 32 + c of the even memory for even
r and of the odd memory for odd r. C is the compliance V/K and
1/sqrt(D) = YR x 2^(KR - 34) is the density factor of the orifice flow.

Orifice flow
------------

For each orifice with ENABLE set, nodes A and B:

.. code-block:: text

   dp  = sat(P(A) - P(B), 24)
   ad  = |dp|
   dl  = max(DP_LAMINAR, 1)
   laminar = ad < dl
   u   = dl if laminar, else ad
   (YU, KU) = RSQRT(u)
   H   = ((ad << (2 KU)) x YU) >> 24
   A   = 65536 if LIFT_SOURCE = 0, else the area factor below
   KA  = (COEF x A) >> 16
   PQ  = (KA x H) >> 23
   PG  = (KA x YU) >> 23
   (YR, KR) of the density node
   QM  = satu((PQ x YR) >> (23 + KU - KR), 23)                              ORIFICE_SAT
   G   = satu((PG x YR) >> (40 - KU - KR + (0 if laminar, else 1)), 23)     ORIFICE_SAT
   Q   = QM if dp >= 0, else -QM

The density node is the upstream node (A if dp >= 0, else B), or the other
node when the upstream node is a boundary. An orifice between two boundaries,
and a ONE_WAY orifice with dp < 0, gives Q = 0 and G = 0 and sets no status
bit. An orifice with ENABLE clear gives nothing. The clamp of dp sets no
status bit.

Q is close to COEF x A/65536 x \|dp\| / sqrt(u) / sqrt(D) / 4 in flow units,
and G = 2^7 x Q/dp in compliance units below dp_laminar and half of that
above it, which is the slope of the flow in each region.

The area factor comes from the lift L16 that LIFT_SOURCE selects:

.. code-block:: text

   i   = L16 >> 10,           f = L16 mod 1024
   if i = 63:  i = 62, f = 1024
   A0  = AREA[CURVE x 64 + i][15:0],   A1 = AREA[CURVE x 64 + i + 1][15:0]
   A   = A0 + (((A1 - A0) x f) >> 10)

Volume update
-------------

For each volume v, over the enabled orifices:

.. code-block:: text

   SQ  = sum of Q over orifices with B = v, minus sum of Q over those with A = v
   SG  = sum of G over orifices with A = v or B = v
   num = sat(SQ - DV, 24)            DV = 0 unless v = PUMP_NODE              PRESSURE_SAT
   den = satu(SG + C, 23), and 1 where that is 0                             PRESSURE_SAT
   (RD, LD) = RECIP(den)
   dP  = sat((num x RD) >> (16 + LD), 24)                                    PRESSURE_SAT
   p'  = sat(p + dP, 24)                                                      PRESSURE_SAT
   if p' < P_FLOOR:  p' = P_FLOOR                                             FLOOR

This is the implicit step p' = p + (SQ - DV) / (C + SG), in which each volume
is updated from its own conductances and the state at the start of the
sub-step. The sums are exact, so the order of the orifices does not change
them.

Needles and control valves
--------------------------

For each needle i, with lift x, velocity v, control-valve lift cv and the
injector command cmd of the frame:

.. code-block:: text

   F   = ((P(nozzle) x NEEDLE_AN) >> 16) - ((P(control) x NEEDLE_AC) >> 16)
         - ((x x NEEDLE_KS) >> 16) - ((v x NEEDLE_CD) >> 16) - NEEDLE_F0
   v'  = sat(v + sat(F, 24), 24)                                              NEEDLE_SAT
   x'  = x + (v' >> 8)
   if x' <= 0:          x' = 0,     and v' = 0 if v' < 0
   if x' >= NEEDLE_STOP: x' = NEEDLE_STOP, and v' = 0 if v' > 0
   seat event = (x' = 0) and (x != 0)
   stop event = (x' = NEEDLE_STOP) and (x != NEEDLE_STOP)
   cv' = min(cv + VALVE_RATE[15:0], 65535) if cmd, else max(cv - VALVE_RATE[31:16], 0)

The seat rule applies before the stop rule. The needle lift L16 used by the
orifices is x[22:7].

Frame outputs
-------------

After sub-step 1 the frame outputs are formed as listed in the interface
document:

.. code-block:: text

   rate_i  = sat(sum of Q over both sub-steps and every orifice with REPORT
                 and REPORT_INJECTOR = i, 24)
   rail    = P(RAIL_NODE)
   lift_i  = x_i[22:7]
   event   = OR of the events of both sub-steps
   sensor  = (min(max(rail - SENSOR_OFFSET, 0), 2^23 - 1) x SENSOR_GAIN) >> 23
