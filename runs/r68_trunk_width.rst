==============================================================
R68: the trunk rule's width given back by the ECO stage
==============================================================

On R61's layout the project's trunk wiring check fails on 63 of 783 trunk
nets. The router writes part of a rule net's wire at the default width
near pins and where it could not keep the rule's spacing, and keeps no
request to stop (tools/README.rst, section Router behaviour met on this block; R12). From commit
22be724 the ECO stage, after the detour step, gives the rule's width back
to that wire on the routed database (flow/trunk_width.tcl, section Trunk
width of flow/eco.tcl):

- every segment of a trunk net on met3 or met4 that lies between two
  points of one path and has no rule is encoded again with the net's rule
  on its layer, in a path of its own; pieces that end on a via stay as
  they are;
- the router's own rule check (``detailed_route -check_only``) then judges
  the result; each violation takes back the widened segments of the nets
  that it names on its layer within 1 um of it, or all of a named net's
  where none is near, round by round, until the check reports none (at
  most 12 rounds, after which every wire goes back as routed);
- fill is made again and both corners extracted; the step is a trial and
  is kept only if no check of the ECO fails after it.

The encoding was first tried outside the flow on R61's final database: an
encoding with nothing widened gave a DEF equal to R61's for all 63 nets,
and the project's clock check on the widened DEF read 36 of 783.

make signoff
============

``make signoff`` on a clean clone of commit 22be724, with an empty build
folder, HOME empty and THREADS=4, took 48 minutes. The ECO stage's repair
rounds and detour step read as in R61 (four rounds; net1713 and net27024
routed again, none left over the threshold). The trunk width step:

.. code-block:: text

     trunk width round  1: 2199 segments widened, 120 rule violations
     trunk width round  2: 2063 segments widened,   1 rule violations
     trunk width round  3: 2062 segments widened,   0 rule violations
   trunk wire segments given the rule's width               2062
     on trunk nets                                           378
     segments left at the default width                      137
   timing, after the trunk width, extracted
     ss_100C_1v60   setup  WNS     0.085 ns  TNS       0.000 ns
     ff_n40C_1v95   hold   WNS     0.065 ns  TNS       0.000 ns
   router violations                                           0
   failing setup checks after the ECO                          0
   failing hold checks after the ECO                           0
   failing limits checks after the ECO                         0
   failing clock checks after the ECO                          0
   failing transition checks after the ECO                     0

The sign-off command ended SIGNOFF PASS with 29 checks, the record 17 of
17 within 2% of the recorded figures:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 256 s
   PASS  slack        45 of 45 items passed, 262 s
   PASS  clocks       16 of 16 items passed, 431 s
   PASS  routing      6 of 6 items passed, 663 s
   PASS  lvs          11 of 11 items passed, 1263 s
   PASS  drc          3 of 3 items passed, 1922 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hydraulic_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup slack is +0.283 ns (R61: +0.285 ns), hold slack +0.067 ns at
ff_n40C_1v95, power 123.12 mW at the workload (an estimate), IR drop
0.842 mV, 70,136 endpoints timed and 15,658 excepted, no router violation
and no DRC fault. The project's checks on the same layout:

.. code-block:: text

   PASS insertion delay clk                3.280 ns, limit 3.50 ns
   PASS skew clk                           0.538 ns (2.741 to 3.280 ns), limit 0.60 ns
   PASS insertion delay pclk               0.782 ns, limit 3.50 ns
   PASS clock transition                   0.456 ns worst of 19576 pins, 0 over the 0.50 ns limit, 0 without a transition
   PASS trunk rule assigned                0 of 783 trunk nets without a rule of met3 0.60/0.60 um, met4 0.60/0.60 um
   FAIL trunk wiring                       36 of 783 trunk nets off the rule, 0 not routed
   SCAN SHIFT PASS: 8 chains
   FOUR STATE PASS
   28 passed, 0 failed

Insertion margin is 0.220 ns and hold at ff_n40C_1v95 +0.067 ns; the
wider wire adds 1 ps to the latest clk arrival.

``scripts/route_detours.py`` on R68's final DEF lists the same signal
wiring as on R61: no net over four times its half-perimeter (largest
ratio 3.16, net23758, 67.3 um), and the most wire beyond a half-perimeter
861.9 um (net20994). ``scripts/exception_endpoints.tcl`` reads the same
counts as on R61 (35,069 and 35,067 endpoints timed, 190 and 15,464 under
exceptions, no register path within one clock excepted), and
``tests/clock/run_bad_input.sh`` passes on R68's layout (both bad inputs
fail as listed; the narrowed net takes the count from 36 to 37).

The 36 nets left
================

The check's list (build/checks/clock/check.log) splits into two classes:

- 17 nets with wire off met3 and met4 only, 1.22 to 10.46 um a net
  (clk_head_7_net the most), and one, clk_region_59_net, with 2.72 um off
  the layers and 1.93 um narrow. These are met1 and met2 pieces between a
  cell pin and the via stack up to met3, where the router lands the stack
  beyond the check's pin-access reach of 1.5 um. The step does not touch
  them: it widens only trunk-layer wire.
- 18 nets with narrow trunk-layer wire only, 1.10 to 30.36 um a net
  (clk_root_9_net the most). These hold the 137 segments that the rule
  check would not let widen: a wide segment there breaks the spacing to a
  power-grid via pad on met3 or to a neighbouring signal wire, so the
  router tapered it for want of room.

Hand-off and release
====================

``make views``, ``make timing-reports`` and ``make picture`` then ran in
the same build (VIEW_RUN=R68). The abstract, its reading in OpenROAD, both
SDC files read alone and the pin order pass as in R61 (function setup
+0.086 ns, shift setup +20.696 ns on the views' own timing). The model
table moves by at most 2 ps from R61's; the routed picture is the same
image as R61's.

``signoff run signoff/hydraulic_engine.toml --release --out
build/signoff_release`` on the same build then ended SIGNOFF PASS with 29
checks and the record 17 of 17 (39 minutes), with the same figures. It
does not run the project's own checks, whose results are those of make
signoff above.
