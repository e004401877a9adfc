==============================================================
R61: the detours routed again by the ECO stage, make signoff
==============================================================

The probe of R52 found that detailed routing on R42's layout leads two
nets of the area band, net1713 and net27024, about 1.6 mm round an area
memory, though their pins lie 205 and 213 um apart (record R52 to R60,
section Detours on R42). From commit 4e01cd6 the ECO stage ends with a
step of its own: a net whose routed wire is over four times the
half-perimeter of its pins and more than 500 um beyond it is routed again,
its wire taken off and its guide made anew, with detailed routing routing
it ahead of the others (flow/eco.tcl, section Detours). The step is a
trial; it is kept only if fewer such nets remain and no check of the ECO
fails after it, and otherwise the design goes back to what it was. Nets
whose pins face each other across a memory go round it by need, at up to
2.93 times their half-perimeter on R42's layout, so the threshold of four
leaves them alone; the largest ratio of a short net there is 3.16 (67 um,
146 um beyond). The branch that takes the trial back has not run yet: in
both runs below the trial was kept.

Trial on R43's routed database
==============================

The ECO stage was first run alone on R43's detailed route database (R42's
layout, THREADS=4). Its four repair rounds were those of R43. The step
then found the two nets, routed them again with 40 router markers on the
first pass and none after the fourth, and left no net over the threshold.
Flow timing on extracted wires stayed at setup +0.086 ns and hold +0.065
ns at ff_n40C_1v95, and the clk arrivals at 2.741 to 3.279 ns; the router
reported no violation and no antenna fault.

make signoff
============

``make signoff`` on a clean clone of commit 4e01cd6, with an empty build
folder, HOME empty and THREADS=4, took 52 minutes. Its databases up to
the detailed route stage and its routed netlist equal R50's (R42's layout) byte for byte;
only the ECO stage's final wires differ. The sign-off command ended
SIGNOFF PASS with 29 checks, the record 17 of 17 within 2% of the
recorded figures:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 337 s
   PASS  slack        45 of 45 items passed, 345 s
   PASS  clocks       16 of 16 items passed, 613 s
   PASS  routing      6 of 6 items passed, 921 s
   PASS  lvs          11 of 11 items passed, 1299 s
   PASS  drc          3 of 3 items passed, 1885 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hydraulic_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup slack is +0.285 ns, hold slack +0.066 ns at ff_n40C_1v95, power
123.11 mW at the workload (an estimate), 70,136 endpoints timed and
15,658 excepted, no router violation and no DRC fault, as in R50. The
project's checks on the same layout:

.. code-block:: text

   PASS insertion delay clk                3.279 ns, limit 3.50 ns
   PASS skew clk                           0.538 ns (2.741 to 3.279 ns), limit 0.60 ns
   PASS insertion delay pclk               0.782 ns, limit 3.50 ns
   PASS clock transition                   0.456 ns worst of 19576 pins, 0 over the 0.50 ns limit, 0 without a transition
   FAIL trunk wiring                       63 of 783 trunk nets off the rule, 0 not routed
   SCAN SHIFT PASS: 8 chains
   FOUR STATE PASS
   28 passed, 0 failed

The trunk wiring fails on the same 63 nets as in R42 (up to 35.12 um a net
below the rule's width, clk_root_9_net, and up to 10.46 um off met3 and
met4, clk_head_7_net), so make exits 2 after SIGNOFF PASS. The clock
transition is 0.456 ns where R42 read 0.470 ns. Insertion margin is
0.221 ns and hold at ff_n40C_1v95 +0.066 ns, as in R42.

``scripts/route_detours.py`` on R61's final DEF: no net is over the
threshold; the most wire beyond a half-perimeter is 861.9 um (net20994,
446 um between pins on either side of u_density_even), and the band
between the area memories carries 216 nets at x = 450 um, the two
rerouted among them. The global route stage is R43's: 47 gcell edges (48
tracks) over the adjusted capacity stay open.

Hand-off and release
====================

``make views``, ``make timing-reports`` and ``make picture`` then ran in
the same build. The abstract, its reading in OpenROAD, both SDC files read
alone and the pin order pass as in R42 (shift setup +20.695 ns where R42
read +20.696 ns). The LEF and both SDC files equal those written from R50's
layout; the timing models differ on four pins by at most 17 ps at
ss_100C_1v60 (scan_out[0], scan_out[1], crank_metering[5],
crank_angle[11]) and on the early clock-tree arc of clk by 9 ps, and the
minimum period of the clk model stays at 12.41 ns. The timing reports and
the model comparison are in timing_reports.rst and the integration notes.

``signoff run signoff/hydraulic_engine.toml --release --out
build/signoff_release`` on the same build then ended SIGNOFF PASS with 29
checks and the record 17 of 17 (29 minutes), with the same figures (setup
+0.285 ns, hold +0.066 ns, power 123.11 mW). It does not run the project's
own checks, whose results are those of make signoff above.
