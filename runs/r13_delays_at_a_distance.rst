=====================================================
R13: balance delay cells placed away from their cells
=====================================================

R11 showed that sizing alone leaves the skew at 0.82 ns. The balance got
delay cells back, only in front of sectors and regions (and, on the routed
database, of regions whose sinks all arrive early), each placed 25 um from
the cell it delays, towards its driver or beyond the cell where the driver
is nearer than 50 um, so that both joins rise to met3. The hub row moved
20 um north of the roots' trunks.

.. code-block:: text

   PASS insertion delay clk   3.350 ns, limit 3.50 ns
   FAIL skew clk              0.666 ns (2.684 to 3.350 ns), limit 0.60 ns
   FAIL clock transition      0.688 ns worst of 19087 pins, 69 over the 0.50 ns limit
   FAIL trunk wiring          37 of 539 trunk nets off the rule, 0 not routed

=========================== ============ ============ ============
Figure                      R10          R11          R13
=========================== ============ ============ ============
Trunk nets off the rule     38 of 1,149  21 of 423    37 of 539
clk insertion               3.386 ns     3.209 ns     3.350 ns
clk skew                    0.549 ns     0.821 ns     0.666 ns
Hold WNS, ff (flow, ECO)    +0.027 ns    +0.046 ns    +0.051 ns
Global-route overflow       82 edges     79 edges     92 edges
=========================== ============ ============ ============

Only four sinks stayed early, each alone under a gate copy of one register,
which no smaller gate slows. The offset hub row cost the trunk: each root
net now branched 20 um north to every hub, and eight root nets were narrow
at those branches, one for 31 um. Insertion rose by 0.14 ns for the same
reason. The transition figure comes from a check added after this run (see
R15); R10 reads 0.634 ns with 44 pins over.
