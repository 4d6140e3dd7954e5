R14 top, routed lane views
==========================

The lane's views were rewritten from its routed database between R13 and this run.
The top's RTL of R13 then placed at -27.13 ps, with the multiplier's products as the only failing group::

   u_seq/u_mul.part2[0][18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  784.37  811.51  -27.13 (VIOLATED)

Cause.
Each 12 x 8 product ends in a carry chain of about 16 bits, after two full-adder levels that synthesis builds from RVT cells of about 50 to 90 ps.

Fix.
The products are fifteen of 8 x 8 bits, which shortens each chain by four bits.
The carry-save sum takes sixteen rows in six levels, and still leaves that stage with margin.

Two smaller netlists were tried on the new views first and dropped.
In the first the sequencer was spread wider, and its record reads and the pixel bus went through long chains of repeaters.

.. table:: runs on the routed lane views

   ================================================== ========= ============ ======== ============ ==========
   netlist                                            WNS (ps)  TNS (ps)     cells    failing ends estimate
   ================================================== ========= ============ ======== ============ ==========
   12 x 10 products, compares in halves               -94.49    -6,066.49    64,058   268          +2
   12 x 8 products, single compares                   -105.74   -4,920.57    65,192   164          -213
   12 x 8 products, compares in thirds (R13's RTL)    -27.13    -200.14      65,747   19           -46
   8 x 8 products, compares in thirds                 -10.61    -16.06       65,433   2            0
   ================================================== ========= ============ ======== ============ ==========

The last row is the committed state.
Its two failing ends are both in the product stage (-10.61 and -5.45 ps), inside the target of -42 ps.
Hold is -7.66 ps before repair in every run, and the global placer's final overflow in the last run is 0.0989.
The testbench passed after every change, with 75,497 cycles for the reference CTU.

What is left.
The top's own logic holds 65,433 cells, 1,277 more than at the start of R10 and 567 under the size check's 66,000.
The same RTL placed on the earlier and the routed lane views differ by 62 ps, and netlists on the same views that differ in a few statements by up to 79 ps, so a margin of some 50 ps is needed before the result can be called stable.
Routing and the clock tree at the top are not yet run.
