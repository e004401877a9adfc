==========================================================================
R146 to R163: the clock-pin edge at the typical corner, routing again kept
==========================================================================

Routing the nets over the edges left again after each last spreading
round takes the global route stage from 17 gcell edges to 9 (R124, R144),
but its layout failed sign-off's clock-pin slew at tt_025C_1v80 on four
register clock pins, 151.5 ps against 150 ps (R145,
runs/r122_band_rail_feeds.rst), and the step was taken back. The ECO
stage mended clock-net transition at ss_100C_1v60 alone, against its own
0.48 ns target, which does not bound the edge at a register's clock pin at
the typical corner. These runs give the ECO stage that check, bring the
routing again back, and carry the layout through the record, a clean
``make signoff`` and the release run.

The four pins
=============

A probe on R144's final database, timed at tt_025C_1v80 on the kit's
nominal extraction rules, reads the worst pin,
``g_pipe[0].u_orifice_pipe.area_low_3[11]$_DFF_P_/CLK``, at 156.1 ps
(sign-off: 151.5 ps) and 0.265 ns at ss_100C_1v60 on the flow's maximum
extraction. Its leaf is the gate copy ``g_pipe[0].u_gate_pipe.u_cell_copy_1``,
an sdlclkp_2 that drives four registers over 77 um. The tree stage's
balance slows a leaf along its chain while its edge stays under 0.20 ns
at the slow corner on placement wires; once routed, that leaf reads
0.265 ns, under the ECO stage's 0.48 ns, so nothing mended it. The flow's
nominal extraction reads that pin about 3% above sign-off's.

The check in the ECO stage (R146 to R149)
==========================================

The ECO stage now times tt_025C_1v80 as a third corner, extracted with
the kit's nominal rules (flow/eco.tcl; the corner and its rules in
flow/closing_settings.tcl), and reads the edge at every load pin of every
leaf net there. A leaf with a pin over ``ct_typical_sink_slew`` is made one
step faster along its chain while that lowers its worst pin
(flow/clock_tree.tcl, section Clock-pin edge at the typical corner). Each
run is the ECO stage alone on R144's routed database (9 edges at global
route), THREADS=4, judged on the stage's own extraction.

=====  ================================================  ===========================  ================================
Run    Variant                                           clk arrivals at the end, ns  ECO checks at the end
=====  ================================================  ===========================  ================================
R146   140 ps, leaves mended within the repair rounds    2.735 to 3.260               hold -0.000 ns at ff_n40C_1v95
                                                                                      and one limit after six rounds
R147   145 ps, within the rounds; the routed balance     2.815 to 3.451 after round   clock (skew 0.636 ns), hold;
       and the setup repair by leaf held within it       4                            stopped in round 4
R148   145 ps, one round after the rounds, as a trial    2.727 to 3.260               all pass, the trial taken back:
                                                                                      setup -0.000 ns after it
R149   as R148, with up to two rounds after the edge     2.727 to 3.261               all pass; 0 leaves over 145 ps
       round while a check fails
=====  ================================================  ===========================  ================================

In R146 the first round made 10 leaves faster, and the rounds' routed
balance, which slows early leaves against the slow corner's edge alone,
left one, two and one more leaves over 140 ps after rounds 1 to 3, which
the next round mended again; the six rounds end with a hold miss of a
fraction of a picosecond at ff_n40C_1v95 and one limit. R147 keeps the balance and the setup repair by
leaf within the edge too (a leaf is slowed only while its pins stay
within it), and mends the edge in the first round: the rounds' clock
balance then does not settle. After round 3 the skew reads 0.624 ns, the
balance of round 4 inserts delay cells in front of 61 regions and 30
leaves, whose sector nets fall back to estimated wires, and the latest
arrival rises from 3.365 to 3.451 ns after routing. Mending the edge in the
rounds starts the balance again with every leaf it moves.

