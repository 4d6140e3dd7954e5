R40 partition outlines from their cell area
============================================

Cause
-----

The throughput revision asks for the lane and the store to be sized from their cell area at 62% and 56% utilization.
Their outlines dated from the first pass: the lane's 544 rows were set before the revision, and the store's width was left as it was when its strips were 14.256 wide.
On the revised netlists the routed lane's cells and macros filled 62.9% of its core and the store's 55.0% (builds of run R37), while the floorplan document still gave the placements of run R02 (55.5% and 58.1%).

Derivation
----------

Synthesis of the current RTL gave, byte for byte, the netlists from which the lane and the store of run R37 were built (56,484 and 42,275 cells), so those routed databases measure what the flow adds.
Each routed cell was compared with the netlist by name: a cell of the netlist with another master counts as a scan twin or a resize, and a new cell counts by its name as a tap, a spare, a clock buffer, a hold buffer or other repair.

.. table:: cell area added by the flow, routed at the former outlines (um2)

   ============================================= ============ ============
   item                                          lane         store
   ============================================= ============ ============
   synthesized cells                             7,232.3      6,338.2
   scan twins                                    +636.5       +953.4
   taps and end caps                             +77.9        +248.3
   spare clusters                                +203.4       +201.8
   clock tree                                    +103.5       +108.9
   hold buffers                                  +272.2       +628.3
   other repair and port buffers, less removals  +243.3       +378.9
   routed cells                                  8,769.1      8,857.7
   allowance over synthesis                      21.3%        39.8%
   ============================================= ============ ============

With the macros, the lane needs a core of 17,768 um2 at 62%, which on its width of 120.096 is 548 rows (147.96), for a lane of 149.04.
The store needs 60,277 um2 at 56%, which on its core height of 130.68 is 461.26.
The nearest width on the 0.432 grid, 461.376, would put every group's centre exactly halfway between two grid points, so the store takes 460.512, at 56.1% by the derivation.
The table and the steps are in ``doc/floorplan.rst`` (Partition outlines).

Fix
---

``flow/geometry.tcl`` sets the lane's height to 149.04 and the store's width to 460.512.
The lane's macros, bus pins, strip blockages and bus register column all follow from the height, so the lane's scripts are unchanged: the macros' tops stay 0.15 under the north edge, and the bus pins move up by 1.104 (23 M4 tracks) with the middle of the logic below the macros, and the register column with them.
The store's groups follow its width, and its clock, reset, scan and chain 1 pins now take the window 12 um from its east end (449 to 460, was 458 to 469).
Its row of 136 link control pins (19.4 wide) is now wider than the middle gap between groups 1 and 2 (18.2), so its last five pins at each end come down over the macros' edges on M5, which the macros leave free.
The top's flow files were not changed.

The layout check holds both dies to these outlines, and ``flow/geometry.tcl`` to the same values.
It now leaves fill and decap cells out of utilization, as the layout tool's report does, so that it also reads a routed DEF, and it holds each partition from 4 points under its target to 1 over.

Runs
----

Both partitions were taken from the committed flow (commit 8d94a9b) through detailed routing in a build folder of their own, side by side at 4 threads each.
From the netlist to the routed database each took about five minutes.

.. table:: before (run R37, former outlines) and after (this run); setup at SS and hold at FF in ps, hold at placement before any hold repair

   ================================= ================ ================ ================ ================
   figure                            lane before      lane after       store before     store after
   ================================= ================ ================ ================ ================
   outline                           120.096 x 146.88 120.096 x 149.04 470.016 x 131.76 460.512 x 131.76
   utilization, placed               60.5%            59.5%            53.6%            54.8%
   utilization, routed               62.9%            62.0%            55.0%            55.7%
   setup, placed                     +33.71           +20.89           +80.07           +67.55
   hold, placed                      -8.08            -8.05            -8.10            -8.08
   setup, clock tree                 +8.92            +8.80            +12.85           +25.38
   hold, clock tree                  +6.12            +6.49            +5.59            +6.46
   setup, global route               +5.23            +8.18            -43.59           -34.85
   hold, global route                +15.00           +14.95           +13.92           +1.04
   global route overflow (edges)     178              239              703              491
   setup, routed                     +8.73            +8.28            +1.22            +8.69
   hold, routed                      +11.72           +12.85           +12.07           +10.22
   repair rounds after routing       1                1                4                2
   router violations                 0                0                0                0
   spare share, routed               2.37%            2.32%            2.37%            2.44%
   macros leading by under 30 ps     6                1                2                0
   ================================= ================ ================ ================ ================

