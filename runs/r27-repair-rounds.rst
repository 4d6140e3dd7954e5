R27 repair rounds, dispatch stage, top global route
===================================================

Partitions
----------

The store's whole sign-off read 4.5 ps of setup short at an input port where the routing stage's own extraction read 0.38 ps (run R25), so the repair after routing now keeps 8 ps of setup in hand.
With that alone the last detailed route of the store gave one macro address net 421 ps of wire::

   g_group[3].u_group.g_macro[1].address_q[5]$_DFF_P_ to g_group[3].u_group.g_macro[1].u_ram.u_macro/addr_in[5]
                947.54  421.41 1072.14 ^ .../u_macro/addr_in[5] (fakeram7_64x256)
                                -43.09   slack (VIOLATED)

A second round mended it and left the reset input 47.7 ps short on a new inverter, so the routing stage now repeats the repair round up to three more times while the worst setup or hold misses by less than a tenth of the period.
Every port buffer is checked again after each repair, with a stricter rule for inputs (see the top below).

.. table:: routing stage and whole sign-off at SS (ps)

   ========= ========================= ================== ================== =================
   level     before (runs R24, R25)     routing rounds     sign-off setup     sign-off hold
   ========= ========================= ================== ================== =================
   ctx_lane  -0.11 (stage), +6.4        -5.54, +8.70       +10.7              +13.0
   ctx_store -0.81 (stage), -4.5        -43.09, -47.72,    +0.9               +11.7
                                        +4.25
   ========= ========================= ================== ================== =================

The lane's whole sign-off run passes (SIGNOFF PASS).
The store's first run passed every check and failed only on the pending row for its slack, which was then removed, and its next whole run passes (SIGNOFF PASS).

Top
---

The routed top missed setup by 179 ps on the dispatch links to lanes 2 and 3 (run R26), so each link got a link register and a skid register in the RTL.
The placer left the new stage beside the queue, 650 ps of wire from lane 3 at the clock tree, so the stage is now set firm in the channel under each lane's dispatch pins (520 flops).
The bench passes, and the reference CTU takes 75,751 cycles instead of 75,497.

The top's tree is balanced on M5's resistance, but its leaves were routed on M2 and M3, and the registers' arrivals spread from 23 ps after the tree to 113 ps at global route.
With the clock nets held to M4 to M7 they spread 48 ps at global route.

A hold margin of 15 ps at global route took 4,068 buffers, mostly between neighbouring evaluator registers 5 to 12 ps clear of hold, and the incremental route then overflowed the channel under lanes 0 and 1::

   [INFO GRT-1286] Routing has little room in the area from (57.6, 135.1) to (133.4, 148.2) um: 2585 nets must
   cross its edge, and at these settings the router counts 2818 tracks across it.

The top now keeps 5 ps, repairs hold with the delay cells allowed, and leaves the few full gcell edges to the detailed router.
The sign-off's port check had found five input ports that meet logic without a buffer, so an input now counts as buffered only where every load is a buffer or inverter.

.. table:: top at global route (SS setup, FF hold, ps)

   ============== ========= ============= ========= ================ =============
   run            WNS       TNS           hold      hold buffers     clock spread
   ============== ========= ============= ========= ================ =============
   R26            -360.39   -132,281.56   -67.92    331              113.2
   R27            -211.44   n/a           -0.72     1,966            47.8
   ============== ========= ============= ========= ================ =============

The worst setup at global route is still into lanes 2 and 3 and into the store (-133 to -147 ps at the partitions' inputs).
The top was not taken through detailed routing in this run, and its whole sign-off has not run, so the R26 figures stand in the pending list.
