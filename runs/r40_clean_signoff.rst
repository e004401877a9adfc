=============================================================
R40 to R42: make signoff on a clean clone, the release layout
=============================================================

Each run cloned the repository into an empty folder with an empty build
folder and ran ``make signoff THREADS=4``, which rebuilds synthesis, every
layout stage, the GDS, the whole sign-off and the project's checks. The
flow reproduces the layouts of the runs before it cell for cell: R40's DEF
equals that of R39, and R41's that of the ECO run with the changed setup
step, both built on 4 threads from the placement of R25.

R40: clock-pin slew at typical
==============================

Commit eb45528 (the flow of R39) gave SIGNOFF FAIL on two checks in
50 minutes:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 178.5 ps (at most 150), u_pump_unit.u_shared_multiplier.pp_low[27]$_DFF_P_/CLK; 4 of 12828 pins over
   FAIL  record       15 of 17 items passed
           fail excepted_endpoints: 15658, recorded as 15660 (within 0.02)
           fail power_mw: 123.12, recorded as 120.15 (within 2.4)

The ECO stage's setup step had mended a 9 ps setup miss at that register by
making its capturing gate copy an sdlclkp_1, whose edge at its four
registers reads 178.5 ps at the typical corner. The step now keeps a leaf's
edge within the balance's leaf slew and puts a delay cell in front of the
leaf where sizing cannot mend the miss (commit 6e33758). On R32's routed
database the endpoint then reads +0.216 ns with a clkbuf_4 in front of the
gate copy, and ``signoff run --only clocks,slack,electrical`` passed on that
layout.

R41: every check but the record
===============================

Commit 6e33758 gave, in 47 minutes:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       15 of 17 items passed
           fail excepted_endpoints: 15658, recorded as 15660 (within 0.02)
           fail power_mw: 123.12, recorded as 120.15 (within 2.4)
   SIGNOFF FAIL hydraulic_engine (not signed off): 28 passed; failed: record

   PASS insertion delay clk   3.279 ns, limit 3.50 ns
   PASS skew clk              0.538 ns (2.741 to 3.279 ns), limit 0.60 ns
   PASS insertion delay pclk  0.782 ns, limit 3.50 ns
   PASS clock transition      0.470 ns worst of 19576 pins, 0 over the 0.50 ns limit
   FAIL trunk wiring          63 of 783 trunk nets off the rule, 0 not routed
   SCAN SHIFT PASS: 8 chains
   FOUR STATE PASS
   28 passed, 0 failed        (floorplan and scan targets)

The record held R25's figures. The relays, the 221 added delay cells and the
delay cell of the setup step raise clock power by 2.9 mW, and the endpoint
count of the reset exceptions falls by two (the document Hydraulic model
engine: constraints, section Counts and their source). The figures were
then written from this layout, in the same clone and build, by
``signoff run signoff/hydraulic_engine.toml --record``:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hydraulic_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

That run took 34 minutes, and runs/signoff.csv from it was committed
(commit 19d6d39).

R42: the clean make signoff with the record
===========================================

Commit 19d6d39, with the record of R41, was cloned into an empty folder and
``make signoff THREADS=4`` ran in 49 minutes. Its DEF equals R41's. The
sign-off passes every check, the record included, and the project's checks
give the same figures as on R41:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hydraulic_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS clock transition      0.470 ns worst of 19576 pins, 0 over the 0.50 ns limit
   FAIL trunk wiring          63 of 783 trunk nets off the rule, 0 not routed
   SCAN SHIFT PASS: 8 chains
   FOUR STATE PASS
   28 passed, 0 failed        (floorplan and scan targets)

make ends with exit status 2, because the trunk wiring check fails; that
check is the one open row of signoff/pending. The figures of R41 and R42 are
compared with R10 and R25 below. ``make views`` (179 s) and ``make
timing-reports`` (15 s) ran in R41's build, whose DEF R42 equals, and the
timing excerpts and the integration notes give their figures under R42.

=============================== ============ ============ ============
Figure                          R10          R25          R42
=============================== ============ ============ ============
Setup slack, worst mode, ss     +0.446 ns    +0.454 ns    +0.285 ns
Hold slack, ff_n40C_1v95        +0.028 ns    +0.011 ns    +0.066 ns
Clock-pin slew at typical       127 ps       140 ps       144 ps
Port registers' skew at ss      0.190 ns     0.184 ns     0.285 ns
Power at the workload           111.78 mW    120.15 mW    123.12 mW
Static IR drop                  0.05%        0.047%       0.047%
Cell area (um2)                 1,052,680    1,080,700    1,083,963
Timed / excepted endpoints      66,219 /     70,137 /     70,136 /
                                11,742       15,660       15,658
Global-route overflow [2]_      82 edges     89 edges     30 edges
clk insertion (own check)       3.386 ns     3.194 ns     3.279 ns
clk skew (own check)            0.549 ns     0.545 ns     0.538 ns
clk transition (own check)      0.634 ns     0.616 ns     0.470 ns
Trunk nets off the rule         38 of 1,149  14 of 528    63 of 783
=============================== ============ ============ ============

.. [2] Edges over on the summed layers of one direction only. Counted over
   every edge, R42's layout has 47 (48 tracks); see the record of R43.

Setup slack falls from +0.454 to +0.285 ns, at a register path inside the
property unit's corner-weight multiplier, and the port registers' spread
from the mean arrival grows from 0.184 to 0.285 ns, within its 0.5 ns limit.
Both follow the arrivals that the ECO stage's balance moved after the
relays; the paths were not traced one by one.

Release run
===========

``signoff run signoff/hydraulic_engine.toml --release`` then ran once on the
layout and build of R42, in a folder of its own (33 minutes):

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS hydraulic_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release bars found no open item among the command's own checks. The one
row of signoff/pending, the trunk wiring, is a project check that the
command does not run, so the release verdict does not cover it.
