========================================================
R16: the tree of R10 with the same fixes, for comparison
========================================================

To see what the gate leaves of R11 to R15 gain, the tree of R10, with its
group level and gate copies above the leaves, was built again with the
fixes of R13 and R15: delay cells 25 um from their cells, roots halfway, and
sizing judged at the far pins.

.. code-block:: text

   PASS insertion delay clk   3.453 ns, limit 3.50 ns
   PASS skew clk              0.549 ns (2.904 to 3.453 ns), limit 0.60 ns
   FAIL clock transition      0.613 ns worst of 17872 pins, 9 over the 0.50 ns limit
   FAIL trunk wiring          47 of 1115 trunk nets off the rule, 0 not routed

=========================== ============ ============ ============
Figure                      R10          R15          R16
=========================== ============ ============ ============
Trunk nets off the rule     38 of 1,149  14 of 528    47 of 1,115
clk insertion               3.386 ns     3.194 ns     3.453 ns
clk skew                    0.549 ns     0.545 ns     0.549 ns
Hold WNS, ff (flow, ECO)    +0.027 ns    +0.022 ns    +0.015 ns
Global-route overflow       82 edges     89 edges     78 edges
=========================== ============ ============ ============

The extra level leaves 47 ps of insertion margin and twice the trunk nets,
with more of them narrow near the gate copies' pins. The gate leaves of R15
stay.
