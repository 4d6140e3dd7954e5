R10 and R11 top, sequencer multiplier
=====================================

The run that starts these records placed the sequencer as it stood after its scan head was registered, at -123.35 ps WNS, -12,685.25 ps TNS and 329 failing ends, with 64,156 cells.
Its synthesis estimate missed by 259 ps, on the multiplier.
The multiplier failed at 91 ends, the worst of three stages being::

   u_seq/u_mul.part2[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  787.75  879.23  -91.48 (VIOLATED)
   u_seq/u_mul.scaled4[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  788.73  865.62  -76.88 (VIOLATED)
   u_seq/u_mul.cost5[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  779.43  831.57  -52.14 (VIOLATED)

Cause.
Synthesis builds every adder, and the final add inside every product, as a carry chain of 20 to 45 ps a bit.
Each of the five stages held such a chain of 34 to 44 bits.

R10.
The 40 product rows and the distance were summed in one carry-save tree of eight full-adder levels, then added in two 33-bit halves.
The netlist grew by 3,289 cells to 67,445, above the 66,000 of the size check, and the tree's full adders were sized small and missed by 88 ps, so the tree was dropped.

R11.
The product is formed from partial products of the multiplier that synthesis builds, which stay small.
They go to a carry-save sum together with the distance, which enters above the 23 dropped bits, since d + ((λ r) >> 23) equals (λ r + (d << 23)) >> 23.
The final add is split into chunks of 24, 25 and 18 bits with the carry registered between them, so the multiplier now has six stages.
The products were eight of 12 x 10 bits in this run and are fifteen of 8 x 8 bits since :doc:`r14-top-lane-views`.

.. table:: before and after

   ============================ ========= ============ ======== ========================
   multiplier                   WNS (ps)  TNS (ps)     cells    worst multiplier end
   ============================ ========= ============ ======== ========================
   4 x (24 x 10), five stages   -123.35   -12,685.25   64,156   -91.48 (``part2``)
   carry-save tree, four stages -107.70   -19,292.03   67,445   -89.86 (``cost4``)
   8 x (12 x 10), six stages    -64.12    -3,401.10    64,028   -63.54 (``cost6``)
   ============================ ========= ============ ======== ========================

J reaches the evaluator one cycle later than before, which left the records of every testbench run unchanged.
A short standalone check of the new multiplier against λ r >> 23 plus the distance over 20,000 random and saturated operands found no difference.
