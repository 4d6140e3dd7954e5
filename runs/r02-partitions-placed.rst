R02 lane and store placed
=========================

Both partitions were floorplanned and placed from their netlists with the flow's scripts: macros by query, pins by side, grid, taps, scan swap, timing-driven global placement at densities of 0.72 (lane) and 0.66 (store), chain stitching, repair and legalization.
Timing is read at the slow corner with ideal clocks and placement parasitics.

.. table:: placed partitions

   ========== ======== ========= ========= ============ ========== ======================
   level      cells    WNS (ps)  TNS (ps)  hold (ps)    overflow   area (um2), use
   ========== ======== ========= ========= ============ ========== ======================
   ctx_lane   52,787   +35.88    0         -8.09        0.0986     9,714, 55.5%
   ctx_store  41,326   +46.86    0         -8.24        0.0993     32,724, 58.1%
   ========== ======== ========= ========= ============ ========== ======================

Repair buffers every wire over 120 um since R06, which moved the lane by +0.18 ps and the store by -6 ps, both within the noise of placement.
The lane's last numbers are from a later RTL commit (52,787 cells).
Hold is left to the step after the clock tree, since the clocks are still ideal.
Nothing is routed, so there is no router violation count yet.

The first placements kept the flops that repair had resized to SLVT.
Reading only the LVT sequential library in layout holds flops and clock gates at LVT, as planned, and the lane's slack went from +17.57 ps to +20.15 ps on the same netlist, within the noise of placement.

The store's first RTL gave 44,322 cells against the estimate of 35,000, nearly all of it registers (13,787).
Later RTL took it to 41,326 (12,819 registers), still 18% over.
Its worst placed paths run from the save and pass schedulers (``u_save.active``, ``u_pass.table_q``) to the macro address registers of the groups.

The layout check passes on both (``make check-ctx_lane``, ``make check-ctx_store``), with two chains each of 3,806 and 3,805 flops in the lane and 6,410 and 6,409 in the store.
The early sign-off run on the lane passes lock, placement (taps), exceptions and constrained, and fails sdc only on port entries that the level's sign-off configuration does not give yet.
