===========================================================
R180 to R192: the layout of the pump unit's cam phase
===========================================================

Commit 71024dc carries the cam phase of the pump unit from frame to frame,
so that the cam turns CAM_RATIO times per engine cycle across the wrap of
the crank angle. The RTL of commit e17fe24 formed the cam from each
frame's crank angle alone and started it again at every wrap when the
ratio was not a whole number. Run pump_stroke, with the cam wrap cases of
commit a8c77ec as its second and third case, failed on that RTL:

.. code-block:: text

   BENCH FAIL frame 88 of tests/cases/cam_wrap_fast.hex differs: combustion_rail_pressure
   got 0x32003a expected 0x320000; sensor_pressure got 0x7739 expected 0x7738;

The repair adds 44 flip-flops (the 28-bit phase and the previous crank
angle) and a subtractor and multiplexers in front of the pump step's shared
multiply-add. Synthesis gives 83,708 cells where e17fe24 gave 83,276. These
runs take that netlist through the flow, find why the ECO stage no longer
settled, and carry the layout through the record and a clean ``make
signoff``.

The first layouts (R180 to R184)
================================

R180 is the present flow at seed 7 on the new netlist, THREADS=4. The
global route stage ended at 467 gcell edges (703 tracks) over the adjusted
capacity, all with free tracks, and stopped the flow at its limit of 200.
Its edges lay in the north margin above u_bulk_even and the mouth of the
channel beside it (127), in the logic field north-east of the cam memory
(about 230), at both ends of band N (77) and a few in the area band. The
last spreading rounds lowered the count from 891 to 467 in 31 rounds and
no further.

Seeds 8 to 10 (R182 to R184) drew other placements of the same netlist, to
see whether the change was a draw. Each ran the flow with the limit lifted
in a folder of its own. The logic field north-east of the cam memory is
crowded in all of them.

==== ===== ================ ========== ==================== ======================
Run  Seed  Global route     Setup,     End of the ECO stage clk arrivals at the end
           edges (tracks)   routed
==== ===== ================ ========== ==================== ======================
R181 7     467 (703)        +0.101 ns  setup -0.061 ns,     3.118 to 3.748 ns
                                       skew, transition
R182 8     384 (463)        -0.121 ns  stopped after round  3.235 to 3.929 ns
                                       6, setup -0.311 ns
R183 9     1,085 (2,980)    -4.429 ns  stopped in round 1   ..
R184 10    565 (784)        -0.102 ns  setup -0.023 ns,     2.946 to 3.553 ns
                                       skew 0.607 ns
==== ===== ================ ========== ==================== ======================

R181 is the detailed route and the ECO stage on R180's global route
database. Detailed routing cleared every edge and left no violation in
three minutes, as it did on R182 to R184. The ECO stage did not settle on
any of them. Its report (build/pd/reports/eco.txt) shows three causes in
R181:

- Round 1's transition repair gave relays to seven clk roots and one hub
  whose nets read 0.48 to 0.58 ns at their far pins, at the fastest cell of
  their chain. The relays delay the sinks behind them, and the latest
  arrival rose from 3.337 to 3.493 ns.
- The rounds repaired setup to zero, and each round's routing of the
  touched nets took it below zero again: -0.258, +0.003, -0.131, +0.007,
  -0.214 and -0.061 ns after rounds 1 to 6.
- The routed balance made cells above the latest leaves faster, which
  loads the hub nets that drive them. In R185 below, clk_hub_14 went over
  0.48 ns after round 3 and got a relay in round 4, and the latest arrival
  rose from 3.480 to 3.768 ns.

The changes (R185 to R188)
==========================

From commit d6bec4b:

- The repairs of the clock tree and global route stages keep 0.10 ns of
  setup margin (``setup_margin``, 0 before), and the ECO rounds' setup
  repair 0.05 ns (``eco_setup_margin``, 0 before), so that the slack lost
  to relays, balance and routing does not start another round.
- The routed balance makes a leaf, or a cell above the latest leaves,
  faster only while the net into it stays within 0.48 ns
  (``ct_input_net_slow`` in flow/clock_tree.tcl).
- The global route may end at up to 500 edges over the adjusted capacity
  before detailed routing (200 before).

