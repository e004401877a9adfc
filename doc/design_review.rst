=====================================
Hydraulic model engine: design review
=====================================

.. sectnum::

Findings
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time on the written plan (rows
SR-1 to SR-5). Each finding
below was worked through a concrete case, the plan was fixed, and a test or
run covers it. The table gives each finding, its severity, the fix and the
covering test or run. Runs named "bench" are testbench runs of the document
Hydraulic model engine: verification. The column Status gives the result of the
covering test or run at run R68, the release layout, and names that run in
every row. Run R68 is a clean ``make signoff``, which ends SIGNOFF PASS
with every sign-off check passing, and the bench runs that sign-off holds
(12 runs, 16 of 16 items) give the bench statuses. The model tests pass on
the model of the same commit in the CI run named in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 22 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - High
     - The bulk memories' port-1 outputs face the north edge. Routed to logic
       in band P, each of 64 bits had 625 to 1,010 um of wire, 47 to 80 fF
       against the macro's 27.6 fF output limit.
     - A 70 um placement band at the north edge holds the bulk port-1 capture
       registers, and their result is registered again into band P. K is off
       the loop chain, so the extra cycle costs nothing.
     - Placement report of the longest SRAM output net; signoff electrical on
       the routed design.
     - Passes: signoff electrical on the routed layout, every SRAM output
       within its 27.56 fF limit, the worst u_area_0 dout0[3] at 21.86 fF at
       ss_100C_1v60 (R68; 21.93 fF in R42). The placement report of R68, equal to R42's, shows two SRAM
       output nets over the limit before repair, the worst u_cam dout0[11] at 31.6 fF.
   * - DR-2
     - High
     - Counted with two-cycle multiplies, the loop was 38 to 41 cycles and a
       frame up to 84.
     - Prefactors and the compliance are formed off the chain, the seed table
       gives y0 and y0 squared, and every multiply counts two cycles. Accept
       and output overlap the neighbouring frames.
     - Bench run workload (FIGURE substep_cycles and frame_cycles, fails above
       40 and 80); goal bench_frame_cycles.
     - Passes: 38 and 78 cycles, goal met (R68 bench)
   * - DR-3
     - High
     - An APB write is in flight when rst_n falls. The clk side is cleared, the
       pclk side keeps its request high, and after release the clk side took
       the request as new and performed a write that had been answered with
       pslverr.
     - Each reset reaches the other domain through a synchronizer and clears
       both sides of the handshake. A request is taken only after its line
       has been seen low. A refused access is never performed later.
     - Bench runs reset_core and reset_both (assertion swept over every cycle
       of an access, then an access in the first cycle after release).
     - Passes (R68 bench)
   * - DR-4
     - High
     - The APB bridge's clock gate was enabled by the sequencer. With rst_n low
       the gate closed and pready never rose.
     - apb_bridge, the synchronizers and the request detection run on
       ungated clocks. Each gate's enable comes from a register of its own
       domain, and the gate of table_access is open while a request is
       pending.
     - Bench runs apb_tables and reset_core (accesses while the clk domain is
       in reset and while the engine is idle); gating slack in signoff timing.
     - Passes, gating slack included (R68 bench and signoff slack, with the
       gate copies as the leaves of the clock tree)
   * - DR-5
     - Medium
     - Below dp_laminar the conductance was half the flow's slope. At g G = 4
       the update overshot and pressures rang near dp = 0.
     - G is the full slope below DP_LAMINAR and half above it, a one-bit shift
       chosen by the comparator that forms u.
     - Model test of the stiff case; bench run stiff.
     - Passes (model test and R68 bench)
   * - DR-6
     - Medium
     - Point i + 1 left the table at its edges: pressure at saturation wrapped
       to row 0, temperature column 31 read the next row, area point 63 read
       the next curve.
     - The index is clamped to [0, n - 2] and the fraction saturates. Only the
       cam table wraps.
     - Bench run grid_edges.
     - Passes (R68 bench)
   * - DR-7
     - Medium
     - Three pressure read ports could not feed the property unit and two
       pipes, so the last orifice issued at cycle 15, not 8.
     - One read port for the property unit, two for each pipe and one shared
       by the needle unit and output stage.
     - Bench FIGURE substep_cycles.
     - Passes: 38 cycles (R68 bench)
   * - DR-8
     - Medium
     - All corner products of band P crossed to band Q, about 253 signals
       through a 60 um gap with about 195 vertical tracks.
     - K is summed in band P, so fewer bits cross. The port-0 write bus is
       shared by all macros and runs through the edge margins.
     - Global-route congestion at the first placement, in the table of runs.
     - Routed clean: 47 overflowing edges left at global route (R68, whose
       global route is R42's, counted anew in R43; 30 by the earlier count,
       which left out edges over on one layer only), no router marker and no
       DRC fault on the frozen outline (R68). The
       overflow is listed in the document Hydraulic model engine: integration notes,
       section Open items. On R68's layout the write bus reaches u_area_0
       through the east end of the area band, not the west margin; leading
       that bus in from the band's west end overflowed the band (runs R52
       to R60). Two nets of the band that R42's detailed routing led about
       1.6 mm round an area memory are routed again by the ECO stage from R61
       on; in R68 no net runs over four times its half-perimeter. Placement
       seeds 8 and 9 on the same flow end global routing at 1,313 and 2,578
       edges (runs R58 and R62 to R67): 47 is a favourable draw. Capacity
       changes R69 to R96 moved the overflow with the draw and reached zero
       for no seed. Last spreading rounds that keep their best round
       ended global routing with 17 edges (runs R97 to R119, R121).
       Routing the nets over the edges left again after each round reaches
       9 edges (R144); that layout first failed sign-off's clock-pin slew
       at tt_025C_1v80 (R145), which the ECO stage now mends (R146 to
       R149); that flow ends global routing with 9 edges and signs off
       (R152). Rail stacks thinned in the area band reached 2 edges but
       left the ECO stage's clock balance unsettled (runs R122 to R145,
       R154) until its routed balance was mended (R157, R158); that flow
       (R178) feeds the band's rails at every fourth strap, ends global
       routing with 2 edges (3 tracks) and signs off; other rail feeds,
       the band's height, other layer adjustments and the router's round
       limit ended at 3 to 245 edges (runs R164 to R174). On the netlist
       of the pump unit's cam phase (commit 71024dc) the flow with the
       rails fed at every fourth strap across the core and band N held to
       half its sites while placing ends global routing with 17 edges on
       seed 8, which detailed routing clears, and signs off (R237, runs
       R193 to R237). Rail stacks taken out where the first route overflows
       reached 12 edges on that tree, but the layout that followed missed
       the insertion limit (R233, R234). The overflow stays open.
   * - DR-9
     - High
     - u_cam at the south-edge centre overlapped u_area_1 by 165 um in height.
     - u_cam at x 600 to 1,080 um. A third pipe's memory is derived only if
       the first synthesis chooses it.
     - signoff macros check; the floorplan check in CI.
     - Passes: floorplan check (28 passed) and signoff macros (11 of 11)
       (R68)
   * - DR-10
     - Low
     - The plan's utilization did not follow from its own numbers.
     - The outline is derived from the first synthesis with every keep-out
       listed by area.
     - The floorplan check in CI; the derivation in the floorplan document.
     - Passes: 45.0% derived from the frozen netlist at the outline
       1,676 x 2,514 um, 49.3% placed (R68 floorplan check)
   * - DR-11
     - Low
     - SRAM address and control pins have a 0.04 ns transition limit that no
       cell meets, 50 to 195 um from any driver.
     - A placement strip along each macro's side pins holds their drivers. The
       pins are listed for sign-off as a limit that no cell meets, held to the
       SDC's limit, with the figure marked as an estimate.
     - signoff electrical with the listed pins; placement report of those
       pins' transition.
     - Passes in signoff electrical with the 148 pins listed, the worst SRAM
       input at 0.567 ns against the SDC's 0.8 ns (R68)
   * - SR-1
     - High
     - The pump's inlet and delivery valves followed sign(dp), so the rail
       emptied back into the pump chamber on the suction stroke. The model
       used the same formula, so its vectors agreed with the RTL.
     - A ONE_WAY bit in each orifice row gives Q = 0 and G = 0 for reversed
       dp. The metering inlet and delivery valve set it.
     - Model test of a pump stroke against the expected physical behaviour;
       bench run pump_stroke.
     - Passes (model test and R68 bench)
   * - SR-2
     - High
     - A reset synchronizer aligns only release, so presetn asserted near a
       clk edge cleared the clk-side handshake inside its setup window, and
       rst_n cleared pclk-side state behind pready.
     - Each reset reaches the other domain as a level through a two-flop
       synchronizer, for assertion and release, and clears the handshake there
       synchronously. The minimum reset length includes that delay.
     - Bench run reset_both; signoff crossings.
     - Passes, signoff crossings included (R68)
   * - SR-3
     - Medium
     - A second Newton step in both reciprocal units and one more cycle for the
       rail's update would make the loop 43 cycles.
     - Both units take one step; the seeds give 2^-13 and 2^-15 after it,
       measured by the model test. A volume is updated as soon as its sums are
       complete, so the rail and the last volume take consecutive cycles.
     - Bench FIGURE substep_cycles.
     - Passes: 38 cycles (R68 bench); 2^-13.47 and 2^-16.00 measured by the
       model test in CI on the model of R68's commit
   * - SR-4
     - Medium
     - Idle was undefined, so a table write while a frame ran could take port
       0 from an engine read.
     - Idle is RUN clear and the last frame finished, shown in STATUS.IDLE. A
       table, memory or parameter access while not idle ends with pslverr and
       has no effect. crank_ready is low while RUN is clear.
     - Bench run apb_tables.
     - Passes (R68 bench)
   * - SR-5
     - Medium
     - A needle resting on its seat could report a seat contact every frame.
     - An event is flagged only when the needle arrives at a limit it was not
       at before the sub-step, ORed over both sub-steps.
     - Model test and bench run contacts.
     - Passes (model test and R68 bench)
