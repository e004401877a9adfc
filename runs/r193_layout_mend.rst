==============================================================================
R193 to R237: the cam-phase layout mended, rail feeds, trunk nets, via landing
==============================================================================

The layout of the pump unit's cam phase (R192) ended the global route
stage at 385 gcell edges (641 tracks) over the adjusted capacity, and the
project's clock check failed on 79 of 800 trunk nets. The layout of the
RTL before the cam phase had ended at 2 edges and 45 of 715 trunk nets
(R163, R178). Commit d6bec4b had raised the global route stage's stop to
500 edges so that R192's route could pass. These runs restore the stop,
look for the causes on the present netlist (83,708 cells), and carry the
mended flow through the record and a clean ``make signoff``.

Unless named otherwise, each run is ``make global_route THREADS=4`` on a
copy of the present tree, or the global route stage alone on a clock tree
database of an earlier run, judged at the end of that stage
(build/pd/reports/global_route.txt). Setup is at ss_100C_1v60 on global
route wires after the stage's repair.

The stop restored (R193 to R195)
================================

Commit 0951592 sets overflow_edge_limit back to 200. On R192's layout the
flow then stops at the global route stage (385 edges), as R180 did with
467. Three more placement draws of the same flow did no better:

==== ===== ============= ============= =================================
Run  Seed  First route   End of stage  Note
==== ===== ============= ============= =================================
R193 11    157           3,906         the last spreading rounds ran
                                       away, stopped by hand at round 26
R194 12    94            54 (91)       setup +0.019 ns
R195 13    2,097         619 (1,041)   setup -1.020 ns, stage stopped
==== ===== ============= ============= =================================

Rail feeds across the core (R196 to R204)
=========================================

Each met4 strap meets every met1 rail of its net through a via stack whose
met2 and met3 pads take tracks from the gcells that hold the strap. Only
the area band fed its rails at every fourth strap. Thinning the stacks over
the whole core at the start of the global route stage leaves the placement
as it was, so the same clock tree database can be routed with and without
it (the stage alone, counts as edges and tracks at the end of the stage):

==== ============== ============== ============ ============ ==========
Run  Tree           Stacks kept    First route  End          Setup ns
==== ============== ============== ============ ============ ==========
R192 seed 7         every one      893          385 (641)    +0.398
R196 seed 7         every second   301          161 (257)    +0.473
R197 seed 7         every fourth   170          105 (173)    +0.404
R198 seed 7         every eighth   200          169 (286)    +0.444
R194 seed 12        every one      94           54 (91)      +0.019
R199 seed 12        every fourth   91           24 (36)      +0.026
R200 seed 12        every eighth   109          30 (34)      +0.274
==== ============== ============== ============ ============ ==========

Every fourth strap gives the router 49,000 more tracks on met2 (11%) and
48,000 on met3 (12%); every eighth adds 1% to that and routes no better.
Commit 29d3bed keeps every fourth strap of each net across the core
(flow/stage_tools.tcl, thin_rail_feeds). A rail piece between macros or
keep-outs that would lose every feed keeps all of its own. Three draws of
seeds 13 to 16 on that flow ended at 78 edges (seed 14, setup -0.029 ns,
R202) and 120 (seed 16, -0.041 ns, R204), and seeds 13 and 15 drew
placements of 1,425 and 897 edges after the first route (R201, R203).

On R197's layout the hot spots left were band N west of the mouth of the
channel between u_bulk_even and u_bulk_odd (61 edges, 9 more above the
mouth) and the west end of band N (10). The nets over them join logic of
the orifice pipes, the property unit and the volume unit that the placer
put in band N with logic in band P, and every one of them turns down the
channel mouth. Band N held 3,153 cells after global placement.

Band N at half its sites (R205 to R215)
=======================================

Commit 4009914 puts a partial keep-out of 50% over band N while the
placer spreads, at global placement and at the incremental placement of
the detail place stage, and takes it out after each. Band N then holds
1,592 cells after global placement (seed 7).

==== ===== ============ =========== ========== ================================
Run  Seed  First route  End         Setup ns   Note
==== ===== ============ =========== ========== ================================
R205 7     92           26 (47)     +0.351     105 without the keep-out (R197)
R206 12    429          12 (17)     -1.020     24 without it (R199)
R207 8     243          17 (17)     +0.514
R208 9     1,713        ..          ..         stopped after the first route
R209 14    923          251 (342)   -1.747     the stage stopped
R210 10    300          56 (61)     +0.362
R213 16    739          ..          ..         stopped after the first route
R214 17    1,435        ..          ..         stopped after the first route
R215 18    1,374        ..          ..         stopped after the first route
==== ===== ============ =========== ========== ================================

