======================================================
R25: make signoff on a clean clone, the release layout
======================================================

Commit ddd616d was cloned into an empty folder, with an empty build folder,
and ``make signoff THREADS=8`` rebuilt synthesis, every layout stage, the
GDS, the whole sign-off and the project's checks in 34 minutes. The layout is
the tree of R15 on the placement of R10, which the flow reproduces cell for
cell.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       12 of 17 items passed
           fail cell_area_um2: 1.0807e+06, recorded as 1.0527e+06 (within 2.11e+04)
           fail excepted_endpoints: 15660, recorded as 11742 (within 0.02)
           fail power_mw: 120.15, recorded as 111.78 (within 2.24)
           fail timed_endpoints: 70137, recorded as 66219 (within 1.32e+03)
           fail wire_length_um: 5.243e+06, recorded as 5.1151e+06 (within 1.02e+05)
   SIGNOFF FAIL hydraulic_engine (not signed off): 28 passed; failed: record

Every check but record passes. The record held R10's figures, and the new
tree moves five of them: 2,492 gate copies as leaves add cell area, clock
power and the endpoints of their enable and test-enable pins, which the
test_mode case analysis excepts. The figures were then written from this
layout in a run of its own, ``signoff run signoff/hydraulic_engine.toml
--record``, in the same clone and build (27 minutes):

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hydraulic_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

That run passes every check and writes runs/signoff.csv, which this project
commits. A clean ``make signoff`` with that record in place has not been run
since; the layout and its figures are the same, since the flow rebuilds it
cell for cell.

=============================== ============ ============
Figure                          R10          R25
=============================== ============ ============
Setup slack, worst mode, ss     +0.446 ns    +0.454 ns
Hold slack, ff_n40C_1v95        +0.028 ns    +0.011 ns
Clock-pin slew at typical       127 ps       140 ps
Port registers' skew at ss      0.190 ns     0.184 ns
Power at the workload           111.78 mW    120.15 mW
Static IR drop                  0.05%        0.047%
Cell area                       1,052,680    1,080,700
Timed / excepted endpoints      66,219 /     70,137 /
                                11,742       15,660
Global-route overflow           82 edges     89 edges
clk insertion (own check)       3.386 ns     3.194 ns
clk skew (own check)            0.549 ns     0.545 ns
clk transition (own check)      0.634 ns     0.616 ns
Trunk nets off the rule         38 of 1,149  14 of 528
=============================== ============ ============

The project's checks on the same layout:

.. code-block:: text

   PASS insertion delay clk   3.194 ns, limit 3.50 ns
   PASS skew clk              0.545 ns (2.649 to 3.194 ns), limit 0.60 ns
   PASS insertion delay pclk  0.786 ns, limit 3.50 ns
   FAIL clock transition      0.616 ns worst of 19064 pins, 52 over the 0.50 ns limit
   FAIL trunk wiring          14 of 528 trunk nets off the rule, 0 not routed
   SCAN SHIFT PASS: 8 chains
   FOUR STATE PASS
   28 passed, 0 failed        (floorplan and scan targets)

Insertion margin grew from 0.114 to 0.306 ns because the group level is gone.
Hold at ff lost 17 ps: the registers at both ends of the shortest paths now
hang under different gate copies, whose spread the balance bounds only within
its 0.55 ns. The trunk and transition misses stand in signoff/pending.

With that record committed, ``signoff run signoff/hydraulic_engine.toml
--release`` ran once on the same layout and build (27 minutes):

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS hydraulic_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release bars found no open item among the command's own checks. The
rows of signoff/pending are the project's own checks (trunk wiring and clock
transition), which the command does not run, so the release verdict does
not cover them.
