R17 store global route
======================

The store was taken through the clock tree (setup +8.05 ps at SS, hold +6.34 ps at FF, macro lead 36.1 to 50.9 ps at FF) and then stopped at global route, which ends with congestion::

   [WARNING GRT-9012] 28% of the die asks for more than detailed routing can fill, up to 1045% near (288.4, 115.1) um.
   [WARNING GRT-1285] 1701 nets must cross the edge of the area from (290.1, 73.0) to (305.5, 121.0) um, but at these
   settings the router counts 575 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

Detailed routing was not started.

Cause
-----

Both macros carry obstructions on M1 to M4, so horizontal wires cross a group only through the 26.1 um band between its pairs, and wires leave the strip between a pair only through its two ends.
The placer filled each strip with the logic that drives the macros, and 1,701 nets then had to leave the strip of group 2's north pair through 575 tracks.
A global route that accepts congestion gives the whole picture: the overflow lies on the horizontal layers, at the strips and between the groups.

.. table:: global route with congestion accepted

   ============================== ============ ============ ============ ============ ==============
   placement                      M2 overflow  M3 overflow  M4 overflow  M5 overflow  die over 100%
   ============================== ============ ============ ============ ============ ==============
   as placed                      40,193       12,863       42,888       14,785       28.6%
   soft blockages over the strips 46,026       9,763        46,270       9,499        25.1%
   as placed, M2 to M6 (trial)    108          265          86           286          1.9%
   ============================== ============ ============ ============ ============ ==============

The trial on M2 to M6 adds 2,359 of overflow on M6 itself, 3,104 in all, with the worst spot left under the link pins of group 2 (121% of capacity).

Soft placement blockages over the eight strips (hard ones stop legalization, since the taps stand there) moved the worst spot from the strip of group 2 to the gap between groups 1 and 2, where 2,837 nets must cross 1,707 tracks.
Placed setup went from +46.9 ps to +51.7 ps, but the total overflow stayed at about 111,000, so the change was not kept.

What is needed
--------------

The store cannot route on M2 to M5 with its groups as they stand: about twice the horizontal tracks are needed where the groups' macros block M2 and M4.
One horizontal layer over the macros nearly closes it, as the M6 trial shows, but the top's M6 straps run over the whole die.
Either is a floorplan decision, outside the routing stages.
The ways open are a taller store with a wider band between the pairs, groups whose pairs stand side by side rather than stacked, so that the macros leave horizontal channels, or fewer wires between the groups from the RTL.
The store keeps its placed views and its placed DEF in the sign-off configuration until it routes.

Sign-off with ``--only slack,electrical,clocks,routing,placement,macros,grid`` on the store's configuration, which still names the placed DEF, passes placement, grid and macros, and fails routing (50,524 of 50,525 signal nets open, no routed net).
Slack, clocks and electrical stop at extraction, which finds no routed net, so the store has no sign-off timing yet.

.. table:: store stage times at 8 threads

   =============== =========
   stage           wall (s)
   =============== =========
   synthesis       8
   floorplan       1
   placement       16
   clock tree      38
   global route    25 (stopped)
   =============== =========
