run,date,rtl,stage,cells,cell_area_um2,wns_ns,tns_ns,hold_ns,overflow_edges,drc,note
R01,2026-12-22,before 17c3f08,synthesis,87101,,-6.909,-1586.0,,,,"first synthesis of the full RTL; synthesis's own estimate before any repair"
R02,2026-12-22,before 17c3f08,detail_place,87212,974714,-1.562,-47.28,,3191,,"first placement on the designed floorplan; global-route wires -2.713 / -349.2"
R03,2026-12-22,17c3f08,detail_place,86924,,-2.535,-76.58,,4118,,"start of the timing series; global-route wires -4.017 / -456.7"
R04,2026-12-22,e17fe24,detail_place,83283,,-0.572,-13.45,,2195,,"end of the timing series; global-route wires -1.852 / -82.93"
R05,2026-12-23,4c910f8,signoff,83276,1054229,0.679,0.0,0.093,148,26,"first whole sign-off on the first routed layout; shift-mode recovery -6.06 from the reset bound; clk mean latency 4.39 ns"
R06,2026-12-23,a2d06e5,signoff,83276,1041210,0.815,0.0,0.101,145,0,"whole sign-off on the committed route stages; 46 test-control pins over the slew limit, 7 npc.2 markers, clock-pin slew 172 ps, clk insertion 5.88 ns"
R07,2026-12-23,147a6eb,signoff,83276,1040600,0.720,0.0,0.098,148,5,"whole sign-off after the test-control repair; electrical passes; open: clock-pin slew 175 ps, 5 npc.2, clk insertion 5.90 ns (own check)"
R08,2026-12-23,2bce471,signoff,83276,1063110,0.605,0.0,0.042,64,0,"whole sign-off with the own clock tree on the frozen outline; clocks and drc pass; electrical fails on 11 unbuffered outputs; clk insertion 3.317 ns, skew 0.550 ns (own check)"
R09,2026-12-23,abd42e5,signoff,83276,,,,-0.001,92,,"output buffers; stopped after 560 s on one pin at 0.878 ns slew and one hold miss of 0.7 ps, both from the ECO's extraction without the kit's via resistances"
R10,2026-12-23,f5db982,signoff,83276,1052680,0.446,0.0,0.028,82,0,"SIGNOFF PASS, 29 checks; kit via resistances in the flow, ECO in four rounds; own checks: clk insertion 3.386 ns, skew 0.549 ns, 38 of 1,149 trunk nets off the rule (fails)"
R11,2026-12-23,e0f3b52 + tree change,eco,,,0.084,0.0,0.046,79,0,"gate copies as leaves, no delay cell above the leaves, hubs in a row; own checks: insertion 3.209 ns, skew 0.821 ns (fails), 21 of 423 trunk nets off the rule"
R12,2026-12-23,e0f3b52 + tree change,detail_route,,,,,,79,0,"R11's global route routed again with the trunk nets first and taper refused: the same 21 of 423 nets off the rule"
R13,2026-12-23,e0f3b52 + tree change,eco,,,0.061,0.0,0.051,92,0,"delay cells at sectors and regions 25 um away, hub row 20 um north; insertion 3.350 ns, skew 0.666 ns (fails), transition 0.688 ns (fails), 37 of 539 trunk nets off the rule"
R14,2026-12-23,e0f3b52 + tree change,global_route,,,,,,405,,"small leaves joined, clock cells padded: stopped at global route; without padding 407, with a bounded join 583"
R15,2026-12-23,e0f3b52 + tree change,eco,,,0.255,0.0,0.022,89,0,"R13 without the offset, roots halfway, slew at far pins, early leaves delayed; insertion 3.194 ns, skew 0.545 ns, transition 0.616 ns (fails), 14 of 528 trunk nets off the rule"
R16,2026-12-23,e0f3b52 + tree change,eco,,,0.323,0.0,0.015,78,0,"R10's tree with R13 and R15's fixes; insertion 3.453 ns, skew 0.549 ns, transition 0.613 ns (fails), 47 of 1,115 trunk nets off the rule"
R17,2026-12-23,e0f3b52 + tree change,global_route,,,,,,452,,"relay buffers halfway, roots among the hubs: stopped at global route"
R18,2026-12-23,e0f3b52 + tree change,eco,,,0.130,0.0,0.053,653,0,"clock buffers as roots and hubs, routed with the overflow limit lifted; insertion 3.911 ns, skew 0.632 ns, transition 0.664 ns, 114 of 1,024 trunk nets off the rule (all fail)"
R19,2026-12-23,1f96bff + density caps,global_route,,,,,,176,,"density caps over the area band and two corners; the placer keeps capped areas empty"
R20,2026-12-23,1f96bff + band keep-out,global_route,,,,,,460,,"keep-out along the area band; band clear, 146 edges at placement, spread over the core after the tree"
R21,2026-12-23,1f96bff + placement option,detail_place,,,,,,98,,"routability-driven global placement: the same placement as R10"
R22,2026-12-23,1f96bff + adjustments,detail_route,,,,,,132,0,"met1 and met2 adjustments 0.20 and 0.25: more overflow, a 1.86 mm detour"
R23,2026-12-23,1f96bff + rounds,global_route,,,,,,79,,"200 rounds for the first global route: as the default"
R24,2026-12-23,1f96bff + region adjustment,global_route,,,,,,228,,"lower met1 adjustment over the area band alone: worse, hot spots moved to band N"
R25,2026-12-23,ddd616d,signoff,83276,1080700,0.454,0.0,0.011,89,0,"clean make signoff: 28 sign-off checks pass, record fails on figures moved from R10 (then recorded); own checks: insertion 3.194 ns, skew 0.545 ns, transition 0.616 ns on 52 pins (fails), 14 of 528 trunk nets off the rule (fails), scan shift, four-state and floorplan pass"
R26,2026-12-23,3a020f4 + tree change,eco,,,0.079,0.0,0.013,66,0,"heads at the port, tighter root and hub loads, hubs moved out of the row; spreading at the first route's overflow (123 to 24 edges, 66 after repair); insertion 3.008 ns, skew 0.549 ns, transition 0.620 ns on 8 pins, trunk wiring 30 of 495"
R27,2026-12-23,3a020f4 + tree change,global_route,,,,,,172,,"R26 with a second spreading after repair: 56 edges became 172"
R28,2026-12-23,3a020f4 + tree change,global_route,,,,,,4407,,"roots and heads grouped by the sum of their paths: 49 heads, 49 roots; stopped at global route"
R29,2026-12-23,3a020f4 + tree change,global_route,,,,,,2383,,"hub move judged on paths round the memories with a half-perimeter floor, roots and heads in columns; stopped at global route"
R30,2026-12-23,3a020f4 + tree change,global_route,,,,,,6912,,"R29 with the layer adjustments set during placement; stopped at global route"
R31,2026-12-23,3a020f4 + tree change,global_route,,,,,,668,,"R29 without the columns; stopped at global route"
R32,2026-12-23,3a020f4 + tree change,eco,,,0.053,0.0,0.007,30,0,"hub move judged on the group estimate and the detours round the memories; 8 heads, 26 roots, 18 hubs moved; route 106 edges, 26 after spreading, 30 after repair; insertion 3.138 ns, skew 0.548 ns, transition 0.588 ns on 6 pins, trunk wiring 28 of 558"
R33,2026-12-23,3a020f4 + tree change,global_route,,,,,,339,,"R32 with roots moved as hubs are and paths in the grouping of roots and heads; stopped at global route"
R34,2026-12-23,b539af7 + ECO change,eco,,,0.285,0.0,0.018,30,0,"R32's routed database, ECO makes slow clock drivers faster along their chain: transition 0.589 ns on 4 pins (roots 17 and 25 at inv_16); insertion 3.081 ns, skew 0.543 ns, trunk wiring 32 of 534"
R35,2026-12-23,b539af7 + ECO change,eco,,,,,,30,,"relays halfway on the straight line for any cell at its fastest size, balance in the same round on estimates: latest arrival rose from 3.09 to 4.25 ns; stopped"
R36,2026-12-23,b539af7 + ECO change,eco,,,0.015,0.0,0.067,30,0,"relays for heads, roots and hubs at the shortest longer leg round the memories, balance a round later: transition 0.544 ns on 3 pins; insertion 3.314 ns, skew 0.533 ns, trunk wiring 58 of 748"
R37,2026-12-23,b539af7 + ECO change,eco,,,-0.202,-0.202,0.065,30,0,"relay takes only the far slow pins, placed outside keep-outs: transition 0.470 ns passes; setup fails after a repair net routed 1.85 mm round the area band; insertion 3.291 ns, skew 0.542 ns, trunk wiring 57 of 765"
R38,2026-12-23,b539af7 + ECO change,eco,,,-0.009,-0.009,0.065,30,0,"R37 and cells above the latest leaves made faster: one pump multiplier endpoint misses setup; insertion 3.279 ns, skew 0.538 ns, transition 0.470 ns, trunk wiring 63 of 782"
R39,2026-12-23,b539af7 + ECO change,eco,,,0.057,0.0,0.065,30,0,"R38 and setup misses mended first by a slower capturing leaf: every ECO check passes; insertion 3.279 ns, skew 0.538 ns, transition 0.470 ns, trunk wiring 63 of 782 (fails); sign-off slack and electrical pass (setup 0.285 ns, hold 0.066 ns)"
R40,2026-12-23,eb45528,signoff,83276,1084000,0.285,0.0,0.066,30,0,"clean make signoff of R39's flow: 27 checks pass; clocks fails on the clock-pin slew at typical (178.5 ps at 4 pins of the gate copy that the setup step made an sdlclkp_1) and record on moved figures; own checks: insertion 3.279 ns, skew 0.538 ns, transition 0.470 ns pass, trunk wiring 63 of 782 fails; scan shift, four-state, floorplan pass"
R41,2026-12-23,6e33758,signoff,83276,1083963,0.285,0.0,0.066,30,0,"clean make signoff: 28 sign-off checks pass, record fails on power and excepted endpoints moved from R25 (then recorded); own checks: insertion 3.279 ns, skew 0.538 ns, transition 0.470 ns pass, trunk wiring 63 of 783 fails; scan shift, four-state and floorplan pass"
R42,2026-12-23,19d6d39,signoff,83276,1083963,0.285,0.0,0.066,30,0,"clean make signoff with R41's record: SIGNOFF PASS, 29 checks; own checks: insertion 3.279 ns, skew 0.538 ns, transition 0.470 ns pass, trunk wiring 63 of 783 fails (pending row); scan shift, four-state and floorplan pass; same DEF as R41"
R43,2026-12-24,f8db1a4,eco,83276,1083963,0.086,0.0,0.065,47,0,"R42's layout rebuilt cell for cell, overflow counted from every congestion entry: 47 edges (48 tracks), of which 30 crowded (R42's 30 was that count); first route 174; flow figures on extracted wires, clk arrivals 2.741 to 3.279 ns"
R44,2026-12-24,f8db1a4,global_route,,,0.012,0.0,0.101,134,,"spreading at every edge over capacity, not only the crowded ones: best round 50, end 134; not kept"
R45,2026-12-24,f8db1a4,global_route,,,-0.537,-2.004,0.090,1338,,"spreading rounds as trials taken back when no better, and spreading after repair: stopped at the 200-edge limit (1,614 with repair limited to failing paths); not kept"
R46,2026-12-24,f8db1a4,global_route,,,-1.178,-3.424,0.098,135,,"trials with four rounds' patience, spreading after repair too: 135, setup lost to moved late cells; after repair only 813, 30 rounds of four sites 1,075; not kept"
R47,2026-12-24,f8db1a4,global_route,,,0.135,0.0,0.100,37,,"repair at global route limited to the cells of failing paths: 95 after repair fell to 50, end 37, setup at global route +0.135 (R43 +0.514); with 30 rounds 91; not kept"
R48,2026-12-24,f8db1a4,eco,,,0.072,0.0,-0.030,29,0,"30 spreading rounds: 13 after spreading, 29 at the end; routed clean, but the ECO's clock balance did not settle: clk arrivals to 3.546 ns over the 3.5 ns limit, hold -0.030 at ff_n40C_1v95; not kept"
R49,2026-12-24,f8db1a4,global_route,,,0.325,0.0,0.097,28,,"R48 with 10 more spreading rounds after antenna repair: 19 after one round, 28 at the end; not kept"
R50,2026-12-24,dc0614b,signoff,83276,1083963,0.285,0.0,0.066,47,0,"clean make signoff at the new overflow count: SIGNOFF PASS, 29 checks, final DEF equal to R43's; own checks: insertion 3.279 ns, skew 0.538 ns, transition 0.470 ns pass, trunk wiring 63 of 783 fails (pending row); scan shift, four-state and floorplan pass; 46 min"
R51,2026-12-24,6f83424 + lane,global_route,,,0.364,0.0,0.101,396,,"a hard lane along the middle of the area band, as in R20, at 20, 30 and 40 um: 396, 499 and 421 edges at the end of the stage (first route 397, 502, 411; R43: 174 and 47); the band clears, its logic moves north of the cam memory and that region overflows; not kept"
R52,2026-12-24,9d2a039 + adjustments,global_route,,,0.201,0.0,0.100,158,,"met3 and met4 adjustments 0 for 0.10 from R43's tree: the router keeps met3 and met4 to their tracks instead of a closer pitch, first route 553 on met1 and met2, 13 after repair, 158 at the end; not kept"
R53,2026-12-24,9d2a039 + band,global_route,,,0.458,0.0,0.100,220,,"area band 85.5 um, u_area_0 13.8 um north: first route 403, stopped at 220 with new crowding in band N and at the west edge; not kept"
R54,2026-12-24,9d2a039 + route option,global_route,,,0.330,0.0,0.095,57,,"global routes without timing from R43's tree: first route 120, after repair 148, end 57; not kept"
R55,2026-12-24,9d2a039 + write bus,global_route,,,0.223,0.0,0.100,603,,"a buffer for each write-bus bit of u_area_0 at the band's west end, fed up the west margin: the band overflows along its length, first route 780, stopped at 603; not kept"
R56,2026-12-24,9d2a039 + band,global_route,,,0.137,0.0,0.100,602,,"area band 99.3 um, u_area_0 27.6 um north: first route 474, still tightest at the band's east end, stopped at 602; not kept"
R57,2026-12-24,9d2a039 + band + seed,global_route,,,0.039,0.0,0.101,990,,"R56 with placement seed 8: first route 1,526, stopped at 990; not kept"
R58,2026-12-24,9d2a039 + seed,global_route,,,-0.585,-4.548,0.101,1313,,"the present floorplan with placement seed 8: first route 693, stopped at 1,313 with band P and band N crowded; shows the spread between placements; not kept"
R59,2026-12-24,9d2a039 + macro move,global_route,,,0.191,0.0,0.102,970,,"u_area_0 100 um east of the west edge, band open at both ends: first route 726, tightest at the mouth of the channel under u_area_0, stopped at 970; not kept"
R60,2026-12-24,9d2a039 + macro move + seed,global_route,,,0.376,0.0,0.103,401,,"R59 with placement seed 8: first route 345, stopped at 401, tightest in band N; not kept"
R61,2026-12-24,4e01cd6,signoff,83276,1083963,0.285,0.0,0.066,47,0,"clean make signoff with the ECO stage's detour step: net1713 and net27024 (1.6 mm round an area memory on R42) routed again, no net over four times its half-perimeter; SIGNOFF PASS, 29 checks, record 17 of 17; own checks: insertion 3.279 ns, skew 0.538 ns, transition 0.456 ns pass, trunk wiring 63 of 783 fails (pending row); scan shift, four-state and floorplan pass; stages to detailed routing and the netlist equal R50's; 52 min"
R62,2026-12-24,22be724 + seed,global_route,,,-0.434,-2.784,-0.003,2578,,"the present flow with placement seed 9: first route 2,250, after repair 2,835, end 2,578; the central channel between the density memories, band P and band N at its mouth and the area band overflow (runs/r62_placement_draws.rst); not kept"
R63,2026-12-24,22be724 + placement mode + seed,global_route,,,0.320,0.0,0.100,89,,"routability-driven global placement (inflation target 0.70, layer adjustments set before it), seed 7: first route 185, end 89 (R61's draw: 174 and 47); not kept"
R64,2026-12-24,22be724 + placement mode + seed,global_route,,,0.110,0.0,0.100,1153,,"R63's placement mode with seed 8: first route 949, end 1,153 (R58 on the present flow: 693 and 1,313); not kept"
R65,2026-12-24,22be724 + placement mode + seed,global_route,,,-1.678,-5.732,0.100,2735,,"R63's placement mode with seed 9: first route 2,196, end 2,735, setup -1.678 ns after repair; not kept"
R66,2026-12-24,22be724 + placement mode + seed,global_route,,,-0.701,-8.787,0.075,4601,,"global placement without timing, seed 7: first route 1,537, end 4,601, logic spread into the area band's east end; not kept"
R67,2026-12-24,22be724 + placement mode + seed,global_route,,,-0.747,-13.797,0.100,1718,,"global placement without timing, seed 8: first route 1,504, end 1,718; not kept"
R68,2026-12-24,22be724,signoff,83276,1083963,0.283,0.0,0.067,47,0,"clean make signoff with the ECO stage's trunk width step: 2,062 trunk wire segments on 378 nets given the rule's width back, 137 left narrow; SIGNOFF PASS, 29 checks, record 17 of 17; own checks: insertion 3.280 ns, skew 0.538 ns, transition 0.456 ns pass, trunk wiring 36 of 783 fails (pending row; R61: 63); scan shift, four-state and floorplan pass; 48 min"
R69,2026-12-24,322ebe4 + channel + seed,global_route,,,-0.141,-0.372,0.101,1772,,"wide channel: u_bulk_odd and u_density_odd flush with the core's east edge, channel 276 um, seed 7: first route 1,560, end 1,772; the overflow moves to the band mouths and both edge margins; not kept"
R70,2026-12-24,322ebe4 + channel + seed,global_route,,,-1.788,-2.27,0.102,965,,"wide channel, seed 8: first route 765, end 965; not kept"
R71,2026-12-24,322ebe4 + channel + seed,global_route,,,-1.355,-31.217,0.102,1777,,"wide channel, seed 9: first route 1,360, end 1,777 (R62: 2,578); the channel clears; not kept"
R72,2026-12-24,322ebe4 + pocket padding + seed,global_route,,,0.402,0.0,0.100,55,,"two sites of padding for every cell in band N, band P and the area band before the detail place stage's global placement, seed 7: pockets at 35 to 38% of their rows, first route 329, end 55; not kept"
R73,2026-12-24,322ebe4 + pocket padding + seed,global_route,,,0.292,0.0,0.100,366,,"padded pockets, seed 8: first route 438, end 366 (R58: 1,313); not kept"
R74,2026-12-24,322ebe4 + pocket padding + seed,global_route,,,-0.421,-0.494,0.101,4154,,"padded pockets, seed 9: first route 2,928, end 4,154; the channel overflows as in R62; not kept"
R75,2026-12-24,322ebe4 + channel + pocket padding + seed,global_route,,,-2.024,-12.592,0.100,577,,"wide channel and padded pockets, seed 7: first route 570, end 577; not kept"
R76,2026-12-24,322ebe4 + channel + pocket padding + seed,global_route,,,0.317,0.0,0.101,271,,"wide channel and padded pockets, seed 8: first route 457, end 271; not kept"
R77,2026-12-24,322ebe4 + channel + pocket padding + seed,global_route,,,-1.496,-24.896,0.103,1171,,"wide channel and padded pockets, seed 9: first route 507, end 1,171; band mouths and edge margins over; not kept"
R78,2026-12-24,322ebe4 + row reserve + seed,global_route,,,-0.137,-0.137,0.100,1026,,"met1 and met2 reserve by region over the gcells that hold rows, keep-outs and margins at full capacity, seed 7: first route 1,526 (R61: 174), end 1,026; the region adjustment takes more than the layer adjustment; not kept"
R79,2026-12-24,322ebe4 + row reserve + seed,global_route,,,0.133,0.0,0.101,2082,,"row reserve by region, seed 9: first route 2,512, end 2,082; not kept"
R80,2026-12-24,322ebe4 + channel + corridors + seed,global_route,,,-0.636,-6.963,0.101,732,,"wide channel, band N 100 um with a 30 um corridor, band P 160 um with a 70 um corridor, seed 7: 50.3% derived utilization, placer target raised to 0.59, first route 428, end 732; not kept"
R81,2026-12-24,322ebe4 + channel + corridors + seed,global_route,,,-0.692,-3.882,0.101,146,,"wide channel and corridors, seed 9: first route 302, end 146; not kept"
R82,2026-12-24,322ebe4 + channel + pocket padding + corridors + seed,global_route,,,-0.712,-3.952,0.103,191,,"wide channel, padded pockets and corridors, seed 7: first route 382, end 191; not kept"
R83,2026-12-24,322ebe4 + channel + pocket padding + corridors + seed,global_route,,,-1.571,-14.106,0.101,267,,"wide channel, padded pockets and corridors, seed 8: first route 505, end 267; not kept"
R84,2026-12-24,322ebe4 + channel + pocket padding + corridors + seed,global_route,,,-0.133,-0.392,0.101,61,,"wide channel, padded pockets and corridors, seed 9: first route 118, end 61; floorplan check fails on 57.4% placed utilization and six east pins; not kept"
R85,2026-12-24,322ebe4 + channel rows + seed,global_route,,,0.482,0.0,0.101,95,,"columns 276 um apart with a 150 um keep-out lane and rows along both memories, 45.3% derived utilization, seed 7: first route 308, end 95; not kept"
R86,2026-12-24,322ebe4 + channel rows + seed,global_route,,,0.410,0.0,0.100,914,,"channel rows, seed 9: first route 849, end 914 (R62: 2,578); band P mouths, the area band and the field north-east of u_area_0 over; not kept"
R87,2026-12-24,322ebe4 + channel rows + pocket padding + seed,global_route,,,0.214,0.0,0.101,869,,"channel rows and padded pockets, seed 9: first route 901, end 869; not kept"
R88,2026-12-24,322ebe4 + spreading + seed,global_route,,,0.254,0.0,0.101,63,,"the spreading rounds run on the detail place stage's estimate before the tree, seed 7: estimate 98 to 46, first route 142, end 63; not kept"
R89,2026-12-24,322ebe4 + spreading + seed,global_route,,,0.275,0.0,0.100,811,,"spreading before the tree, seed 8: first route 669, end 811; not kept"
R90,2026-12-24,322ebe4 + spreading + seed,global_route,,,0.045,0.0,0.099,2692,,"spreading before the tree, seed 9: estimate 1,410 to 1,023, first route 2,268, end 2,692; not kept"
R91,2026-12-24,322ebe4 + channel rows + corridors + seed,global_route,,,0.210,0.0,0.102,490,,"channel rows, band P corridor 60 um and a 20 um corridor along band N at the present band heights, 47.4% derived utilization, seed 7: channel and bands clear, the field north-east of u_area_0 and the area band over; first route 460, end 490; not kept"
R92,2026-12-24,322ebe4 + channel rows + corridors + seed,global_route,,,-0.376,-0.376,0.102,715,,"channel rows and corridors, seed 8: first route 621, end 715; not kept"
R93,2026-12-24,322ebe4 + channel rows + corridors + seed,global_route,,,0.432,0.0,0.100,601,,"channel rows and corridors, seed 9: first route 546, end 601; not kept"
R94,2026-12-24,322ebe4 + density + seed,global_route,,,0.072,0.0,0.102,486,,"placement density 0.52 for 0.55 (minimum feasible 0.505), seed 7: first route 394, end 486; band N west of the channel's mouth and the west margin beside u_bulk_even over; not kept"
R95,2026-12-24,322ebe4 + density + seed,global_route,,,0.232,0.0,0.100,590,,"placement density 0.52, seed 8: first route 791, end 590 (R58: 1,313); not kept"
R96,2026-12-24,322ebe4 + density + seed,global_route,,,-0.591,-1.015,0.100,2027,,"placement density 0.52, seed 9: first route 1,005, end 2,027 (R62: 2,578); not kept"
R97,2026-12-24,2576fa3 + met4 pitch 54.28,global_route,,,0.351,0.0,0.101,180,,"met4 straps at twice the pitch (54.28 um), seed 7: first route 209, after repair 232, end 180; met2 to met4 resources 7 to 11% up; not kept"
R98,2026-12-24,2576fa3 + met4 pitch 54.28 + seed,global_route,,,0.192,0.0,0.101,1072,,"met4 straps at twice the pitch, seed 8: first route 1,101, end 1,072 (R58: 1,313); not kept"
R99,2026-12-24,2576fa3 + met4 pitch 54.28 + seed,global_route,,,0.359,0.0,0.101,649,,"met4 straps at twice the pitch, seed 9: first route 437, end 649 (R62: 2,578); not kept"
R100,2026-12-24,2576fa3 + last rounds,global_route,,,0.490,0.0,0.099,18,,"R68's tree, 12 last spreading rounds at every edge over capacity, up to 2 sites: 47 to 18"
R101,2026-12-24,2576fa3 + last rounds,global_route,,,-0.957,,0.099,100,,"R68's tree, 30 last rounds up to 3 sites: best 35, end 100; the padding adds up and the count runs away"
R102,2026-12-24,2576fa3 + last rounds + seed,global_route,,,,,,,,"seed 9 tree, last rounds up to 3 sites: 2,578 to 1,820 after two rounds of about 3,590 cells; stopped by hand"
R103,2026-12-24,2576fa3 + met4 pitch + last rounds + seed,global_route,,,-0.945,,0.101,262,,"R99's tree, 30 last rounds up to 3 sites: 649 to 262"
R104,2026-12-24,2576fa3 + last rounds kept at best,global_route,,,0.490,0.0,0.099,18,,"R68's tree, last rounds up to 2 sites, best round kept: 18 (round 11)"
R105,2026-12-24,2576fa3 + last rounds kept at best,global_route,,,0.494,0.0,0.099,26,,"R68's tree, up to 1 site: 26 (round 6)"
R106,2026-12-24,2576fa3 + met4 pitch + last rounds kept at best,global_route,,,0.307,0.0,0.099,59,,"R97's tree, up to 2 sites: 180 to 59 (round 23)"
R107,2026-12-24,2576fa3 + last rounds kept at best,global_route,,,-0.302,-0.302,0.099,10,,"R68's tree, 40 rounds, padding 2 raised to 5 sites: 10 at round 24 (190 at round 40); setup lost in the area band"
R108,2026-12-24,2576fa3 + met4 pitch + last rounds kept at best,global_route,,,-0.382,,0.100,48,,"R97's tree, as R107: 48 (round 30)"
R109,2026-12-24,2576fa3 + spreading before the tree + last rounds,global_route,,,0.188,0.0,0.101,10,,"R88's tree, as R107: 63 to 10 (round 30)"
R110,2026-12-24,2576fa3 + last rounds + press,global_route,,,,,,10,,"after R107's best round, region adjustment 0.5 or 0.9 over the edges left and one-site moves: 817 to 925 edges counted with the press; nothing kept"
R111,2026-12-24,2576fa3 + last rounds + moves,global_route,,,,,,10,,"after R107's best round, moves of 1 to 4 sites as trials taken back: 721 to 911 edges after each; nothing kept"
R112,2026-12-24,09e0d6a,global_route,,,-0.302,-0.302,0.099,10,,"the last rounds as committed, on R68's tree: 47 to 10 (round 24)"
R113,2026-12-24,09e0d6a + seed,global_route,,,-4.342,-36.190,0.101,640,,"seed 8 from the floorplan: 1,313 to 640 (round 30), setup lost"
R114,2026-12-24,09e0d6a + seed,global_route,,,,,,,,"seed 9 tree: kept round 1,202, routes read again 1,225; the stage's check stopped it"
R115,2026-12-24,09e0d6a to d3fe386,eco,,,-0.401,-0.526,0.005,10,,"make signoff, then again in the same build folder: ECO placement check on a diode, trunk width name match, then setup -0.401 ns, 3 limits and 6 detours after the ECO; sign-off stopped"
R116,2026-12-24,ac0ce9e,global_route,,,0.493,0.0,0.099,17,,"last rounds with 6,789 cells of paths within 1.0 ns kept in place, on R68's tree: 47 to 17 (round 15)"
R117,2026-12-24,ac0ce9e + seed,global_route,,,-3.608,-34.973,0.100,534,,"seed 8 from the floorplan: 1,313 to 534 (round 40), setup lost"
R118,2026-12-24,ac0ce9e + seed,global_route,,,,,,,,"seed 9 tree: kept round 1,210, routes read again 1,249; the stage's check stopped it"
R119,2026-12-24,ac0ce9e,signoff,83276,1084280,0.269,0.0,0.060,17,0,"clean make signoff with the last spreading rounds (best round 15 kept, 6,789 cells of paths within 1.0 ns in place): global route 47 to 17 edges (17 tracks); 28 sign-off checks pass, the record fails on excepted endpoints (15,660 against R68's 15,658); own checks: insertion 3.273 ns, skew 0.534 ns, transition 0.477 ns pass, trunk wiring 48 of 795 fails (pending row); scan shift, four-state and floorplan pass; 48 min"
R120,2026-12-24,ac0ce9e,record,83276,1084280,0.269,0.0,0.060,17,0,"signoff run --record on R119's layout and build: SIGNOFF PASS, 28 checks, record not compared; 15 figures written to runs/signoff.csv; 42 min"
R121,2026-12-24,92ef2c5,signoff,83276,1084280,0.269,0.0,0.060,17,0,"clean make signoff with R120's record: SIGNOFF PASS, 29 checks, record 17 of 17; own checks as R119: insertion 3.273 ns, skew 0.534 ns, transition 0.477 ns pass, trunk wiring 48 of 795 fails (pending row); scan shift, four-state and floorplan pass; 58 min"
R122,2026-12-25,8387fca,global_route,,,0.493,0.0,0.099,17,,"the present stage alone on R121's tree, for reference: 47 after antenna repair, 17 at the end (round 15), as R121"
R123,2026-12-25,8387fca + routed again,global_route,,,0.489,0.0,0.099,12,,"eight routes of the nets over the edges left after antenna repair (47 to 35, then no change), then the last rounds: 12 (round 35)"
R124,2026-12-25,8387fca + routed again,global_route,,,0.488,0.0,0.099,9,,"the nets over the edges left routed again after antenna repair and after each last round: 9 (round 25); detailed routing and the ECO stage then pass every ECO check (clk 2.733 to 3.260 ns, setup +0.003 ns and hold +0.063 ns on the ECO's extraction)"
R125,2026-12-25,8387fca + routed again,global_route,,,0.488,0.0,0.099,9,,"as R124 with every net whose pins span the edges left (up to 1,946 nets): the same counts round by round"
R126,2026-12-25,8387fca + routed again + rail feeds,global_route,,,0.302,0.0,0.101,8,,"R124 with the area band's rail stacks kept at every 2nd met4 strap: 8 (round 21)"
R127,2026-12-25,8387fca + routed again + rail feeds,eco,,,0.429,0.0,0.101,3,,"stacks at every 3rd strap in the band: 3 (round 18); the ECO stage's clock balance does not settle (clk 2.963 to 3.554 ns, insertion over 3.5 ns)"
R128,2026-12-25,8387fca + routed again + rail feeds,global_route,,,0.329,0.0,0.099,5,,"stacks at every 2nd strap over the whole core: 5 (round 29)"
R129,2026-12-25,8387fca + routed again + rail feeds,global_route,,,0.124,0.0,0.097,16,,"stacks at every 3rd strap over the whole core: 108 after repair, 16 at the end"
R130,2026-12-25,8387fca + routed again + rail feeds,global_route,,,-0.049,,0.097,18,,"every 2nd over the core and every 4th in the band: 216 after repair, 18 at the end"
R131,2026-12-25,8387fca + routed again + rail feeds,eco,,,0.326,0.0,0.098,2,,"stacks at every 4th strap in the band: 2 (round 17); detailed routing clean, the ECO stage's clock balance does not settle (clk 2.933 to 3.695 ns), hold -0.006 ns at ff_n40C_1v95, one detour left; with the ECO's repairs without their last steps the rounds read the same through round 2 and the run was stopped"
R132,2026-12-25,8387fca + routed again + rail feeds,global_route,,,0.140,0.0,0.095,18,,"every 2nd over the core and every 3rd in the band: 18"
R133,2026-12-25,8387fca + routed again + rail feeds,global_route,,,0.334,0.0,0.099,6,,"stacks of the westmost strap alone in the band: 6 (round 10)"
R134,2026-12-25,8387fca + routed again + rail feeds,eco,,,0.358,0.0,0.099,2,,"stacks at every 8th strap in the band: 2 (round 23); the ECO stage's clock balance does not settle (clk 2.946 to 3.524 ns)"
R135,2026-12-25,8387fca + routed again + rail feeds at the grid stage,global_route,,,,,,226,,"R133's thinning at the power grid stage, whole flow from the floorplan: another placement, 768 edges after the first route, 226 at the end; the stage stopped"
R136,2026-12-25,8387fca + routed again + rail feeds,global_route,,,,,,,,"R131 with each round that is not better taken back at once: the route after the first take-back read 685 edges, the stage stopped"
R137,2026-12-25,8387fca + routed again + rail feeds,global_route,,,0.443,0.0,0.098,4,,"all stacks in the band's west 280 um, none east of it: 4 (round 29)"
R138,2026-12-25,8387fca + routed again + rail feeds,eco,,,0.353,0.0,0.098,4,,"R131 with a plain incremental route in place of the pins connected again: 4 (round 15); the ECO stage's clock balance does not settle (clk 2.984 to 3.563 ns)"
R139,2026-12-25,8387fca + routed again + rail feeds,global_route,,,0.326,0.0,0.098,2,,"R131 in the form first written for the flow: 2 (round 17), as R131"
R140,2026-12-25,8387fca + routed again + rail feeds,eco,,,0.353,0.0,0.098,2,,"R139 with cells of paths within 1.5 ns kept in place (11,157): 2 (round 26); the ECO stage's clock balance does not settle (clk 2.942 to 3.568 ns)"
R141,2026-12-25,8387fca + routed again + rail feeds,eco,,,0.086,0.0,0.098,3,,"R139 with cells of paths within 2.0 ns kept in place (13,800): 3 (round 38); the ECO stage's clock balance does not settle (clk 2.942 to 3.535 ns)"
R142,2026-12-25,476bc44,global_route,,,0.488,0.0,0.099,9,,"the committed routing again without the rail feeds (route_again): 9 (round 25), as R124"
R143,2026-12-25,92ef2c5,release,83276,1084280,0.269,0.0,0.060,17,0,"signoff run --release on R121's layout and build: SIGNOFF PASS, 29 checks, record 17 of 17; 36 min"
R144,2026-12-25,4acf9cb,eco,83276,1084200,,,,9,0,"make gds on a clean clone with the nets over the edges left routed again (476bc44): global route 47 to 9 edges (round 25); ECO checks all pass; own clock check: insertion 3.260 ns, skew 0.527 ns, transition 0.451 ns pass, trunk wiring 56 of 791 fails; 17 min"
R145,2026-12-25,4acf9cb,record,83276,1084200,0.273,0.0,0.061,9,0,"signoff run --record on R144's layout: SIGNOFF FAIL, clocks: clock-pin slew at tt_025C_1v80 151.5 ps on 4 of 12,828 pins (limit 150 ps); 27 passed; the record not kept, the flow taken back to 8387fca's global route stage (ce7edb8); 31 min"
R146,2026-12-25,4acf9cb + typical edge in the rounds,eco,,,0.049,0.0,-0.000,9,0,"ECO stage alone on R144's routed database with tt_025C_1v80 timed and leaves over 140 ps there made faster within the repair rounds: 10 leaves in round 1, 2 more in round 2 after the balance slowed them; six rounds end with hold -0.000 ns at ff_n40C_1v95 and one limit, clk 2.735 to 3.260 ns; not kept"
R147,2026-12-25,4acf9cb + typical edge in the rounds + bound,eco,,,0.028,0.0,-0.022,9,0,"as R146 at 145 ps, with the routed balance and the setup repair by leaf held within it: 3 leaves in round 1, 2 in round 2; round 3 ends at skew 0.624 ns and the balance raises the latest arrival each round (3.365 to 3.451 ns); stopped in round 4"
R148,2026-12-25,4acf9cb + typical edge after the rounds,eco,,,0.000,0.0,0.063,9,0,"the edge step after the rounds as a trial: the rounds settle in four (clk 2.727 to 3.260 ns), 6 leaves made faster and none left over 145 ps, but setup reads -0.000 ns after it and the trial is taken back"
R149,2026-12-25,4acf9cb + typical edge after the rounds + rounds,eco,,,0.015,0.0,0.063,9,0,"as R148 with up to two rounds after the edge round while a check fails: one round mends a clock-net transition, every ECO check passes, 0 leaves over 145 ps at tt_025C_1v80, clk 2.727 to 3.261 ns; kept (commit b29d0a6)"
R150,2026-12-25,4711739,eco,83276,1084290,,,,9,0,"make gds with an empty HOME on a clone built to detailed routing from the working copy of b29d0a6 and 4711739 and then reset to 4711739, where make redid the ECO and GDS stages alone; global route 47 to 9 edges (round 25), detailed route identical to R144's, ECO as R149; own clock check: insertion 3.261 ns, skew 0.534 ns, transition 0.463 ns pass, trunk wiring 59 of 792 fails"
R151,2026-12-25,4711739,record,83276,1084290,0.277,0.0,0.061,9,0,"signoff run --record on R150's layout: SIGNOFF PASS, 28 checks, clocks 16 of 16 (clock-pin slew at tt_025C_1v80 within 150 ps), figures written to runs/signoff.csv; 31 min"
R152,2026-12-25,6b4d1ba,signoff,83276,1084290,0.277,0.0,0.061,9,0,"clean make signoff with an empty build folder and an empty HOME: global route 47 to 9 edges (9 tracks, round 25), SIGNOFF PASS with 29 checks, the record 17 of 17; own checks: insertion 3.261 ns, skew 0.534 ns, transition 0.463 ns, scan shift, four-state and 28 floorplan targets pass, trunk wiring 59 of 792 fails (make exits 2); 51 min"
R153,2026-12-25,6b4d1ba,release,83276,1084290,0.277,0.0,0.061,9,0,"signoff run --release on R152's layout and build: SIGNOFF PASS, 29 checks, record 17 of 17; 33 min"
R154,2026-12-25,0f9a40e + rail feeds,eco,,,0.000,0.0,-0.005,2,0,"global route, detailed route and ECO stages on R152's tree with the area band's rails fed at every fourth met4 strap (as R131): global route 2 edges (round 17); the ECO stage's rounds end as R131's, clk 2.933 to 3.695 ns, hold -0.005 ns at ff_n40C_1v95, and the clock-pin edge trial is taken back (2 leaves over 145 ps); the routed balance raises the latest arrival on its own estimate in rounds 4 to 6 (3.338 to 3.413, 3.437 to 3.506, 3.506 to 3.661 ns); not kept"
R155,2026-12-25,0f9a40e + rail feeds + sibling guard,eco,,,,,,2,0,"ECO stage alone on R154's routed database with each region or leaf delay cell of the routed balance judged on the arrivals of its siblings too: the same cells, arrivals and latest arrivals as R154 through round 5, so the delay cells' siblings are not what raises the latest; stopped in round 6"
R156,2026-12-25,0f9a40e + rail feeds + no faster steps,eco,,,,,,2,0,"ECO stage alone on R154's routed database with the routed balance's faster steps (late leaves and the cells above them) left out: the latest arrival still rises within the balance (round 3: 3.330 to 3.462 ns on its own estimate, 34 regions and 24 leaves delayed), and six rounds end at clk 3.054 to 3.659 ns; stopped in the edge round"
R157,2026-12-25,9061b9c + rail feeds + probe,eco,,,,,,2,0,"ECO stage alone on R154's routed database with a probe in the routed balance: after round 4's balance 91 sinks lie over the latest arrival it balanced to (3.316 ns, up to 3.413 ns), all behind a gate copy that an earlier round gave its own delay cell, under a region delayed in this round: the balance grouped such sinks under the leaf's delay cell, not its region; stopped after round 4"
R158,2026-12-25,9061b9c + rail feeds + region fix,eco,,,0.004,0.0,0.002,2,0,"ECO stage alone on R154's routed database with a leaf's region found past its own delay cell: the rounds settle in four, every ECO check passes, clk 2.725 to 3.233 ns, 0 leaves over 145 ps at tt_025C_1v80; own clock check: insertion 3.233 ns, skew 0.507 ns, transition 0.452 ns pass, trunk wiring 45 of 715 fails (7 off met3/met4, 37 narrow, 1 both)"
R159,2026-12-25,9061b9c + region fix,eco,,,0.015,0.0,0.063,9,0,"ECO stage alone with the region fix on R152's routed database: 10_eco.def byte for byte R152's"
R160,2026-12-25,81b8710,eco,83276,1084290,,,,9,0,"make gds on a clean clone with an empty HOME: final.def byte for byte R152's, so the region fix leaves the present layout as it is; 17 min"
R161,2026-12-25,299c64c,eco,83276,1082800,,,,2,0,"make gds with an empty HOME on a copy of R152's clone and build checked out at 299c64c (rails of the area band fed at every fourth met4 strap), which redid the stages from the clock tree on: 7_cts.def byte for byte R152's, global route 2 edges (3 tracks, round 17), detailed route byte for byte R154's, final.def R158's; 15 min"
R162,2026-12-25,299c64c,record,83276,1082800,0.232,0.0,0.007,2,0,"signoff run --record on R161's layout: SIGNOFF PASS, 28 checks, figures written to runs/signoff.csv (commit 66abbe2); 31 min"
R163,2026-12-25,66abbe2,signoff,83276,1082800,0.232,0.0,0.007,2,0,"clean make signoff with an empty build folder and an empty HOME: global route 2 edges (3 tracks), SIGNOFF PASS with 29 checks, the record 17 of 17; own checks: insertion 3.233 ns, skew 0.507 ns, transition 0.452 ns, scan shift, four-state and 28 floorplan targets pass, trunk wiring 45 of 715 fails (make exits 2); 44 min"
R164,2026-12-25,19662e8 + rail feeds from the open end,global_route,,,0.351,0.0,0.098,6,,"global route stage alone on R163's tree with the area band's rails fed at every fourth met4 strap counted from the band's open (east) end: 98 edges after the first route, 167 after repair, 6 at the end (round 30), four in the band's column x = 407.1 um (the kept VGND strap) and two at the cam memory's north-east corner"
R165,2026-12-25,19662e8 + rail feeds from the open end,global_route,,,0.230,0.0,0.098,3,,"every fifth strap from the open end: 3 (round 28), two in the band's north halo row, one at the cam memory's corner"
R166,2026-12-25,19662e8 + rail feeds from the open end,global_route,,,0.354,0.0,0.100,9,,"every eighth strap from the open end: 9 (round 13), two in the band, four at the cam memory's corner, one north of it, two in band N"
R167,2026-12-25,19662e8 + rail feeds in the band's west half,global_route,,,-0.800,-3.762,0.098,245,,"every fourth strap, none in the band's east half: 703 edges after the first route, 245 at the end, in the band's west half and the field north-east of the cam memory; the stage stopped"
R168,2026-12-25,19662e8 + no rail feeds in the band,global_route,,,0.124,0.0,0.100,7,,"no rail stack in the area band: 7 (round 35), three in the band's column x = 407.1 um (capacity 14 to 16 there), four at the cam memory's corner"
R169,2026-12-25,19662e8 + u_area_0 south edge on the grid,global_route,,,0.368,0.0,0.100,209,,"flow from the floorplan with u_area_0's south edge 0.8 um below a gcell boundary (558.1 um, band 74.3 um): another placement, 552 edges after the first route, 209 at the end round the cam memory's corner and north of it; the stage stopped"
R170,2026-12-25,19662e8 + u_area_0 south edge on the grid,global_route,,,0.387,0.0,0.100,3,,"the same with the south edge at 551.2 um (band 67.4 um): 272 after the first route, 3 at the end (round 35), two in the column of the kept VPWR strap at 480.82 um, one in band N"
R171,2026-12-25,19662e8 + met1 adjustment 0.25,global_route,,,0.357,0.0,0.101,52,,"global route stage alone with the met1 layer adjustment at 0.25 (0.30): 490 after the first route, 52 at the end round the cam memory's corner and north of it"
R172,2026-12-25,19662e8 + met3 adjustment 0,global_route,,,-0.220,-0.317,0.097,58,,"met3 layer adjustment 0 (0.10): 557 after the first route, 58 at the end round the cam memory's corner and north of it"
R173,2026-12-25,19662e8 + congestion iterations,global_route,,,,,,155,,"the first global route with -congestion_iterations 50 and 100 given: the router ends its rounds after 13, as in R163, with the same 155 edges; stopped after the first route"
R174,2026-12-25,19662e8 + rail feeds away from the open end,global_route,,,0.275,0.0,0.101,7,,"every fourth strap from the west end, none within one interval (four straps) of the band's open end: 7 (round 11), four in the band's columns x = 365.7 and 379.5 um, two at the cam memory's corner, one at the south-east corner of u_density_odd"
R175,2026-12-25,66abbe2,release,83276,1082800,0.232,0.0,0.007,2,0,"signoff run --release on R163's layout in the same clone and build, empty HOME: SIGNOFF PASS with 29 checks, the record 17 of 17; 36 min"
R176,2026-12-25,6b62062,eco,83276,1084605,0.227,0.0,0.089,2,0,"make gds with an empty HOME on the present build at commit 6b62062 (the ECO stage's hold margin of 0.03 ns at ff_n40C_1v95), which redid the stages from the clock tree on: clock tree, global and detailed route byte for byte R163's; the hold step pads 3 endpoints under the margin and others that meet hold narrowly with 465 hold buffers and takes the stage's hold at ff_n40C_1v95 from +0.002 to +0.089 ns, setup +0.004 ns, clk 2.726 to 3.233 ns, every ECO check passes; own clock check: insertion 3.233 ns, skew 0.507 ns, transition 0.452 ns, trunk wiring 45 of 715 fails; 19 min"
R177,2026-12-25,6b62062,record,83276,1084605,0.227,0.0,0.089,2,0,"signoff run --record on R176's layout: SIGNOFF PASS, 28 checks, figures written to runs/signoff.csv (commit bb73377); register clock-pin slew at tt_025C_1v80 136.49 ps; 36 min"
R178,2026-12-25,bb73377,signoff,83276,1084605,0.227,0.0,0.089,2,0,"clean make signoff with an empty build folder and an empty HOME: final.def byte for byte R176's, SIGNOFF PASS with 29 checks, the record 17 of 17; own checks: insertion 3.233 ns, skew 0.507 ns, transition 0.452 ns, scan shift, four-state and 28 floorplan targets pass, trunk wiring 45 of 715 fails (make exits 2); 60 min"
R179,2026-12-25,bb73377,release,83276,1084605,0.227,0.0,0.089,2,0,"signoff run --release on R178's layout in the same clone and build, empty HOME: SIGNOFF PASS with 29 checks, the record 17 of 17; 36 min"
R180,2026-12-25,71024dc,global_route,83708,,-0.168,-0.795,0.100,467,,"make gds at seed 7 on the netlist of the pump unit's cam phase (83,708 cells, 83,276 before), THREADS=4: the global route stage ends at 467 gcell edges (703 tracks, none short of tracks), over its limit of 200, and stops the flow; the last spreading rounds took 891 to 467 in 31 rounds"
R181,2026-12-25,71024dc,eco,83708,,-0.061,-0.095,0.064,467,0,"detailed route and ECO stage on R180's global route database, the limit lifted in a folder of its own: no router violation, setup +0.101 ns on the routed database; the ECO rounds do not settle: round 1's 8 relays raise the latest clk arrival from 3.337 to 3.493 ns, setup -0.258/+0.003/-0.131/+0.007/-0.214/-0.061 ns after rounds 1 to 6, clk 3.118 to 3.748 ns at the end, setup, skew and transition fail"
R182,2026-12-25,71024dc,eco,83708,,-0.311,-4.288,0.047,384,0,"seed 8, the limit lifted: global route 384 edges (463 tracks), setup -0.121 ns routed; ECO stage stopped after round 6 unsettled, clk 3.235 to 3.929 ns"
R183,2026-12-25,71024dc,detail_route,83708,,-4.429,,,1085,0,"seed 9, the limit lifted: global route 1,085 edges (2,980 tracks), setup -4.429 ns routed; stopped in the ECO stage's round 1"
R184,2026-12-25,71024dc,eco,83708,,-0.023,-0.061,0.091,565,0,"seed 10, the limit lifted: global route 565 edges (784 tracks), setup -0.102 ns routed; the ECO stage ends unsettled, setup -0.023 ns, clk 2.946 to 3.553 ns (skew 0.607 ns)"
R185,2026-12-25,71024dc,eco,83708,,0.099,0.0,0.072,385,0,"seed 7 with setup margins of 0.10 ns before routing and 0.05 ns in the ECO rounds, the limit lifted: global route 385 edges (641 tracks), setup +0.195 ns routed; every ECO check passes after round 6, but a relay for clk_hub_14 in round 4 took the latest arrival from 3.480 to 3.768 ns: clk 3.224 to 3.772 ns, over the 3.5 ns insertion target"
R186,2026-12-25,71024dc,eco,83708,,0.163,0.0,0.065,385,0,"the ECO stage on R185's routed database with the routed balance's transition guard (commit d6bec4b): every ECO check passes but one leaf over the stage's 145 ps at tt_025C_1v80, clk 2.912 to 3.461 ns; own clock check: insertion 3.461 ns, skew 0.549 ns, transition 0.480 ns pass, trunk wiring 79 of 800 fails"
R187,2026-12-25,71024dc,eco,83708,,0.034,0.0,0.096,42,0,"seed 8 with the setup margins, without the guard: global route 42 edges (76 tracks), setup -0.589 ns routed; the ECO stage ends with skew failing, clk 3.222 to 3.791 ns"
R188,2026-12-25,71024dc,eco,83708,,-0.274,,,697,0,"seed 10 with the setup margins, without the guard: global route 697 edges (1,006 tracks), setup +0.133 ns routed; stopped in the ECO stage's round 2, setup -0.274 ns after round 1"
R189,2026-12-25,71024dc,signoff,83708,1099010,0.398,0.0,0.063,385,0,"signoff run on R186's layout in its folder, before the record: every check passes but the record (wire length and excepted endpoints moved with the layout); register clock-pin slew at tt_025C_1v80 145.93 ps; 124.68 mW"
R190,2026-12-25,71024dc,eco,83708,1099010,0.163,0.0,0.065,385,0,"make gds on the present build at commit d6bec4b, which redid synthesis (same netlist) and the stages from the clock tree on; 7_cts, 8_global_route, 9_detail_route and final.def byte for byte R185's and R186's; ECO stage figures; 28 min"
R191,2026-12-25,71024dc,record,83708,1099010,0.398,0.0,0.063,385,0,"signoff run --record on R190's layout, empty HOME: SIGNOFF PASS with 29 checks, figures written to runs/signoff.csv (synth_cells 83,701 by sign-off's count); 39 min"
R192,2026-12-25,71024dc,signoff,83708,1099010,0.398,0.0,0.063,385,0,"clean make signoff of commit deb112c with an empty build folder and an empty HOME: final.def and final.v byte for byte R190's, SIGNOFF PASS with 29 checks, the record 17 of 17; own checks: insertion 3.461 ns, skew 0.549 ns, transition 0.480 ns, scan shift, four-state and 28 floorplan targets pass, trunk wiring 79 of 800 fails (make exits 2); 52 min"
