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
