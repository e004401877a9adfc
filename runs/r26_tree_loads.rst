==================================================================
R26 to R33: the loads of the tree's top, and spreading at overflow
==================================================================

Each run starts from the placement of R25 (the flow rebuilds it cell for
cell) and changes the clock tree stage, the global route stage, or both.

Cause of R25's transition miss
==============================

On the routed layout of R25, 52 clock pins read over the 0.5 ns clock-net
transition at ss_100C_1v60. Reading each net's driver, load and wire showed
that the miss came from load, not from the resistance of the wire:

* the single head, a clkbuf_16, drove eight inv_16 roots on 0.37 pF and gave
  them a 0.58 ns edge;
* each root drove six or seven hubs, up to 0.62 ns at the far hubs;
* hubs that drive one sector 1.2 to 1.5 mm away read 0.52 to 0.62 ns. Their
  spines cross the memory rows, which block met1 to met4, and turn round
  them; the group estimate of the tree stage knew no memory, and it reads a
  net of two pins below its half perimeter;
* the balance on placement wires made some hubs smaller, on an estimate of
  at most 0.38 ns that read above 0.5 ns once routed.

The tree stage therefore got a head level of several clock buffers at the
port (at most eight roots and 0.24 pF each), tighter loads for roots and
hubs (0.26 and 0.27 pF), a hub slew of 0.34 ns for the balance, and a step
that moves a hub out of its row towards its sectors until its load, with the
detour of each path round a memory, fits (flow/clock_tree.tcl, ct_reach).

Spreading at the overflow
=========================

The global route stage now pads the cells near each gcell over capacity, one
site more on each side a round, legalises them within 30 um and routes the
moved nets again, for up to 14 rounds, stopping when no gcell is over
capacity or a round leaves more than the first route did
(flow/stage_tools.tcl, spread_at_overflow). On R25's tree alone it took the
first route's 247 edges to 45 in 12 rounds, where it levels off: the rest is
through-traffic at the east end of the area band and at the cam memory's
north-east corner.

Runs
====

=====  ===========================================  ===========================================
Run    Change                                       Result
=====  ===========================================  ===========================================
R26    Heads at the port, 21 roots, hubs moved      5 heads, 21 roots, 59 hubs, 13 moved. Route
       out of the row on the group estimate;        123 edges, 24 after spreading, 66 after
       spreading after the first route              repair. Detailed route and ECO clean; setup
                                                    +0.079 ns, hold at ff +0.013 ns. Insertion
                                                    3.008 ns, skew 0.549 ns, transition 0.620
                                                    ns on 8 pins, trunk wiring 30 of 495
R27    R26 with a second spreading after repair     56 edges became 172: the repair's buffers
                                                    and the padding crowd the same gcells.
                                                    Dropped
R28    Roots and heads grouped by the sum of the    49 heads and 49 roots; the global route
       paths from their driver                      stopped at 4,407 edges
R29    The move judged on the paths round the       12 heads, 28 roots, 24 hubs moved; route
       memories, at least the half perimeter;       449 edges first, stopped at 2,383
       roots and heads in columns
R30    R29 with the layer adjustments set for       812 edges first, stopped at 6,912: the
       placement as well                            placer swells the cells for the reserve
R31    R29 without the columns                      511 edges first, stopped at 668
R32    The move judged on the group estimate and    18 hubs moved, 8 heads, 26 roots. Route
       the detours round the memories, without      106 edges, 26 after spreading, 30 after
       the half-perimeter floor                     repair; detailed route clean; setup +0.053
                                                    ns, hold at ff +0.007 ns. Insertion 3.138
                                                    ns, skew 0.548 ns, transition 0.588 ns on 6
                                                    pins, trunk wiring 28 of 558
R33    R32 with roots moved as hubs are, and the    10 heads, 27 roots; route 603 edges first,
       paths used in grouping roots and heads       stopped at 339
=====  ===========================================  ===========================================

R32 is kept: it has the fewest pins over the transition limit and the
least overflow of the runs that routed. Its six pins are at three nets:
root 17's trunk to hub 45 and root 25's to hub 57, each about 1.5 mm of wire
round the property memories, and hub 0, which the balance had made
an inv_12. The global route's result moves far with small changes to the
top of the tree (R28 to R33): spreading helps where the first route leaves
about 100 to 250 edges, and large changes to the top of the tree overfill
it before any spreading.