On the two draws that can be compared the keep-out lowers the count, and
it is kept. The edges left on R207 are each one track over, 13 of the 17
in the gcell columns of kept rail stacks (x = 1,028 to 1,042 um north-east
of the cam memory and x = 462 to 469 um at the east end of the area band).
Two probes of that cause were not kept: kept stacks staggered from rail to
rail, so that no column keeps them all, ended at 19 and 40 edges on the
trees of R207 and R205 (R211, R212); and the stacks taken out of the
gcells of the edges left at the end of the stage, followed by two more
routes of the nets over them, took R207 from 17 to 13 edges (R222). The
router's count fell by four only, the step adds a further change of the
grid at the very end of the stage, and it was not kept.

Trunk nets routed again (R216 to R221)
======================================

The trunk wiring check fails mostly on met1 and met2 pieces between a
trunk net's pin (the A pin of a clkbuf_4 leaf buffer or an inverter of the
tree in most cases) and its via stack up to met3, which the router lands
0.95 to 1.70 um farther than the check's 1.5 um reach, and on segments
that the router tapered. On R205's first detailed route 59 of 534 trunk
nets are off the rule; its ECO rounds add the balance's delay cells and
route the changed clock nets again, and 85 of 814 are off the rule at the
end (R205).

R216 routed the nets off the rule again alone on R205's databases, with
every other wire in place, outside the flow:

=============================== =========== ============ ===============
Database                        Before      One pass     Two passes
=============================== =========== ============ ===============
R205 first detailed route       59 of 534   39           37
R205 final                      85 of 814   56           ..
=============================== =========== ============ ===============

The second pass on the first route added 41 ps to the latest clk arrival,
and the pass on the final database left clk skew at 0.629 ns and four
clock pins over 0.5 ns of transition. Commit 6118be2 therefore routes the
trunk nets off the rule again once after the first detailed route, ahead
of the ECO rounds, whose balance then works on that wire, and once more at
the end of the ECO stage as a trial kept only if no ECO check fails.

- R217, R207's global route: 44 off the rule after the first route, 29
  after the pass; 83 of 950 after the ECO rounds, the last pass (62) taken
  back on four failing clock checks, 60 after the trunk width step. Every
  ECO check passes.
- R218, R205's global route: 59 and 36; 95 after the rounds, the last pass
  (64) taken back on three failing checks; stopped before the clock check.
- R219 and R220 routed the trunk nets off the rule again inside every ECO
  round as well (R217's and R206's routed databases): the rerouted trunks
  grew longer from round to round and the rounds ended with the latest clk
  arrival at 3.535 and 3.679 ns, over the 3.5 ns insertion limit, so the
  rounds do not route trunk nets again.
- R221, R206's routed database with the flow of commit 6118be2: the rounds
  took the latest clk arrival from 3.440 ns after round 1 to 3.714 ns after
  round 6, over the insertion limit; stopped there. Seed 12 is not used.
- R223, R217's routed database with the last pass followed by up to two
  ECO rounds before it is judged: after the first such round clk read
  2.753 to 3.513 ns with hold, limit and skew checks failing; stopped in
  the second round and not kept.

The mended layout (R224 to R226)
================================

R224 is ``make gds THREADS=4`` with an empty HOME on a clone at commit
6118be2 with seed 8, the flow of commit d5605bf, on the present synthesis.
Its global route is byte for byte R207's and its detailed route and ECO
stage give R217's figures. Its build became the working tree's, where
``make gds`` at d5605bf finds nothing to redo. The project's checks on it:

.. code-block:: text

   PASS insertion delay clk                3.354 ns, limit 3.50 ns
   PASS skew clk                           0.541 ns (2.812 to 3.354 ns), limit 0.60 ns
   PASS insertion delay pclk               0.799 ns, limit 3.50 ns
   PASS clock transition                   0.476 ns worst of 20092 pins, 0 over the 0.50 ns limit, 0 without a transition
   PASS trunk rule assigned                0 of 950 trunk nets without a rule of met3 0.60/0.60 um, met4 0.60/0.60 um
   FAIL trunk wiring                       60 of 950 trunk nets off the rule, 0 not routed
   SCAN SHIFT PASS: 8 chains
   FOUR STATE PASS
   28 passed, 0 failed

``signoff run --record --out build/signoff_record`` on it (R225, 41
minutes, empty HOME) ended SIGNOFF PASS with 29 checks and wrote
runs/signoff.csv (commit 895cac8). The table compares it with the record
of R192's layout.

