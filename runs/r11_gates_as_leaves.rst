==========================================================
R11: clock gates as leaves, no delay cell above the leaves
==========================================================

Run R10 left 38 of 1,149 trunk nets off the trunk rule. On its layout the
faults fall into three kinds, read from the routed wires of each net:

* Nets of a delay cell placed beside the cell it delays (270 such nets
  above the leaves): the router joins the two pins, 3 to 12 um apart, on
  met1 and met2 or at the default width.
* Nets of the gate copies into two or three leaf buffers a few microns
  away, and of the group buffers, in the same way.
* Root and hub nets where 27 hubs stand in one heap at the core's middle:
  the root trunks end among crowded hub pins and step off met3.

The tree was rebuilt so that the clock gates are the leaves. A copy of a
gate drives the registers of one span of at most 100 um and 32 fF
directly, and buffer leaves serve the ungated sinks, so the group level and
its 533 gate nets leave the trunk. No delay cell is put above the leaves;
the balance only sizes cells down. The hubs stand in a row 14 um apart
along band Q. The layout was routed from the placement of R10.

.. code-block:: text

   PASS insertion delay clk   3.209 ns, limit 3.50 ns
   FAIL skew clk              0.821 ns (2.388 to 3.209 ns), limit 0.60 ns
   FAIL trunk wiring          21 of 423 trunk nets off the rule, 0 not routed

=========================== ============ ============
Figure                      R10          R11
=========================== ============ ============
Trunk nets                  1,149        423
Trunk nets off the rule     38           21
clk insertion (own check)   3.386 ns     3.209 ns
clk skew (own check)        0.549 ns     0.821 ns
Setup WNS, ss (flow, ECO)   +0.216 ns    +0.084 ns
Hold WNS, ff (flow, ECO)    +0.027 ns    +0.046 ns
Global-route overflow       82 edges     79 edges
=========================== ============ ============

Insertion fell by one level's delay (0.18 ns). Skew failed: 1,157 sinks
under 61 regions arrived more than 0.58 ns before the latest, because
sizing alone cannot slow a short branch enough, and a gate copy is already
slow at its smallest size. The remaining 21 nets are narrow near pins and
at jogs beside the hub row, which the next run looks into. Sign-off was not
run on this layout.
