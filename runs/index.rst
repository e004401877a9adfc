===========================
Hydraulic model engine runs
===========================

The table of runs is runs.csv, one row a run: the stage reached, setup WNS
and TNS at ss_100C_1v60 with the long-life grade (placement-wire estimate
before routing), hold WNS where the stage times hold, global-route overflow
in gcell edges (up to R42 only the edges over on the summed layers of one
direction, from R43 every edge over capacity; see R43), the router's DRC count and the cell area. A record below is
kept for each run that decided something, failed ones too.

========= ==================================================================
Run       Record
========= ==================================================================
R01       First synthesis and the count of pipes
R02       First placement on the designed floorplan
R03, R04  RTL timing fixes at placement
R05       First whole sign-off
R06       Sign-off of the committed route stages
R07       Sign-off after the test-control repair
R08       Sign-off with the project's own clock tree
R09       Output buffers; stopped on two small misses
R10       Sign-off with the kit's via resistances and ECO rounds
R11       Clock gates as leaves, no delay cell above the leaves
R12       Trunk nets routed first, and no taper asked for
R13       Balance delay cells placed away from their cells
R14       Small leaves joined, clock cells padded; route stopped
R15       Roots halfway, slew at the far pins, early leaves
R16       The tree of R10 with the same fixes, for comparison
R17       Relay buffers on the trunk; route stopped
R18       Clock buffers as roots and hubs
R19-R24   The global route's hot spots
R25       make signoff on a clean clone, the layout of release 1.0
R26-R33   The loads of the tree's top, and spreading at overflow
R34-R39   The clock-net transition mended on the routed database
R40-R42   make signoff on a clean clone, the release layout
R43-R51   The overflow counted anew, spreading once more, make signoff, the
          area band lane again
R52-R60   Where the overflow comes from: the router's residue, the area
          band's load, placement draws; two detours on R42's layout
R61       The detours routed again by the ECO stage; make signoff on a
          clean clone, the layout of release 1.2
R62-R67   Placement draws of the present flow, with routability-driven
          placement and without timing
R68       The trunk rule's width given back by the ECO stage; make signoff
          on a clean clone, the layout of release 1.3
R69-R96   Routing capacity for the channel, the bands and the pockets:
          wide channel, padded pockets, row reserve by region, corridors,
          channel rows, spreading before the tree and a lower placement
          density, on seeds 7 to 9
R97-R120  Sparser met4 straps; last spreading rounds at the end of the
          global route stage, kept at their best round; make signoff of
          the present flow (R119) and its record (R120)
R122-R145 The nets over the edges left routed again after each last
          spreading round, and fewer rail feeds in the area band (neither
          kept); the release run on R121's layout (R143)
R146-R163 The clock-pin edge at the typical corner in the ECO stage, and
          routing again kept; the record (R151), make signoff (R152) and
          the release run (R153) of the present flow; fewer rail feeds
          with the present ECO stage (R154 to R156), the routed balance's
          region of a delayed leaf (R157 to R160), and fewer rail feeds
          signed off (R161 to R163)
R164-R175 The last two edges of the global route: rail feeds, the band's
          height, layer adjustments and the router's rounds; the release
          run on R163's layout (R175)
R176-R179 A hold margin at the fast corner in the ECO stage: the layout,
          its record, make signoff and the release run
R180-R192 The layout of the pump unit's cam phase: four seeds, setup
          margins and a transition guard in the routed clock balance, the
          record and make signoff
R193-R237 The overflow stop restored; rail feeds across the core, band N
          at half its sites while placing, trunk nets off the rule routed
          again, their via stacks moved within the pin-access reach; the
          records and make signoff of seed 8
========= ==================================================================

The hand-off timing reports of R68 are excerpted in timing_reports.rst, and
the maps of the global route's overflow of R10, R25, R42, R51, R53, R55,
R56, R58, R59, R62, R65, R69, R71, R73 to R77, R80, R84 to R86, R91,
R94, R119, R144, R161, R186 and R224 lie in images/, with the pictures of R152's and
R161's routed layouts (r152_routed.png, r161_routed.png)
