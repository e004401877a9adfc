===============================================================
R176 to R179: a hold margin at the fast corner in the ECO stage
===============================================================

R163 signed off with +0.007 ns of hold slack at ff_n40C_1v95 (R152:
+0.061 ns, R68: +0.067 ns), listed as a weakness: a small change of the
layout, or a chip top that times the block flat, can turn it negative.
These runs find where the margin went, add a hold step to the ECO stage,
and carry the layout through the record, a clean ``make signoff`` and the
release run.

Where the margin went
=====================

The ECO stage's report of R163 (build/pd/reports/eco.txt) reads hold at
ff_n40C_1v95 on its own extraction round by round: +0.079 ns on the routed
database, -0.010 ns after round 1 (the transition repair's relays and
faster clock cells), +0.058 ns after round 2 (its hold repair at zero
margin), +0.002 ns after round 3 and after round 4. Round 3's setup repair
by leaf gave the clock-gate copy ``g_pipe[1].u_gate_pipe.u_cell_copy_255``
a delay cell for a late endpoint of its registers; the later clock at that
leaf costs the paths captured there their hold slack, and since no hold
check failed after it, no round repaired hold again. The rounds repair
hold to zero and end as soon as nothing fails, so what the routed balance
and the setup repair by leaf move after the last hold repair stays.

The step (R176)
===============

From commit 6b62062 the ECO stage runs one more round after the clock-pin
edge step where the fast corner's hold slack on its own extraction is
under ``eco_hold_margin`` (0.03 ns, flow/closing_settings.tcl): a hold
repair with that margin and no other repair, routing and extraction as in
the rounds (flow/eco.tcl, section Hold margin). It is a trial, kept only if
the hold slack rises and no check of the ECO fails after it. The margin
leaves room for a chip top that times the block flat and for the
difference between the stage's extraction and sign-off's (+0.002 against
+0.007 ns on R163).

R176 is ``make gds`` on the present build at commit 6b62062, THREADS=4 and
an empty HOME; it redid the stages from the clock tree on, since the
settings file is one of their inputs. The clock tree, global route and
detailed route databases are byte for byte R163's, and the ECO stage's
rounds are R163's up to the new step. There, 3 endpoints lay under the
margin; the repair added 465 hold buffers and resized 16 cells (0.1% of
the cell area), padding other endpoints that meet hold narrowly too, as
the stage's hold repairs do in every round, and routed 892 nets again.
The stage's figures after it:

=============== ======================== =========================
Figure          Before the step (R163)   After the step (R176)
=============== ======================== =========================
Setup, ss       +0.005 ns                +0.004 ns
Hold, ss        +0.242 ns                +0.440 ns
Hold, ff        +0.002 ns                +0.089 ns
Hold, tt        +0.069 ns                +0.184 ns
clk arrivals    2.725 to 3.231 ns        2.726 to 3.233 ns
=============== ======================== =========================

The trunk width step that follows widened 2,094 segments on 372 trunk nets
(188 left at the default width), no router violation and no antenna
violation remain, and every ECO check passes. The same step on a copy of
R163's routed database in a folder of its own gave the same final.def
byte for byte. The project's clock check on this layout reads clk
insertion 3.233 ns, skew 0.507 ns, clock-net transition 0.452 ns (all
pass) and trunk wiring 45 of 715 nets off the rule, R163's figures.

The record (R177)
=================

``signoff run --record --out build/signoff_record`` on R176's layout ended
SIGNOFF PASS with 28 checks in 36 minutes and wrote runs/signoff.csv
(commit bb73377): setup +0.227 ns, hold +0.089 ns at ff_n40C_1v95 (the
worst path ``g_pipe[1].u_orifice_pipe.u_g.pp_low[2]`` to
``...u_g.product[2]``, also the worst at ss and tt), 122.82 mW
(122.79 mW in R163), cell area 1,084,605 um2 (1,082,800), 70,137
endpoints timed and 15,660 excepted, the register clock-pin slew at
tt_025C_1v80 136.49 ps, the port registers 0.276 ns from the mean clk
arrival at ss.

The clean make signoff (R178)
=============================

``make signoff`` on a clean clone of commit bb73377 with an empty build
folder and an empty HOME (THREADS=4) ran in 60 minutes. Its final.def is
byte for byte R176's. The sign-off command ended:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 708 s
   PASS  routing      6 of 6 items passed, 818 s
   PASS  lvs          11 of 11 items passed, 1514 s
   PASS  drc          3 of 3 items passed, 2216 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hydraulic_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and the project's checks on the same layout:

.. code-block:: text

   PASS insertion delay clk                3.233 ns, limit 3.50 ns
   PASS skew clk                           0.507 ns (2.726 to 3.233 ns), limit 0.60 ns
   PASS insertion delay pclk               0.784 ns, limit 3.50 ns
   PASS skew pclk                          0.014 ns (0.770 to 0.784 ns), limit 0.60 ns
   PASS clock transition                   0.452 ns worst of 19439 pins, 0 over the 0.50 ns limit, 0 without a transition
   FAIL trunk wiring                       45 of 715 trunk nets off the rule, 0 not routed
   SCAN SHIFT PASS: 8 chains
   FOUR STATE PASS
   28 passed, 0 failed

with R177's figures: setup +0.227 ns, hold +0.089 ns at ff_n40C_1v95,
0.267 ns of insertion margin (R163: +0.232 ns, +0.007 ns, 0.267 ns),
122.82 mW. make exits 2 on the trunk wiring check alone, whose 45 nets are
R163's.

The release run (R179)
======================

``signoff run signoff/hydraulic_engine.toml --release`` ran once on the
layout of R178, in the same clone and build with an empty HOME, and ended
in 36 minutes:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 678 s
   PASS  routing      6 of 6 items passed, 944 s
   PASS  lvs          11 of 11 items passed, 1388 s
   PASS  drc          3 of 3 items passed, 2131 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hydraulic_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable there, since the clone lies outside the
project's folder and finds no locked limits beside it; ``signoff lock`` in
the project folder passes. The run does not run the project's own checks,
whose results are those of R178 above. No release was made from this
layout: the hand-off views, timing reports and integration notes stay
those of release 1.3 (R68) and were not rebuilt on it.
