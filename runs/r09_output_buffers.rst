================================================
R09: output buffers; stopped on two small misses
================================================

The layout of commit abd42e5, whose tree stage buffers the output ports
too, was signed off whole. The run was stopped after 560 s, once two checks
had failed, so that the ECO stage could be mended; it wrote no record.
Every check that had finished passed but these:

.. code-block:: text

   FAIL  electrical  slew/func/ss_100C_1v60: 1 pins over; worst
                     load_slew32250/A 0.8783 ns (at most 0.8)
   FAIL  slack       hold/func/ff_n40C_1v95: -0.00066 ns,
                     u_volume_unit.pressure_pipe[2][4] Q to
                     u_volume_unit.pressure_pipe[4][22] SCD; 1 of 27651
                     endpoints

The output ports now pass port_buffers, and clocks passes with no pending
row: clock-pin slew at typical and the port registers' skew are within their
limits. crossings, equiv, placement, antenna, coverage, macros, corners,
exceptions, constrained, sdc and routing passed as well; power, ir,
gatesim, lvs, rtl and drc did not finish.

Both misses come from the ECO stage. It repaired one round on its own
extraction and left the slew that routing the repaired nets again made. Its
extraction guessed the via resistances, which the platform's technology LEF
lacks, while sign-off takes the kit's (mcon 9.3, via 4.5, via2 and via3
3.41, via4 0.38 ohm a cut): on the hub nets of the clk tree sign-off read
276 ohm where the flow read 103, and the hold path above had +0.099 ns in
the flow. The flow now sets the kit's cut resistances before every
extraction, and the ECO stage repairs in rounds until nothing fails (run
R10).

The project's checks on this layout: clk insertion delay 3.315 ns and skew
0.554 ns (pass), trunk wiring 42 of 1,102 nets off the rule (fails), scan
shift through all eight chains (passes) and no unknown output after reset
(passes). With the sign-off's own parasitics the clock check read 3.175 ns
and 0.553 ns.
