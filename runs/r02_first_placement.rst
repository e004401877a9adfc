==============================================
R02: first placement on the designed floorplan
==============================================

The first run through detailed placement used a netlist of 87,212 cells and
974,714 um² of cells with scan flip-flops. The plan's outline of 1,460 x
2,190 um would have been 80.7% full, so the outline was derived again at 45%
starting utilization as 1,670 x 2,505 um (the floorplan document, section
Outline).

.. code-block:: text

   worst setup slack, placement wires               -1.562 ns
   worst setup slack, global route wires            -2.713 ns
   gcell edges over capacity (global route)           3191
   heaviest SRAM output net    u_area_0 .. dout0[6]    35.9 fF (limit 27.6)
   slowest SRAM address or control pin   wmask0[3]     1.899 ns

The worst path ran from the squaring product of the density reciprocal square
root through the Newton subtraction into the next multiplier's partial
products, 14.3 ns of logic in one stage. Congestion gathered in band P at the
mouth of the central channel, in the west margin beside the even memories and
in the band under u_cam.

The RTL fixes of runs R03 and R04 followed. Congestion and the SRAM pin
limits stayed open.
