===============================================
R08: sign-off with the project's own clock tree
===============================================

The layout of commit 2bce471 was signed off whole and recorded. Its flow
builds the clk tree to the trunk plan (the floorplan document, section Clock
tree), pads and2_0 against npc.2, and stands on the outline derived from the
frozen netlist, 1,676 x 2,514 um. 26 checks pass. The figures that moved
against run R07 are below.

===================================== ============ ============
Figure                                R07          R08
===================================== ============ ============
Outline (um)                          1,670 x      1,676 x
                                      2,505        2,514
clk insertion delay, own check        5.899 ns     3.317 ns
clk skew, own check                   0.483 ns     0.550 ns
Trunk nets off the rule, own check    150 of 227   32 of 1,109
Clock-pin slew at typical             175 ps       passes
npc.2 markers                         5            0
Global-route overflow (edges)         148          64
Setup slack, worst mode and corner    +0.720 ns    +0.605 ns
Hold slack, ff_n40C_1v95              +0.098 ns    +0.042 ns
Power at the workload                 106.31 mW    111.85 mW
Cell area (um²)                       1,040,600    1,063,110
===================================== ============ ============

Three checks failed:

.. code-block:: text

   FAIL  electrical  port_buffers: 11 ports meet logic with no buffer or pad
                     between: combustion_lift_1[1], combustion_lift_1[2],
                     combustion_lift_1[6], combustion_lift_2[10], ... and 6 more
   FAIL  clocks      nothing fails under the pending row hydraulic_engine:clocks
   FAIL  drc         nothing fails under the pending row hydraulic_engine:drc

The clocks and drc checks pass on their items; only their pending rows had
to go. The eleven output ports were driven straight from their registers,
whose outputs also feed logic: the flow buffered input ports only, and in
run R07 repair had happened to put a buffer on every output. The tree stage
now buffers outputs too (run R09).

The gate copies pass the equivalence check (equiv) and the RTL comparison
(rtl). The project's scan shift and four-state checks were not run on this
layout; they were run on that of R09.
