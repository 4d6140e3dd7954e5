R18 top channel and multiplier
==============================

The layout check was given a test of the channel between the top's blocks, and it found the lanes 12.15 um above the store against the 12 um limit.
The lanes were moved down one row (0.27 um), which leaves 11.88 um.

The same RTL then placed at -90.60 ps, where it had placed at -10.61 ps (R14).
Ten of the eleven worst ends were the multiplier's product registers::

   u_seq/u_mul.part2[1][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  792.89  883.49  -90.60 (VIOLATED)
   u_seq/u_mul.part2[2][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  792.88  859.49  -66.60 (VIOLATED)
   u_seq/u_eval.open_entry_q[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  792.73  832.98  -40.25 (VIOLATED)

Cause.
Synthesis builds each 8 x 8 product as a carry chain, which fills the stage with no margin, so a small move of the placement decides whether it meets.

Fix.
The product stage now forms thirty 8 x 4 products, and the carry-save stage sums 31 rows instead of 16.
The testbench passes unchanged, with the same 75,497 cycles on the reference CTU, since the multiplier keeps its six stages.

.. table:: before and after

   ====================== =========== ========== =========== ========
   run                    WNS (ps)    TNS (ps)   cells       channel
   ====================== =========== ========== =========== ========
   R14                    -10.61      -16.06     65,433      12.15
   lanes one row lower    -90.60      -2,277.34  65,433      11.88
   8 x 4 products         -6.15       -7.45      64,808      11.88
   ====================== =========== ========== =========== ========

The two ends left are in the evaluator's cost output (-6.15 and -1.30 ps).
Nothing past placement was run on the top.