=============================== ================ ================
Figure                          R191 (R192)      R225
=============================== ================ ================
Global route, edges (tracks)    385 (641)        17 (17)
Trunk nets off the rule         79 of 800        60 of 950
Setup, worst of both modes      +0.398 ns        +0.581 ns
Hold at ff_n40C_1v95            +0.063 ns        +0.062 ns
Clock insertion, skew           3.461, 0.549 ns  3.354, 0.541 ns
Clock-pin slew at tt_025C_1v80  145.93 ps        133.18 ps
Power at the workload           124.68 mW        125.19 mW
Static IR drop                  0.047%           0.123% (2.22 mV)
Cell area                       1,099,010 um2    1,093,350 um2
Wire length                     5.58 m           5.44 m
Endpoints timed, excepted       70,459, 15,710   70,538, 15,788
=============================== ================ ================

The static drop rises with the rail feeds at every fourth strap, and stays
far under the 3% limit.

R226 is ``make signoff THREADS=4`` on a clean clone of commit 895cac8 with
an empty build folder and an empty HOME (68 minutes). Its final.def and
final.v are byte for byte R224's. The sign-off command ends SIGNOFF PASS
with 29 checks, the record 17 of 17; its lock check is not applicable
there, since the clone lies outside the project's folder, and ``signoff
lock`` in the working tree ends LOCK PASS.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 287 s
   PASS  slack        45 of 45 items passed, 294 s
   PASS  clocks       16 of 16 items passed, 510 s
   PASS  routing      6 of 6 items passed, 792 s
   PASS  lvs          11 of 11 items passed, 1509 s
   PASS  drc          3 of 3 items passed, 2413 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hydraulic_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's checks read as on R224: insertion, skew, transition, scan
shift through every chain, four-state outputs and the 28 floorplan and scan
targets pass, and trunk wiring fails on 60 of 950 trunk nets, so make exits
2. Both open items stay in signoff/pending with these figures.

Trunk nets after R226 (R227 to R232)
====================================

On R226's layout 52 of the 60 trunk nets off the rule fail on met1 or met2
pieces between a pin and a via stack. Four probes looked for what keeps the
stacks away from the pins, on R224's databases:

==== ============================================ ================== ======================================
Run  Change                                       Off the rule       Note
==== ============================================ ================== ======================================
R227 every net but the trunk held back in a first 53 of 474 alone,   the ECO stage ended at 59 of 851
     detailed route, the rest routed in a second  30 after the pass
R228 the trunk nets named to be routed first,     as R224            the first route byte for byte R224's
     in the first route and in each ECO round
R229 signal wires within 1.5 or 2.5 um of the     50 and 51 of 950   moved trunk wires add 11 and 17 nets,
     off-rule pieces taken out, the 60 nets                          clk skew 0.585 and 0.594 ns
     routed again first
R230 the 60 routed again alone with vias held     60 of 950          50 without it
     inside the pins up to met3
==== ============================================ ================== ======================================

The trunk alone leaves as many nets off the rule as the whole design, so
the misses come from the trunk's own wires. Most are the input of a tree
inverter or delay cell whose output net is a trunk net too. The two pins
lie a few microns apart, and with double width and spacing only every
second met3 track can carry one of the two nets past them. Where the output
takes the track over the pins, the input's via stack lands two or three
tracks away. On R227's clk_sector_4 (inv_6), the output rises to met3 at
y = 506.94 um beside its pin, and the input's met2 runs from its pin
(y = 506.995 to 507.245 um) up to met3 at 508.98 um, 1.735 um past the
pin, where the track at 508.30 um lies within reach.

Commit 4fc97a8 adds a step at the end of the ECO stage that moves such a
via stack to a met3 track within reach on the routed database, with a met3
joint at the rule's width back to the old place or with the whole met3
piece and the met4 end moved along, and lets the router's rule check judge
each move (flow/trunk_width.tcl, section Via landing). A move that touches
a violation tries the next form or track. Like the width step it is a
trial kept only if no ECO check fails. On R224's final database alone
(R231) it took the count from 60 to 50 with the whole piece moved, to 49
with the joint as a second form, and to 44 with the joint also where the
met3 runs on past the via. In the ECO stage on R224's detailed route
(R232) the trial is kept:

.. code-block:: text

   via stacks moved within the pin-access reach               21
   trunk nets off the rule before, after                   60 44

No router violation is left, and clk insertion (3.354 ns), skew (0.541 ns)
and transition (0.476 ns) stay as they were.

Rail stacks at the first route's edges (R233, R234)
===================================================

