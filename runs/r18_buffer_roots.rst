====================================
R18: clock buffers as roots and hubs
====================================

An inverter's input loads its driver with about 0.034 pF, a clock buffer's
with 0.0075 pF. With clock buffers as roots and hubs (the head a buffer, so
that the leaves keep the clock's polarity), the top of the tree loads its
drivers a quarter as much. Global routing ended at 653 edges over the
adjusted capacity, so the route was finished on a copy with the flow's
overflow limit lifted, to judge the tree. Detailed routing closed with no
violation.

.. code-block:: text

   FAIL insertion delay clk   3.911 ns, limit 3.50 ns
   FAIL skew clk              0.632 ns (3.279 to 3.911 ns), limit 0.60 ns
   FAIL clock transition      0.664 ns worst of 20061 pins, 46 over the 0.50 ns limit
   FAIL trunk wiring          114 of 1024 trunk nets off the rule, 0 not routed

The buffers' two stages added 0.7 ns of insertion, the ECO stage's balance
added some 500 delay nets to hold the skew, and the transitions moved to the
hubs' spines, which a clock buffer drives more weakly than an inverter. The
change was dropped, and the tree of R15 is the one the flow builds.
