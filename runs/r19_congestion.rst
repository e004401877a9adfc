========================================
R19 to R24: the global route's hot spots
========================================

Run R10 ended global routing with 82 gcell edges over their adjusted
capacity, and detailed routing led one net (net26451, 258 um between its
cells) 1.75 mm round the area_0 memory, up its north edge and down the west
margin. The map of the overflow (runs/images/r10_congestion.png, made by
``make congestion-map`` from the global route's report) has two hot spots:

* the east half of the band between area_1 and area_0, 48 edges, all
  horizontal. The band ends at the west edge, so every wire of its 1,153
  cells leaves eastward; only 23 of the 277 nets over those edges reach a
  memory pin, the rest belong to orifice-pipe arithmetic and its repair
  buffers;
* the north-east corner of the cam memory, about 25 edges, traffic from the
  south-east quadrant turning over the corner.

Every edge over capacity had free tracks left in the reserve that the layer
adjustment keeps for pin access. Each attempt below was judged at global
route; the placement runs are deterministic, and a run with an unchanged
flow gave R10's placement exactly (98 edges on the placement's own estimate).

=====  ==================================================  =======================================
Run    Change                                              Result
=====  ==================================================  =======================================
R19    Density caps of 35% over the band and 45% over      The placer treats a capped area as a
       both corners                                        keep-out: the band emptied, its logic
                                                           moved to the band's mouth, 176 edges
R20    Keep-out of 26 um along the middle of the band,     Band clear; the new placement read 146
       logic kept in strips at the memories' pin edges     edges on its estimate (R10: 98) and
                                                           460 after the tree, spread over the core
R21    Routability-driven global placement                 The same placement to the cell as
                                                           without it
R22    met1 and met2 adjustments 0.20 and 0.25 for 0.30    132 edges; a 1.86 mm detour stays
R23    200 congestion iterations for the first route       79 edges, as with the default: the
                                                           rounds end five after no edge is short
                                                           of tracks, whatever the count (R17)
R24    met1 adjustment of 0.15 over the band alone         228 edges after the first route; the
                                                           worst gcells moved to band N
=====  ==================================================  =======================================

None was kept. The area band and the cam corner remain, with 89 edges on
the layout of the final run R25 (runs/images/r25_congestion.png); detailed routing there
closes with no violation. The overflow is listed as open in the README.
