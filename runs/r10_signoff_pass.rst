===========================================================
R10: sign-off with the kit's via resistances and ECO rounds
===========================================================

The layout of commit f5db982, whose flow sets the kit's via resistances
before every extraction and whose ECO stage repairs in rounds until nothing
fails, was signed off whole and recorded in runs/signoff.csv. The command's
verdict is SIGNOFF PASS: 29 checks pass and none fails. The ECO stage ended
after four rounds: 20 limits that repair can mend, then 3, 4, 2 and none,
the last two on nets that the router had led 1.7 mm round a 71 um
connection and that routing again made direct.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  antenna      1 of 1 items passed, 145 s
   PASS  placement    4 of 4 items passed, 149 s
   PASS  crossings    8 of 8 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  macros       11 of 11 items passed, 211 s
   PASS  parasitics   3 of 3 items passed, 269 s
   PASS  electrical   19 of 19 items passed, 269 s
   PASS  slack        45 of 45 items passed, 274 s
   PASS  corners      12 of 12 items passed, 290 s
   PASS  exceptions   3 of 3 items passed, 454 s
   PASS  mutants      2 of 2 items passed, 458 s
   PASS  clocks       16 of 16 items passed, 461 s
   PASS  constrained  19 of 19 items passed, 464 s
   PASS  sdc          23 of 23 items passed, 520 s
   PASS  routing      6 of 6 items passed, 614 s
   PASS  power        4 of 4 items passed, 901 s
   PASS  ir           2 of 2 items passed, 965 s
   PASS  gatesim      24 of 24 items passed, 1052 s
   PASS  lvs          11 of 11 items passed, 1078 s
   PASS  rtl          7 of 7 items passed, 1325 s
   PASS  drc          3 of 3 items passed, 1627 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hydraulic_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that moved against run R08, the last complete run, are below.

===================================== ============ ============
Figure                                R08          R10
===================================== ============ ============
Setup slack, worst mode and corner    +0.605 ns    +0.446 ns
Hold slack, ff_n40C_1v95              +0.042 ns    +0.028 ns
Clock-pin slew at typical             127 ps       127 ps
Mean clk arrival at ss (sign-off)     2.687 ns     2.722 ns
Port registers' skew at ss            0.182 ns     0.190 ns
Power at the workload                 111.85 mW    111.78 mW
Cell area (um²)                       1,063,110    1,052,680
Global-route overflow (edges)         64           82
===================================== ============ ============

The project's checks on this layout: clk insertion delay 3.386 ns and skew
0.549 ns, both within the specification; the trunk rule on all 1,149 trunk
nets, of which 38 keep up to 4.5 um of wire off met3 and met4 or up to
11.5 um at the default width near pins, so the trunk check fails; scan shift
through all eight chains of the routed netlist passes; no output is unknown
after reset on the routed netlist. The narrow pieces join pins that stand a
few microns apart, mostly where the balance put delay cells beside the cell
they delay. Routing the 38 nets again on a copy of this layout left 28 off
the rule and moved the skew to 0.611 ns, so that was not kept. The block is
therefore not done, although the sign-off command passes: the specification
asks the trunk check clean as well.
