=================================
R03, R04: RTL timing at placement
=================================

The long paths were fixed in the RTL while placement was the last stage, run
by run, each change judged on the placed design at ss_100C_1v60 with the
long-life grade. The table below gives every run of the series: the first is
R03 and the last R04. WNS and TNS are in ns, placement-wire and global-route
estimates.

===== ============================================= ======= ====== ======= ======== ======= ======== =======
Step  Change                                        Cells   Regs   WNS pl  TNS pl   WNS GR  TNS GR   Over
===== ============================================= ======= ====== ======= ======== ======= ======== =======
0     RTL at 17c3f08                                86,924  14,353 -2.535  -76.58   -4.017  -456.67  4,118
1     Blend takes its origin term as an addend      86,364  14,261 -1.293  -106.71  -2.116  -567.72  2,538
2     Register writes merge into their own word     87,045  14,261 -1.628  -60.46   -2.360  -165.11  2,965
3     Sequencer registers the issued nodes          87,480  14,277 -2.877  -69.90   -3.428  -209.93  2,809
4     Multiplier operand in 8-bit parts (reverted)  89,001  14,881 -2.341  -88.00   -3.375  -204.97  3,051
5     Operands swapped on the G path, 3 Y0 later    87,557  14,229 -0.914  -22.58   -1.644  -134.12  2,364
6     Addend registered only where it can be set    82,599  12,828 -0.768  -35.29   -3.273  -203.05  2,804
7     Twist as a difference of diagonal sums        83,283  12,828 -0.572  -13.45   -1.852  -82.93   2,195
===== ============================================= ======= ====== ======= ======== ======= ======== =======

A new synthesis of an unchanged design moved WNS by about 1 ns between
steps 2 and 3, so single steps are judged by their paths, not by WNS alone.
The 8-bit operand split added 1,600 cells and congestion without gain and was
reverted. Step 6 removed 1,401 constant addend registers and 4,958 cells.

The target at this stage, clk WNS no worse than -0.625 ns with the placement
estimate, is met at -0.572 ns. The global-route estimate is -1.852 ns, on the
blend of the density corners, whose net is detoured around congestion to
0.57 pF. Placement runs no timing repair, so the clock-tree stage's repair
is the next lever. The worst paths of R04 are listed below.

.. code-block:: text

   -0.572  u_volume_unit.operand -> u_volume_unit.u_product.pp_high
   -0.559  u_pump_unit.u_slope_multiplier.pp_low -> .product
   -0.452  u_volume_unit.operand -> u_volume_unit.u_product.pp_low
   -0.277  u_property_unit.bulk_capture -> g_blend.twist   (-1.852 global route)
   -0.274  u_frame_sequencer.orifice_read_b -> u_orifice_pipe.dp_1

Every step kept the results bit-identical to the reference model on every
testbench run, with sub-steps of 38 cycles and frames of 78.