==== ============================== ================ ========== ===========================
Run  Change                         Global route     Setup,     End of the ECO stage
                                    edges (tracks)   routed
==== ============================== ================ ========== ===========================
R185 seed 7, margins                385 (641)        +0.195 ns  every check passes, clk
                                                                3.224 to 3.772 ns
R186 R185's routed database,        385 (641)        +0.195 ns  every check passes, clk
     margins and the guard                                      2.912 to 3.461 ns
R187 seed 8, margins                42 (76)          -0.589 ns  skew fails, clk 3.222 to
                                                                3.791 ns
R188 seed 10, margins               697 (1,006)      +0.133 ns  stopped in round 2, setup
                                                                -0.274 ns after round 1
==== ============================== ================ ========== ===========================

R185 settles but ends over the specification's 3.5 ns of insertion delay.
R186 ends with setup +0.163 ns and hold +0.065 ns at ff_n40C_1v95 on the
stage's own extraction. One leaf keeps a clock pin over the stage's own
145 ps at tt_025C_1v80, under the specification's 150 ps. The guard leaves
clk_hub_14 at 0.487 ns after round 3, where it still gets a relay, but
the latest arrival then rises only to 3.493 ns. The project's clock check on
R186 reads clk insertion 3.461 ns, skew 0.549 ns and clock-net
transition 0.480 ns (all pass) and trunk wiring 79 of 800 trunk nets off
the rule (fails). Seed 7 stays the flow's seed.

Synthesis's own estimate now finds its latest path from the pump unit's
previous crank angle through the angle step into the shared multiply-add,
0.21 ns to spare (tools/logs/synthesis.txt). It is not among the paths that
limit the layout.

The record and the clean build (R190 to R192)
=============================================

R190 is ``make gds`` on the present build at commit d6bec4b, which redid
synthesis (the same netlist) and the stages from the clock tree on. Its
clock tree, global route and detailed route databases and its final.def
are byte for byte R185's and R186's. ``signoff run --record --out
build/signoff_record`` on it (R191, 39 minutes) ended SIGNOFF PASS with 29
checks and wrote runs/signoff.csv (commit deb112c):

=============================== ================ ================
Figure                          R178 (before)    R191
=============================== ================ ================
Setup, worst of both modes      +0.227 ns        +0.398 ns
Hold at ff_n40C_1v95            +0.089 ns        +0.063 ns
Power at the workload           122.82 mW        124.68 mW
Cell area                       1,084,605 um2    1,099,010 um2
Wire length                     5.30 m           5.58 m
Endpoints timed, excepted       70,137, 15,660   70,459, 15,710
Clock-pin slew at tt_025C_1v80  136.49 ps        145.93 ps
=============================== ================ ================

R192 is ``make signoff`` on a clean clone of commit deb112c with an
empty build folder and an empty HOME, THREADS=4 (52 minutes). Its
final.def and final.v are byte for byte R190's. The sign-off command ends
SIGNOFF PASS with 29 checks (the record 17 of 17). Its lock check is not
applicable there, since the clone lies outside the project's folder, and
``signoff lock`` in the working tree ends LOCK PASS. The project's checks:

.. code-block:: text

   PASS clock sinks                        12872 flip-flop and 14 SRAM clock pins, 0 not reached from a clock port
   PASS insertion delay clk                3.461 ns, limit 3.50 ns
   PASS skew clk                           0.549 ns (2.912 to 3.461 ns), limit 0.60 ns
   PASS insertion delay pclk               0.836 ns, limit 3.50 ns
   PASS skew pclk                          0.014 ns (0.822 to 0.836 ns), limit 0.60 ns
   PASS clock transition                   0.480 ns worst of 19699 pins, 0 over the 0.50 ns limit, 0 without a transition
   PASS trunk rule assigned                0 of 800 trunk nets without a rule of met3 0.60/0.60 um, met4 0.60/0.60 um
   FAIL trunk wiring                       79 of 800 trunk nets off the rule, 0 not routed

Scan shift through every chain, four-state outputs and the 28 floorplan and
scan targets pass. The trunk wiring check fails, so make exits 2, and the
row clock-trunk-wiring stays in signoff/pending with 79 of 800 nets. The
row global-route-overflow stays with 385 edges (641 tracks).