The overflow is that of the global route stage after its repair, as the router's own log gives it::

   [INFO GRT-9010] 239 gcell edges exceed the adjusted capacity by 241 tracks; all have free tracks.   (lane)
   [INFO GRT-9010] 491 gcell edges exceed the adjusted capacity by 611 tracks; all have free tracks.   (store)

The lane's congestion report lies where it lay before, at the bus register column (x = 60 to 80, y = 60 to 80, 39 tracks against 33) and under and between the macros.
The rows just under the macros (y = 100 to 115.29) overflow by 67 tracks against 34.
The top gcell row is now 0.84 tall over the macros, where it was 0.96, and holds three horizontal tracks, so a clock net and one signal net along the north edge over slots 2 and 3 overflow it by one track on 31 edges.
Most of the store's overflow lies in the two gcell rows along its north edge, where the link wires run along the pins before they come down (346 of its 611 tracks, against 457 of 938), with the largest patch at the west end of group 3's pin window (105 tracks at x = 360 to 390).
The band between the macro pairs overflows by 259 tracks against 472.
The detailed router cleared all of it, and both partitions routed with no violation, so neither needed a change of target.

``make check-LEVEL``, ``routed-LEVEL``, ``spares-LEVEL`` and ``spares-routed-LEVEL`` pass on both, run on the build folder of this run.

Layout check on a bad input
---------------------------

The placed lane of run R37 keeps its former outline, and the check fails on it::

   FAIL ctx_lane: die 120.096 x 146.880 at (0.000, 0.000), derived outline 120.096 x 149.04 at the origin
   ok   ctx_lane: utilization 60.5% (target 62%)
   1 failures

The exit code was 1, and the routed store of run R37 fails the same way (``die 470.016 x 131.760``).
A copy of the new placed lane whose 8,461 ``SDFHx1`` flops were given the ``SDFHx4`` master (740 um2 more) fails on utilization::

   ok   ctx_lane: die 120.096 x 149.040
   FAIL ctx_lane: utilization 63.7%, target 62% from 4 points under to 1 over
   1 failures

The settings part fails on a copy of the tree with the former sizes in ``flow/geometry.tcl``, and on a size that is not a plain number::

   FAIL flow/geometry.tcl: ctx_lane outline 120.096 x 146.88, derived 120.096 x 149.04
   FAIL flow/geometry.tcl: ctx_store outline 470.016 x 131.76, derived 460.512 x 131.76
   2 failures

A DEF without a die area now fails at once (``no die area in ...``); before, the pin check crashed on it.

The top
-------

The lanes stay at y = 146.88 and the store at y = 4.32, since the store's height and the channel are unchanged.
The top's die grows to 631.152 by 302.94 (4.32 + 131.76 + 10.8 + 149.04 + 7.02), and the store, centred under the lane row again, moves to x = 118.368.
These values are not yet in the top's settings, which keep a die of 300.78 and the store at x = 113.616, so the top was not built in this run.

Not checked
-----------

No sign-off run, equivalence check, static IR drop or picture of record was made of the new layouts.
The grid generator removed its M4 to M5 vias onto the store's macros at two strap positions (x = 42.186 and 387.786, 122 each) and placed none at a third (x = 188.016), against one such position before (x = 160.986).
The macros keep their other straps, but the drop was not measured.

The store's width in the top
----------------------------

The top was then built on the new outlines at one commit with the evaluator of run R41 (8 threads).
With the store at 460.512 and x = 118.368, the top's detailed route stopped at its time limit with 1,129 violations, 1,041 of them between x = 300 and 365 um and y = 128 and 152 um, in the channel over the store's middle gap where the 136 link control pins come up (mostly end-of-line keep-outs, shorts and cuts on M6, M7 and V6).
The same netlist on the R38 floorplan had routed with none.
Two trials at 4 threads then took the top through detailed routing:

.. table:: the top on two store geometries (SS setup, FF hold, ps)

   ================================================ ========= ============ ========== ======= ==========
   store                                            placed    global route routed     hold    violations
   ================================================ ========= ============ ========== ======= ==========
   460.512, groups spread evenly (18.2 middle gap)  -22.26    -255.89      stopped    n/a     1,129
   460.512, groups from the edges (23.1 middle gap) -22.85    -500.28      -176.60    +0.90   0
   470.016 at x = 113.616 (20.8 middle gap)         -29.94    -323.02      -118.38    +1.35   0
   ================================================ ========= ============ ========== ======= ==========

The router's first pass left 25,382 violations on the first geometry, 20,759 on the second and 18,584 on the third, and the second took 14 minutes to reach none against 5 for the third.
The decision path's register stages are still to come into the same channel, so the store keeps its former width of 470.016, which routes at 55.0% (run R37), one point under its target and within the layout check's tolerance.
The layout check, the top's geometry and the floorplan document hold it to 470.016.
The lane keeps its derived height of 149.04.

