==========================
Hydraulic model engine runs
==========================

The table of runs is runs.csv, one row a run: the stage reached, setup WNS
and TNS at ss_100C_1v60 with the long-life grade (placement-wire estimate
before routing), hold WNS where the stage times hold, global-route overflow
in gcell edges, the router's DRC count and the cell area. A record below is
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
========= ==================================================================
