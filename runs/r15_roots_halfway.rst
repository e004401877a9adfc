======================================================
R15: roots halfway, slew at the far pins, early leaves
======================================================

The hand-off timing reports of R10 showed 44 clock pins over the
specification's 0.5 ns transition at ss_100C_1v60: root and hub outputs,
hub and sector inputs, at the ends of trunks over 800 um long. OpenSTA
applies no -clock_path limit, so no check had caught it. The project's clock
check now reads the transition of every pin of the clock networks at the
slow corner, and was seen failing on R10 (0.634 ns, 44 pins) and on a limit
set below the figures.

This run keeps R13's tree without the hub row's offset, puts the roots
halfway between the port and the hubs, judges the balance's sizing by the
transition at the far pins of each net instead of at its driver, and gives
a leaf that stays early with its gate at the smallest size a delay cell
placed 25 um away.

.. code-block:: text

   PASS insertion delay clk   3.194 ns, limit 3.50 ns
   PASS skew clk              0.545 ns (2.649 to 3.194 ns), limit 0.60 ns
   FAIL clock transition      0.616 ns worst of 19064 pins, 52 over the 0.50 ns limit
   FAIL trunk wiring          14 of 528 trunk nets off the rule, 0 not routed

=========================== ============ ============ ============
Figure                      R10          R13          R15
=========================== ============ ============ ============
Trunk nets off the rule     38 of 1,149  37 of 539    14 of 528
clk insertion               3.386 ns     3.350 ns     3.194 ns
clk skew                    0.549 ns     0.666 ns     0.545 ns
clk transition, worst       0.634 ns     0.688 ns     0.616 ns
Setup WNS, ss (flow, ECO)   +0.216 ns    +0.061 ns    +0.255 ns
Hold WNS, ff (flow, ECO)    +0.027 ns    +0.051 ns    +0.022 ns
Global-route overflow       82 edges     92 edges     89 edges
=========================== ============ ============ ============

Skew and insertion pass with 0.31 ns of insertion margin. Hold at ff lost
5 ps against R10 because the skew between launching and capturing leaves of
the short paths moved with the new groups. The transition misses are all at
the top of the tree: the head drives the inverting roots, whose inputs load
it with 0.34 pF over 410 um (0.58 ns at the roots), and the roots drive 52
hubs spread over 730 um (0.62 ns at hub inputs). The 14 nets off the rule
are narrow only: taper near pins, and jogs by the hub row.