The kept rail stacks were taken out of the gcells of the first route's 243
edges over capacity, where their rail piece kept another, and the first
route was made again (R233, the global route stage alone on R224's tree).
The router then saw the freed tracks: 175 stack shapes out, 142 edges
after the new first route and 12 (12 tracks) at the end, setup +0.443 ns.
With the gcells within 7 um as well (690 shapes) the stage ended at 15 edges
with setup at -0.170 ns. Carried through the detail route and ECO stages
(R234), the 12-edge route needed six ECO rounds, which left clk at 2.876
to 3.523 ns, over the 3.5 ns insertion limit, with a skew of 0.647 ns and
77 of 1,060 trunk nets off the rule. The change is not kept.

The layout with via landing (R235 to R237)
==========================================

R235 is ``make gds THREADS=4`` with an empty HOME in the working tree, with
the flow of commit 4251852, which also names flow/trunk_width.tcl among
the inputs of the detail route stage, since that stage sources it. The
stages from the clock tree on ran again. The global and detailed routes
are byte for byte R224's, the ECO stage keeps the via landing as in R232,
and final.v is byte for byte R224's, since only wires moved. The project's
clock check on it reads:

.. code-block:: text

   PASS insertion delay clk                3.354 ns, limit 3.50 ns
   PASS skew clk                           0.541 ns (2.812 to 3.354 ns), limit 0.60 ns
   PASS clock transition                   0.476 ns worst of 20092 pins, 0 over the 0.50 ns limit, 0 without a transition
   FAIL trunk wiring                       44 of 950 trunk nets off the rule, 0 not routed

Scan shift through every chain, four-state outputs and the 28 floorplan and
scan targets pass. ``signoff run --record --out build/signoff_record`` on
it (R236, 43 minutes, empty HOME) ended SIGNOFF PASS with 29 checks and
wrote runs/signoff.csv (commit 6f62eda). The table compares it with the
record of R224's layout.

=============================== ================ ================
Figure                          R225             R236
=============================== ================ ================
Global route, edges (tracks)    17 (17)          17 (17)
Trunk nets off the rule         60 of 950        44 of 950
Setup, worst of both modes      +0.581 ns        +0.561 ns
Hold at ff_n40C_1v95            +0.062 ns        +0.062 ns
Clock insertion, skew           3.354, 0.541 ns  3.354, 0.541 ns
Clock-pin slew at tt_025C_1v80  133.18 ps        133.18 ps
Power at the workload           125.19 mW        125.21 mW
Static IR drop                  0.123% (2.22 mV) 0.123% (2.22 mV)
Cell area                       1,093,350 um2    1,093,350 um2
Wire length                     5.44 m           5.44 m
=============================== ================ ================

The moved wires cost 20 ps of setup in sign-off's timing and nothing
elsewhere.

R237 is ``make signoff THREADS=4`` on a clean clone of commit 6f62eda with
an empty build folder and an empty HOME (58 minutes). Its final.def and
final.v are byte for byte R235's. The sign-off command ends SIGNOFF PASS
with 29 checks, the record 17 of 17, and ``signoff lock`` in the working
tree ends LOCK PASS.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 654 s
   PASS  lvs          11 of 11 items passed, 1260 s
   PASS  drc          3 of 3 items passed, 1928 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hydraulic_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's checks read as on R235, and trunk wiring fails on 44 of 950
trunk nets, so make exits 2. On R227's final database the via landing had
stopped the step on a violation box that the router's report wrote with
spaces inside the brackets. Commit 90b9b7f reads that form too (59 to 38 of
851 trunk nets there), and ``make gds`` at it writes R235's final.def and
final.v again (R238).

Findings
========

- Restored, the overflow limit stops the flow on R192's layout, as it did
  on R180's.
- Rails fed at every fourth met4 strap across the core give the router 11%
  more met2 and 12% more met3, and on the same trees the stage ends at a
  quarter to a half of the edges. Band N at half its sites while placing
  lowers the count further on the draws that can be compared.
- The count left (17 on seed 8, 12 to 56 on others) lies mostly in the
  gcell columns of the kept rail stacks, one track over each. Stacks taken
  out where the first route overflows end seed 8's tree at 12 edges, but
  the layout that follows misses the insertion limit. The count is over
  the 2 edges listed before the cam phase, and the overflow item stays open.
- Trunk nets routed again alone after the first detailed route halve the
  nets off the rule there (44 to 29 on seed 8), but the ECO rounds bring
  the count back to 83, and a pass after them moves the clock arrivals
  past the ECO stage's bounds.
- Most of the rest are via stacks that the router lands a track or two
  beyond the check's reach beside the cell's own output net. Moved on the
  routed database under the router's rule check, they take the layout to
  44 of 950 trunk nets, within the 45 listed before the cam phase. The
  check still fails, since its target is zero, and the trunk item stays
  open with that figure.
