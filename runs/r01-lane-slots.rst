R01 lane synthesis and the slot count
=====================================

The first synthesis of ``ctx_lane`` fixes ``SLOTS``, which the specification sets to the value whose cell count comes nearest 58,000.
The flow builds the lane with the RTL's own value (4), and a side run of the same script with the parameter set gave the counts for 3 and 5 slots.

.. table:: lane cells by slot count (slow corner, medium effort)

   ====== ======== ========== ============= ===================================
   SLOTS  cells    registers  area (um2)    estimate of slack
   ====== ======== ========== ============= ===================================
   3      39,833   5,936      6,902.5       -16 ps
   4      53,272   7,507      9,063.6       -16 ps
   5      66,362   9,087      11,213.1      -18 ps
   ====== ======== ========== ============= ===================================

A slot costs about 13,300 cells.
Four slots come 4,728 cells under the estimate and five 8,362 over, so ``SLOTS`` stays 4.

The first build of the lane RTL gave 52,600 cells and 7,433 registers.
Its worst estimated path ran from a port register to its port::

   Note: [FLOW-046] the latest path runs from u_xfer.save_valid$_DFF_P_/QN to save_valid

The synthesis estimate times outputs from the clock's source, so it takes the tree's latency (147 ps by its figures) off the 311.7 ps that the port budget leaves inside the block.
The placed design, timed with ideal clocks, has those paths at positive slack, so they were left as they are.
The deepest internal paths are in ``slot_bin`` (the bypass-bin length, about 20 levels with full adders, 2.5 ps of estimated slack) and in the S stage of ``slot_bins`` (macro read to ``w_entry``, 5.9 ps).