From R148 the rounds run as before and the edge is mended after them, in
one more round on the settled tree. On R144's routed database the rounds
settle in four (clk 2.727 to 3.260 ns) and six gate copies read over
145 ps at tt_025C_1v80, up to 159.3 ps (``u_gate_config.u_cell_copy_411``);
made one step faster (five sdlclkp_2 to sdlclkp_4, one sdlclkp_1 to
sdlclkp_2) they read 86 to 102 ps. Their registers are then clocked a little
earlier, setup reads -0.000 ns, and R148 takes the trial back. R149 lets up
to two rounds follow the edge round while a check fails: the edge round
leaves one clock-net transition over 0.48 ns, one round mends it, and every
ECO check passes (setup +0.015 ns, hold +0.063 ns at ff_n40C_1v95 on the
stage's extraction, clk 2.727 to 3.261 ns, no leaf over 145 ps). The
detour and trunk width trials after the step keep the count of leaves it
leaves. Commit b29d0a6 holds this form, and commit 4711739 brings back the
routing again of commit 476bc44.

The 145 ps is the specification's 150 ps less the 3% by which the flow's
nominal extraction read above sign-off's on R144's worst pin, and keeps
sign-off near 141 ps.

R150 and R151: the layout and its record
=========================================

A clone was built to detailed routing from the working copy of commits
b29d0a6 and 4711739, reset to 4711739, and ``make gds THREADS=4`` with an
empty HOME then redid the ECO and GDS stages alone (R150), since the
stages before them had the same inputs. The global route ends at 9 edges
(9 tracks, round 25), its detailed route is byte for byte R144's
(runs/images/r144_congestion.png is its map), and the ECO stage's result
is R149's. The project's clock check on its final DEF:

.. code-block:: text

   PASS insertion delay clk                3.261 ns, limit 3.50 ns
   PASS skew clk                           0.534 ns (2.727 to 3.261 ns), limit 0.60 ns
   PASS clock transition                   0.463 ns worst of 19593 pins, 0 over the 0.50 ns limit, 0 without a transition
   FAIL trunk wiring                       59 of 792 trunk nets off the rule, 0 not routed

(27 trunk nets only off met3 and met4, 1.20 to 5.38 um a net; 29 only
below the rule's width, 0.43 to 21.52 um a net; 3 both; R119: 26, 20 and
2 of 795). ``signoff run --record`` on that layout (R151, 31 minutes):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 536 s
   PASS  routing      6 of 6 items passed, 630 s
   PASS  lvs          11 of 11 items passed, 1185 s
   PASS  drc          3 of 3 items passed, 1746 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hydraulic_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with setup +0.277 ns, hold +0.061 ns at ff_n40C_1v95, 123.27 mW, 70,136
endpoints timed and 15,658 excepted, written to runs/signoff.csv
(commit 6b4d1ba).

R152 and R153: the clean sign-off and the release run
======================================================

``make signoff THREADS=4`` on a clean clone of commit 6b4d1ba with an
empty build folder and an empty HOME (R152, 51 minutes) rebuilt the same
layout (global route 9 edges, the trunk check's list of nets identical to
R150's) and ended:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 410 s
   PASS  routing      6 of 6 items passed, 686 s
   PASS  lvs          11 of 11 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 1892 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hydraulic_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS insertion delay clk                3.261 ns, limit 3.50 ns
   PASS skew clk                           0.534 ns (2.727 to 3.261 ns), limit 0.60 ns
   PASS clock transition                   0.463 ns worst of 19593 pins, 0 over the 0.50 ns limit, 0 without a transition
   FAIL trunk wiring                       59 of 792 trunk nets off the rule, 0 not routed
   SCAN SHIFT PASS: 8 chains
   FOUR STATE PASS
   28 passed, 0 failed

with R151's figures (setup +0.277 ns, hold +0.061 ns at ff_n40C_1v95,
123.27 mW). make exits 2 on the trunk wiring check alone. The routed
layout's picture is runs/images/r152_routed.png (``make picture`` in the
same build).

``signoff run signoff/hydraulic_engine.toml --release`` on the same layout
and build (R153, 33 minutes) ended:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 609 s
   PASS  routing      6 of 6 items passed, 728 s
   PASS  lvs          11 of 11 items passed, 1349 s
   PASS  drc          3 of 3 items passed, 1995 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hydraulic_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable there, since the clone lies outside the
project's folder and finds no locked limits beside it; ``signoff lock`` in the
project folder passes.

