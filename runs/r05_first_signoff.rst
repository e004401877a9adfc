=========================
R05: first whole sign-off
=========================

The first routed layout was signed off whole, however dirty, with the
sign-off command at every corner and in both modes. It took 26 minutes on
eight cores. The layout came from the clock-tree, routing, ECO and GDS stages
as they stood before they were committed, on the RTL of commit 4c910f8
(83,276 cells). Global routing left 148 gcell edges over their adjusted
capacity, all at the SRAM pin rows of band P, and detailed routing ended at
10 markers after 12 rounds.

The verdict lines that carry a figure are below. Every other check passed
and failed only because the open list still named it.

.. code-block:: text

   OPEN  routing   rules/Metal_Spacing/met3: 2, met4: 24, at u_bulk_even and
                   u_bulk_odd pin edges, y 2,005.6 um
   OPEN  drc       rule/m4.2: 9 at y 2,005.57; rule/npc.2: 8
   OPEN  electrical slew/func/ss_100C_1v60: 423 pins over; worst
                   load_slew31952/A 4.524 ns (at most 0.8); capacitance: 1 pin,
                   581.5 fF (at most 353.4); port_buffers: crank_valid,
                   penable, presetn, psel
   OPEN  slack     recovery/shift/ss_100C_1v60: -6.0618 ns, rst_n to
                   u_output_stage.rate_sum[119]/RESET_B; setup/shift: -3.7151 ns,
                   rst_n to g_pipe[0].u_gate_pipe.u_cell/GATE
   OPEN  clocks    slew/func/tt_025C_1v80: 166.22 ps (at most 150), 1622 of
                   12828 pins over
   OPEN  rtl       registers: 378 of 12821 registers' next states differ
   OPEN  power, ir the configured workload named no bench run
   PASS  lvs, gatesim, equiv, mutants, coverage, crossings, antenna, grid,
         macros, placement, parasitics, corners, sdc, constrained, exceptions

The figures of the run were setup +0.679 ns at ss_100C_1v60 in function
mode, hold +0.093 ns at ff_n40C_1v95, a mean clk arrival of 4.39 ns at ss
and a skew of 0.40 ns.

The causes and fixes that followed are these.

- Shift-mode slack: the reset ports were bounded to 12.5 ns in both modes.
  In shift mode test_mode routes rst_n straight to 5,147 reset pins and to
  the clock-gate enables, and the mode's clk period is 50 ns. The SDC now
  bounds the crossings and the resets to the clk period of each mode.
- rtl: synthesis joins equal pipeline flags and counters, whose registers then
  have no partner by name. The equivalence proof passes, so their modules
  are listed as retimed.
- power and ir: the workload is now named as the bench names its run.
- The routing and DRC markers sit where the core's met4 supply straps end
  at a met5 strap 0.7 um below the bottom pin edge of the two bulk memories. The npc.2 markers are tie cells
  abutting other cells. The slew misses sit on buffers that the ECO
  stage added to long rerouted nets, which it left overloaded. The clock-pin slew and the insertion
  delay (project check, 3.73 to 5.29 ns against 3.5 ns) need a tree built to
  the trunk plan. These stay open.
