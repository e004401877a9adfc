==================================================================
R34 to R39: the clock-net transition mended on the routed database
==================================================================

Each run takes the routed database of R32 (detailed route, before the ECO
stage) and runs the ECO stage with a change to its clock repair. R32's six
pins over the 0.5 ns clock-net transition sit on three nets: hub 0, an inv_12
that the balance had made smaller, and the trunks of roots 17 and 25, inv_16
cells whose nets carry 1.57 and 1.49 mm of wire. Root 17 at (427, 1248) um
drives hub 44 close by and hub 45 at (463, 1909), in the gap between the
density and bulk memories; root 25 drives hub 57 at (1117, 1988). Both
trunks turn round the density memories through the channel between them.
At the slow corner the edge on such a net is set by the driver's resistance
and the net's whole capacitance (about 0.37 pF), not by the wire's
resistance, so a wider wire would not help: the net needs a stronger driver
or less wire on one stage.

The ECO stage now counts, as a failing check of its own, the clock nets with
a pin over 0.48 ns on extracted wires at the slow corner
(flow/clock_tree.tcl, Transition on the routed database). Each round makes
the driver of such a net faster along its chain of sizes; where the driver
is already the fastest, a head, root or hub gets a relay, a clkbuf_16 that
takes over the far slow pins.

=====  ===========================================  ===========================================
Run    Change                                       Result
=====  ===========================================  ===========================================
R34    Drivers faster along their chain only        Hubs 0 and 25 become inv_16. Roots 17 and
                                                    25 stay: transition 0.589 ns on 4 pins;
                                                    insertion 3.081 ns, skew 0.543 ns, setup
                                                    +0.285 ns, hold at ff +0.018 ns, trunk
                                                    wiring 32 of 534
R35    Relays halfway on the straight line, for     The relays' nets, not yet routed, read far
       any cell at its fastest size; the tree       slower on estimates; the balance in the
       balanced in the same round                   same round chased them and relays went in
                                                    behind delay cells: the latest arrival rose
                                                    round by round from 3.09 to 4.25 ns.
                                                    Stopped
R36    Relays for heads, roots and hubs only, at    Transition 0.544 ns on 3 pins: the relay
       the point of the core whose longer leg       took both of root 17's hubs (1,235 um), and
       round the memories is shortest; balance      the legaliser moved it out of the channel's
       in the next round, on routed wires           keep-out. Insertion 3.314 ns, skew 0.533
                                                    ns, setup +0.015 ns, trunk wiring 58 of 748
R37    The relay takes only the slow pins farther   Transition passes, 0.470 ns. The relays
       than half the farthest; its point outside    add about 0.2 ns to the branches of hubs
       the keep-outs                                45 and 57, which become the latest; the
                                                    balance delays 166 regions and 83 leaves to
                                                    follow, and a repair buffer's net in the
                                                    area band is routed 1.85 mm round it: setup
                                                    -0.202 ns after six rounds. Trunk wiring 57
                                                    of 765
R38    R37, and the regions, sectors and hubs       Three to five cells faster a round; setup
       above the latest leaves made faster along    -0.009 ns at one register of the pump's
       their chain while that helps                 multiplier, whose capturing gate copy the
                                                    balance had made slower (-0.45 ns of skew
                                                    on that path); timing repair added 260
                                                    buffers there and did not close it
R39    R38, and a setup miss mended first by        The capturing gate copy steps from
       making the capturing leaf slower, while      sdlclkp_2 to sdlclkp_1 and the endpoint
       the endpoint's slack rises, its sinks stay   reads +0.056 ns. Every check of the ECO
       within the latest arrival and no hold        stage passes after four rounds: setup
       check fails                                  +0.057 ns, hold at ff +0.065 ns, no limit
                                                    violation, no router marker. Own check:
                                                    insertion 3.279 ns, skew 0.538 ns,
                                                    transition 0.470 ns on 19,574 pins, trunk
                                                    wiring 63 of 782 (fails)
=====  ===========================================  ===========================================

R39's stage is kept. It meets the transition limit on every clock pin, with
0.221 ns of insertion margin (R25: 0.306 ns, R10: 0.114 ns) and 65 ps of
hold slack at ff_n40C_1v95 (R25: 11 ps, R10: 28 ps). The insertion margin
falls because the relays put a clock buffer into the two latest branches,
which the balance then follows. Hold at ff read +0.084 ns on the routed
database, -0.010 ns after the second round's balance, and +0.065 ns after
the third round's hold repair; R32's ECO ended at +0.007 ns with fewer
changes. Why the repair here leaves more slack was not traced.

The cost is in the trunk rule: the balance adds delay cells (327 where R32
had 105, counted by scripts/clock_levels.py), so the trunk counts 782 nets
and 63 of them keep some wire off the rule (R32: 28 of 558). That row stays open in signoff/pending, for the cause the router's
taper gives (runs R11 to R18).
