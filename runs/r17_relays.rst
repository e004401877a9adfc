==============================================
R17: relay buffers on the trunk; route stopped
==============================================

R15 left 52 clock pins over the 0.5 ns transition limit at the top of the
tree. The head, at the clk pin, drove eight inverting roots whose inputs
load it with 0.34 pF over 410 um, and the roots drove 52 hubs spread over
730 um. This run put the roots among their hubs, at most 200 um from them,
and two to four clock-buffer relays halfway along band Q between the head and
the roots, with lower load bounds for hubs (0.28 pF) and sectors (0.24 pF).

Global routing stopped on the flow's limit: 452 gcell edges over their
adjusted capacity (R15: 89). The router ends its rounds five rounds after no
gcell edge is short of tracks. In R15 the two hard spots of R10, the east
end of the area band and the corner of the cam memory, cleared by round 15
and the overflow then fell to 247 edges by round 26; here 61 edges stayed
short of tracks until round 21, and the run ended at 780. A fixed count of
200 rounds gave the same result, because that rule ends the rounds first.
The tree itself was not judged.