R154 and R155: fewer rail feeds with the present ECO stage
==========================================================

Fewer rail via stacks in the area band ended the global route stage at 2
edges on R121's tree, but the ECO stage's clock balance did not settle on
such layouts (R131, runs/r122_band_rail_feeds.rst). R154 repeats R131's
variant (the rails fed at every fourth met4 strap of their net in the
band, at the global route stage) on R152's tree with the present flow,
then runs detailed routing and the ECO stage in its own folder, THREADS=4.
The global route ends at 2 edges (round 17); detailed routing is clean;
the ECO stage's rounds end as R131's did, with the clk arrivals at 2.933
to 3.695 ns, hold -0.005 ns at ff_n40C_1v95, and the clock-pin edge trial
taken back (its rounds raised the latest arrival to 3.787 ns). The
routed balance itself raises the latest arrival on its own estimate:

=====  ============================  ==================================
Round  Arrivals before the balance   Arrivals after it, before routing
=====  ============================  ==================================
2      2.411 to 3.289 ns             2.693 to 3.263 ns
3      2.710 to 3.330 ns             2.726 to 3.322 ns
4      2.725 to 3.338 ns             2.760 to 3.413 ns
5      2.745 to 3.437 ns             2.845 to 3.506 ns
6      2.851 to 3.506 ns             2.933 to 3.661 ns
=====  ============================  ==================================

R155 runs the ECO stage alone on R154's routed database with every region
or leaf delay cell of the balance judged against the latest arrival at
its siblings' sinks too (a delay cell changes the load on its driver's
net). Every count and arrival through round 5 is R154's, so the delay
cells' siblings do not raise the latest; the run was stopped in round 6.
R156 runs it again with the balance's steps that make the latest leaves
and the cells above them faster left out: the latest arrival still rises
within the balance (round 3: 3.330 to 3.462 ns on its own estimate, with
34 regions and 24 leaves delayed), and the six rounds end at 3.054 to
3.659 ns. The rise therefore comes with the balance's
slowing and delay steps, each of which is judged on arrivals read right
after it, while the latest is read once all are made; which change moves
the latest sinks is not yet found. The rail feeds stay as they are.

R157 to R159: the region of a delayed leaf
===========================================

R157 runs the ECO stage on R154's routed database with a probe in the
routed balance that lists, once the balance is done, every sink later
than the latest arrival it balanced to, and the chain of cells above it.
In round 4 (the third balance) 91 sinks end over 3.316 ns, the latest
3.413 ns, and every one of the fifteen listed sits behind a gate copy
that an earlier round gave a delay cell of its own, under a region that
this round delayed, for example:

.. code-block:: text

   probe: 91 sinks over the latest 3.316 ns after the balance; 0 nets had a delay cell taken out
   probe: u_property_unit.g_blend\[0\].u_column.product\[8\]$_DFF_P_/CLK 3.413 via
          u_gate_property.u_cell_copy_86(sky130_fd_sc_hd__sdlclkp_2)<u_gate_property.u_cell_copy_86_delay_net
          u_gate_property.u_cell_copy_86_delay(sky130_fd_sc_hd__clkbuf_4)<clk_region_154_net
          clk_region_154(sky130_fd_sc_hd__inv_16)<clk_region_154_delay_net ...

The balance groups the sinks by the cell that drives their leaf, and for
a leaf with its own delay cell that cell is the delay cell, not the
region. Such sinks were therefore left out of their region's trial, and
the region's delay cell, tuned to keep the region's other sinks within
the latest, made them the latest. Commit 81b8710 finds a leaf's region
past the leaf's own delay cell.

- R158: the ECO stage alone on R154's routed database (2 edges at global
  route) with the fix: the rounds settle in four (the balances of rounds
  3 and 4 delay 10 regions and 9 leaves, then none), and every ECO check
  passes: clk 2.725 to 3.233 ns, setup +0.004 ns, hold +0.002 ns at
  ff_n40C_1v95 on the stage's extraction, no leaf over 145 ps at
  tt_025C_1v80. The project's clock check on its final DEF: insertion
  3.233 ns, skew 0.507 ns, transition 0.452 ns pass, trunk wiring 45 of
  715 trunk nets (7 only off met3 and met4, 37 only narrow, 1 both).
