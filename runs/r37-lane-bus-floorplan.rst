R37 lane floorplan for the dispatch bus
=======================================

Cause
-----

With the dispatch bus, each lane captures a 256-bit message from pins on its west edge and drives it out of its east edge, and every slot's three beat buffers load from that register.
The first lane with the bus (flow of commit 0b00787) placed with +29.53 ps of setup, but global route overflowed on 949 gcell edges and detailed routing ended with 140 violations, after which the extraction refused the layout::

   [WARNING DRT-9910] 162 violations are left after 7 rounds; this call does not close the route.
   [ERROR RCX-0577] 103 faults of the layout; no parasitics are kept.

Every violation lay between x = 30 and 60 um at y = 110 to 120 um, just under slot 1's macros, on nets of slot 0's macro pins.
Counted by name, the slots' registers had left their columns: slot 3's logic stood at x = 15 to 75 um, under slots 0 to 2, although its macros stand at x = 90 to 120 um, so its macro nets ran along the row under the macros to reach them.
The bus register stood beside the west pins.

Trials
------

Each trial ran from the floorplan to global route on the same netlist, at 6 or 8 threads.

.. table:: lane trials, global route

   ========================================================= ============== ============== ==========
   floorplan                                                 overflow edges congestion     setup (ps)
                                                                            report entries
   ========================================================= ============== ============== ==========
   bus register left to the placer                           949            654            -142.63
   bus register set firm at the middle                       791            595            +7.38
   the same at a placement density of 0.62                   1,016          700            -9.53
   two beat buffers a slot, register left to the placer      808            638
   regions holding each slot's logic to its column           1,208          916            -14.71
   regions, and soft blockages over the macro strips         482            454            +5.33
   register at the middle, soft blockages over the strips    202            189            +5.54
   first-pass lane (run R30), for comparison                 186            135
   ========================================================= ============== ============== ==========

Regions kept the slots in their columns, but the strips between each slot's two macros then held cells as well as the macro pin nets, and the overflow rose.
Keeping cells out of the strips mattered most: every net of a macro's pin edge passes through its strip.
Routability-driven global placement gave the same figures as the flow's timing-driven one.

Fix
---

The bus register is set firm in a column at the middle of the lane, each bit in the row of its pins (``flow/ctx_lane/fixed_cells.tcl``), and soft blockages keep the strips free of cells (``flow/ctx_lane/floorplan.tcl``).
The regions were not kept.

.. table:: lane routed (flow of commit 1569508)

   ================================= ========= ========= ==========
   RTL                               setup     hold      violations
   ================================= ========= ========= ==========
   bus, full restores                +14.74    +12.85    1
   bus and masked restores           +8.73     +11.72    0
   ================================= ========= ========= ==========

The one violation of the first row was a metal spacing at a pin of slot 1's first macro on M4, which the rerouting rounds did not move.
The lane with masked restores routes clean.
