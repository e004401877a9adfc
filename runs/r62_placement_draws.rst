============================================================
R62 to R67: placement draws of the present flow
============================================================

The global route of the released layout (R42, rebuilt in R43, R50 and R61)
ends with 47 gcell edges over the adjusted capacity. Run R58 placed the
same flow with seed 8 instead of 7 and ended the stage at 1,313 edges.
These runs ask whether 47 is what the flow gives, or a favourable draw,
and whether either of two placement modes of the router's placer changes
the spread between draws. Each is ``make global_route THREADS=4`` on a
copy of commit 22be724, on R68's synthesis netlist, with only the placement
seed changed in flow/settings.tcl and, for R63 to R67, the one line of
flow/global_place.tcl named below. Nothing of these runs is kept.

Variants
========

- Base: the present flow (timing-driven global placement, place density
  0.55, layer adjustments set from detailed placement on).
- Routability: the same global placement with routability-driven mode and
  a target density of 0.70 for its inflation, and the layer adjustments of
  flow/settings.tcl set before it, so that its congestion estimate sees the
  capacity the global router will use.
- No timing: global placement without timing-driven mode.

Results
=======

Figures are from build/pd/reports/global_route.txt of each run: gcell
edges over capacity after the first global route, after repair and at the
end of the stage, and setup (ss_100C_1v60) and hold (ff_n40C_1v95) slack
after repair on global route wires. R61 and R58 are the present flow's
earlier draws.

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
   * - R61
     - base
     - 7
     - 174
     - not recorded
     - 47
     - +0.514 (R43)
     - not recorded
   * - R58
     - base
     - 8
     - 693
     - not recorded
     - 1,313
     - -0.585
     - +0.101
   * - R62
     - base
     - 9
     - 2,250
     - 2,835
     - 2,578
     - -0.434
     - -0.003
   * - R63
     - routability
     - 7
     - 185
     - 165
     - 89
     - +0.320
     - +0.100
   * - R64
     - routability
     - 8
     - 949
     - 1,405
     - 1,153
     - +0.110
     - +0.100
   * - R65
     - routability
     - 9
     - 2,196
     - 3,010
     - 2,735
     - -1.678
     - +0.100
   * - R66
     - no timing
     - 7
     - 1,537
     - 4,511
     - 4,601
     - -0.701
     - +0.075
   * - R67
     - no timing
     - 8
     - 1,504
     - 2,078
     - 1,718
     - -0.747
     - +0.100

Where the edges are
===================

Edges over capacity binned in 200 um squares (lower-left corner in um)
from build/pd/reports/global_route_congestion.rpt, the eight fullest
squares of each run:

.. code-block:: text

   R62 2578 (600,1800):425 (200,400):359 (600,1600):322 (600,1400):271 (400,400):183 (800,1600):183 (400,1800):182 (0,400):166
   R63   89 (1000,400):29 (1200,800):21 (400,400):10 (600,1400):6 (800,800):6 (1400,1400):5 (1000,600):3 (1000,800):2
   R64 1153 (600,1800):266 (400,1800):160 (400,400):150 (600,2400):104 (200,400):87 (0,2000):53 (600,2000):51 (400,2400):48
   R65 2735 (600,1800):496 (600,1600):368 (600,1400):367 (400,1800):296 (800,1400):202 (800,1600):198 (800,1800):165 (1600,1400):122
   R66 4601 (1000,400):825 (1000,600):815 (1200,600):605 (800,400):457 (800,600):429 (1200,400):375 (200,400):236 (1000,800):170
   R67 1718 (800,1800):437 (1400,1400):224 (1600,1400):220 (400,400):125 (600,1400):93 (800,2000):85 (1000,600):73 (1200,600):57

With seed 9 (R62, R65) the whole central channel between the density
memories overflows (x 600 to 800 um, y 1,400 to 2,000 um), with band P
and band N at the channel's mouth, and the area band along its length
(y 400 to 600 um). With seed 8 (R58, R64) the tightest places are band P
and band N west of the channel's mouth, the west margin along u_bulk_even
and the east end of the area band. Without timing-driven placement the
logic of the south-east spreads into the area band's east end and the
region north of the cam memory (R66) or into the central channel and the
east bands (R67), and setup fails after repair by 0.70 to 0.75 ns.

Finding
=======

The released layout's 47 edges come from a favourable draw: the same flow
with other seeds ends the stage at 1,313 (R58) and 2,578 edges (R62), at
the central channel, the band mouths and the area band, the places that
the floorplan document names as the tightest. Routability-driven placement
does not narrow that spread (89, 1,153 and 2,735 edges for seeds 7, 8 and
9, each close to the base draw of the same seed) and costs seed 9 1.2 ns
of setup; placement without timing is worse on both seeds tried. The
overflow of the floorplan therefore depends on the placement draw as much
as on any setting tried in R19 to R60, and a settled fix has to give the
channel and bands more capacity for every draw, not one seed. Neither mode
is kept, and the global route of R42 stays.