- R159: the ECO stage with the fix on R152's routed database writes a
  10_eco.def byte for byte R152's: the first balance has no leaf delay
  cells yet, and on that layout the fix changes none of the later
  balances' choices.
- R160: ``make gds THREADS=4`` on a clean clone of commit 81b8710 with an
  empty HOME writes a final.def byte for byte R152's, so the present
  commits still build the layout that R152 signed off.

R161 to R163: fewer rail feeds with the mended balance, signed off
===================================================================

Commit 299c64c feeds the rails of the area band at every fourth met4 strap
of their net at the global route stage (flow/stage_tools.tcl,
thin_band_rail_feeds; flow/closing_settings.tcl, band_rail_feed_every), as
R131 and R154 did. R161: a copy of R152's clone and build, checked out at
299c64c, where ``make gds THREADS=4`` with an empty HOME redid the stages
from the clock tree on (their inputs changed), in 15 minutes: the clock
tree's DEF is byte for byte R152's, the global route ends at 2 edges (3
tracks, round 17; runs/images/r161_congestion.png), the detailed route is
byte for byte R154's and the final DEF R158's. ``signoff run --record`` on
it (R162, 31 minutes) ended SIGNOFF PASS with 28 checks (the record
not applicable) and wrote setup +0.232 ns, hold +0.007 ns at
ff_n40C_1v95, 122.79 mW, 70,137 endpoints timed and 15,660 excepted to
runs/signoff.csv (commit 66abbe2).

``make signoff THREADS=4`` on a clean clone of commit 66abbe2 with an empty
build folder and an empty HOME (R163, 44 minutes):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 411 s
   PASS  routing      6 of 6 items passed, 557 s
   PASS  lvs          11 of 11 items passed, 1065 s
   PASS  drc          3 of 3 items passed, 1632 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hydraulic_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS insertion delay clk                3.233 ns, limit 3.50 ns
   PASS skew clk                           0.507 ns (2.726 to 3.233 ns), limit 0.60 ns
   PASS clock transition                   0.452 ns worst of 19439 pins, 0 over the 0.50 ns limit, 0 without a transition
   FAIL trunk wiring                       45 of 715 trunk nets off the rule, 0 not routed
   SCAN SHIFT PASS: 8 chains
   FOUR STATE PASS
   28 passed, 0 failed

make exits 2 on the trunk wiring check alone (45 of 715 trunk nets: 7
only off met3 and met4, 0.68 to 5.71 um a net; 37 only narrow, 0.93 to
33.00 um a net; 1 both). The release run was not made on this layout for
want of time; it ended SIGNOFF PASS on R152's (R153). The routed layout's
picture is runs/images/r161_routed.png.

Findings
========

- The ECO stage now reads the specification's clock-pin edge at the
  typical corner and mends it after its rounds; on the released seed six
  gate copies over 145 ps are made faster and every check passes.
- With it, routing the nets over the edges left again is kept, and the
  present flow ends global routing at 9 edges (9 tracks) for 17. The
  overflow is not zero: seven edges remain at the east end of the area
  band, one at the north-east corner of the cam memory and one in band N.
- The trunk wiring check reads 59 of 792 nets on this layout, against 48
  of 795 on R119's; the classes are the same (off-layer pieces at pins,
  narrow pieces the router's rule check keeps from widening).
- Mending the edge inside the rounds keeps the clock balance from
  settling (R147), which is why the step comes after them. The 145 ps
  bound rests on the comparison of one pin's extraction with sign-off's.
- On the 2-edge layout of fewer rail feeds the ECO stage's routed balance
  raised the latest arrival round after round on its own estimate (R154):
  it left the sinks of leaves with their own delay cell out of their
  region's trial (R157). With that mended (commit 81b8710) the stage
  settles there with every check passing (R158), and the present layout
  is unchanged (R159, R160).
- Fewer rail feeds in the area band with the mended balance end global
  routing at 2 edges (3 tracks) and sign off (R163); the two edges lie in
  one gcell column at the band's east end, and the trunk wiring check
  reads 45 of 715 nets.
