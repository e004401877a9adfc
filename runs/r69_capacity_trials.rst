=======================================================================
R69 to R96: routing capacity for the channel, the bands and the pockets
=======================================================================

Runs R62 to R67 showed that the released layout's 47 gcell edges over the
adjusted capacity are a favourable placement draw: the same flow ends the
global route stage at 1,313 edges with placement seed 8 (R58) and at 2,578
with seed 9 (R62). These runs look at where the demand of each draw comes
from and try changes that add routing room where the maps show it short,
each judged on seeds 7, 8 and 9 at the end of the global route stage.
Each is ``make global_route THREADS=4`` from the floorplan on a copy of
commit 322ebe4, on R68's synthesis netlist, with the placement seed and the
variant's edits of flow/settings.tcl, flow/floorplan.tcl or
flow/detail_place.tcl. Nothing of these runs is kept; the released layout
stays R68's.

Where the demand comes from
===========================

``openroad -python`` probes on the DEF files of R62 (seed 9) and R68
(seed 7) read, for each signal net over a crowded gcell edge, where its
pins stand:

- The channel between the density memories (x 703 to 853 um) is the only
  way through the second macro row apart from the 126 um east strip. The
  nets with pins both north of the second row and south of it number 286
  on R68's placement and 372 on R62's. In R62 the channel's vertical edges
  are over by 2 to 5 tracks along its whole length (capacity 16 to 19 a
  gcell edge); of the 547 nets over them, 268 join band P to the logic
  south of the second row and 232 join the channel's driver strips.
- Band P, band N and the area band are pockets: a macro or the core's edge
  lies close above and below, so their wires leave only along the band.
  Their cells stand at about the average utilization (44 to 52% of their
  rows in R62), but most nets over their crowded edges are local: 688 of
  1,114 in band P and 1,262 of 1,594 in the area band have every pin inside
  the band.

Variants
========

- A, wide channel: u_bulk_odd and u_density_odd flush with the core's east
  edge, so that the channel between the columns is 276 um instead of 150 um
  and the east strip is gone; the channel stays a keep-out but for the
  driver strips.
- P, padded pockets: before the incremental global placement of the detail
  place stage, every cell in a pocket (a macro or the core's edge within
  150 um both above and below it) gets two empty sites on each side. In
  R72 the pockets' utilization fell from 0.44 to 0.52 to 0.35 to 0.38.
- G, row reserve by region: the met1 and met2 adjustments of 0.30 given by
  region over the gcells that hold rows only, so that gcells wholly inside
  a keep-out or an edge margin keep those layers' full capacity.
- C, corridors: band N 100 um with a 30 um routing corridor along its
  middle, band P 160 um with a 70 um corridor (30 um before), the second
  row 76 um further south.
- J, channel rows: the columns 276 um apart as in A, with a 150 um keep-out
  lane in the channel's middle and rows along both macros, so that the
  free area stays as it was (45.3% derived utilization).
- S, spreading before the tree: the detail place stage's global route
  estimate followed by the global route stage's spreading rounds (14 rounds,
  up to three sites a cell), and the spread placement saved.
- JC: J with the band P corridor at 60 um and a 20 um corridor along band N,
  at the present band heights (47.4% derived utilization).
- D: the present floorplan with a placement density of 0.52 for 0.55
  (the placer's minimum feasible density is 0.505), so that no bin of the
  open field packs as tightly.

Results
=======

Gcell edges over capacity after the first global route, after repair and
at the end of the stage, and setup (ss_100C_1v60) and hold
(ff_n40C_1v95) slack after repair on global route wires, from
build/pd/reports/global_route.txt and the stage's log. The present flow's
draws are R61 (seed 7), R58 (seed 8) and R62 (seed 9): 174, 693 and 2,250
after the first route, 47, 1,313 and 2,578 at the end.

.. list-table::
   :header-rows: 1

   * - Run
     - Variant
     - Seed
     - First route
     - After repair
     - End of stage
     - Setup WNS ns
     - Hold ns
   * - R69
     - A
     - 7
     - 1,560
     - 1,753
     - 1,772
     - -0.141
     - +0.101
   * - R70
     - A
     - 8
     - 765
     - 1,026
     - 965
     - -1.788
     - +0.102
   * - R71
     - A
     - 9
     - 1,360
     - 1,512
     - 1,777
     - -1.355
     - +0.102
   * - R72
     - P
     - 7
     - 329
     - 123
     - 55
     - +0.402
     - +0.100
   * - R73
     - P
     - 8
     - 438
     - 487
     - 366
     - +0.292
     - +0.100
   * - R74
     - P
     - 9
     - 2,928
     - 4,498
     - 4,154
     - -0.421
     - +0.101
   * - R75
     - A and P
     - 7
     - 570
     - 540
     - 577
     - -2.024
     - +0.100
   * - R76
     - A and P
     - 8
     - 457
     - 340
     - 271
     - +0.317
     - +0.101
   * - R77
     - A and P
     - 9
     - 507
     - 1,028
     - 1,171
     - -1.496
     - +0.103
   * - R78
     - G
     - 7
     - 1,526
     - 1,095
     - 1,026
     - -0.137
     - +0.100
   * - R79
     - G
     - 9
     - 2,512
     - 2,256
     - 2,082
     - +0.133
     - +0.101
   * - R80
     - A and C
     - 7
     - 428
     - 615
     - 732
     - -0.636
     - +0.101
   * - R81
     - A and C
     - 9
     - 302
     - 405
     - 146
     - -0.692
     - +0.101
   * - R82
     - A, P and C
     - 7
     - 382
     - 381
     - 191
     - -0.712
     - +0.103
   * - R83
     - A, P and C
     - 8
     - 505
     - 355
     - 267
     - -1.571
     - +0.101
   * - R84
     - A, P and C
     - 9
     - 118
     - 75
     - 61
     - -0.133
     - +0.101
   * - R85
     - J
     - 7
     - 308
     - 176
     - 95
     - +0.482
     - +0.101
   * - R86
     - J
     - 9
     - 849
     - 993
     - 914
     - +0.410
     - +0.100
   * - R87
     - J and P
     - 9
     - 901
     - 989
     - 869
     - +0.214
     - +0.101
   * - R88
     - S
     - 7
     - 142
     - 116
     - 63
     - +0.254
     - +0.101
   * - R89
     - S
     - 8
     - 669
     - 858
     - 811
     - +0.275
     - +0.100
   * - R90
     - S
     - 9
     - 2,268
     - 3,109
     - 2,692
     - +0.045
     - +0.099
   * - R91
     - JC
     - 7
     - 460
     - 363
     - 490
     - +0.210
     - +0.102
   * - R92
     - JC
     - 8
     - 621
     - 738
     - 715
     - -0.376
     - +0.102
   * - R93
     - JC
     - 9
     - 546
     - 647
     - 601
     - +0.432
     - +0.100
   * - R94
     - D
     - 7
     - 394
     - 683
     - 486
     - +0.072
     - +0.102
   * - R95
     - D
     - 8
     - 791
     - 766
     - 590
     - +0.232
     - +0.100
   * - R96
     - D
     - 9
     - 1,005
     - 2,143
     - 2,027
     - -0.591
     - +0.100

What each showed
================

- A (runs/images/r69_channel_wide.png, R69 and R71): the channel clears in
  every draw, but the overflow moves to band P and band N at the channel's
  mouths and to the edge margins beside the memories, where nets between
  band P and the logic south of the second row now go down the 20 um west
  margin and the 13 um east margin (135 and 60 crowded entries in R69).
  Without the east strip's rows the rest of the core fills up, and setup
  is lost by up to 1.8 ns at the end of the stage.
- P (runs/images/r72_pockets.png, R73 and R74): the bands empty to 35 to
  38%, which helps seed 8 (366 edges for 1,313), but seed 9 still sends
  389 nets through the channel, which overflows as in R62, and the
  displaced logic crowds the open field north-east of u_area_0.
- A and P (runs/images/r75_wide_pockets.png): the narrowest spread of the
  variants within the present keep-out area budget, but no draw below 271,
  with band N and band P at the mouths and both edge margins over.
- G: the router's region adjustment only lowers capacity below the layer
  adjustment (a region at 0 over the channel left its edges at 16 to 19
  tracks), so the layer adjustment of met1 and met2 went to 0 and the
  reserve came back by region over the rows. The region adjustment takes a
  little more than the layer adjustment there (484,181 met1 tracks in all with the reserve by
  region over the whole die, against 492,896 with the layer adjustment), and
  edges at the regions' edges lost capacity, so both draws routed worse.
- C with A (runs/images/r80_corridors.png): with 225,000 um2 more of
  keep-outs the free rows fall to 1,799,441 um2, 50.3% derived utilization
  against the specification's starting 45%; the placer's minimum feasible
  density (0.58) rises over the 0.55 target, and it raises the target to
  0.59. Seed 9 ends at 61 edges, but seeds 7 and 8 at 191 and 267, setup
  misses at the end of the stage, and the floorplan check fails on the
  placed utilization (57.4% against at most 55%) and on six east pins that
  now stand north of the lower second row.
- J (runs/images/r85_channel_rows.png): rows along the memories in the wide
  channel carry the crossing nets there, and seed 9 falls from 2,578 to
  914, with what is left in band P at the mouths, the area band and the
  open field north-east of u_area_0; seed 7 rises from 47 to 95.
- S: spreading before the tree takes the estimate of seed 7 from 98 edges
  to 46 and the first route from 174 to 142, but the stage ends at 63;
  seed 9's estimate stays above 1,000 after 14 rounds.
- JC (R91 in runs/images/r85_channel_rows.png): the channel, band P and
  band N are clear for seed 7, but with 82,000 um2 more of keep-outs than
  J (107,000 um2 more than the present floorplan) the
  placer's minimum feasible density rises to 0.53 against the 0.55 target,
  and the open field north-east of u_area_0 and the area band take the
  overflow (490, 715 and 601 edges for seeds 7 to 9).
- D (runs/images/r94_density.png): a lower placement density takes seed 8
  from 1,313 to 590 and seed 9 from 2,578 to 2,027, but seed 7 from 47 to
  486, with band N west of the channel's mouth and the west margin beside
  u_bulk_even over.

Conclusion
==========

Every change that gives one hot spot room moves the overflow to another,
and which one depends on the draw: the channel through the second row (the
number of nets that the placement puts on either side of it), the mouths
of band P and band N, the edge margins, the area band and, once the bands
are emptied, the open field north-east of u_area_0. Within the frozen
outline and the specification's starting utilization, no variant brought
any draw to zero; the only one that came near for one seed (R84, 61 edges)
needs about 225,000 um2 more keep-outs, which the outline does not leave
at 45%. The released layout keeps seed 7 and the present flow (47 edges,
R68), and the overflow stays open in signoff/pending.
