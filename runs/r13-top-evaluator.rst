R13 top, evaluator stages
=========================

The evaluator takes one operation every four cycles through stages a (pick), b (operands), c (compares) and d (apply).
Its worst paths at the start of these runs lay in stages a and c::

   u_seq/u_eval.b_tables[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  792.74  916.10 -123.35 (VIOLATED)
   u_seq/u_eval.fold_best_q$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  779.96  852.45  -72.49 (VIOLATED)
   u_seq/u_eval.split_best_q$_DFFE_PP_/D (SDFHx4_ASAP7_75t_L)  780.16  850.95  -70.79 (VIOLATED)

Cause.
Stage a chained the pick of a ready record (a 32-way priority), the record's node and then the node's depth and tables, which start from ``r_scanned`` and end at ``b_tables`` and ``b_depth``.
The path from ``t_known`` to ``b_split`` went the same way through the node pick and ``n_split``.
Stage c compared 64-bit costs, and synthesis builds a compare as a borrow chain of about 28 cells.

Fix.
Stage a now names only the operation, the record, the node and the split it knows at once.
The node's depth, tables and split are looked up in stage b, where nothing else reads them, and stage b's operand reads take the looked-up values directly.
The compares of stage c are registered in parts of at most 22 bits (less and equal for each part, and the order compare), and stage d joins them in a few gates.
A first try that also moved the record's node to stage b made stage b too long.

The last two rows also carry multiplier products of 12 x 8 bits rather than 12 x 10.
The last row also takes a finished restore off its table's reader count one cycle late, out of the result grant's path, and gates ``cand_ready`` with a reset synchronizer of its own, since the core reset's fan-out held the synthesis estimate at -46 ps.

.. table:: before and after, lane views before routing

   ============================================== ========= ============ ======== ============
   netlist                                        WNS (ps)  TNS (ps)     cells    failing ends
   ============================================== ========= ============ ======== ============
   R12                                            -18.93    -59.48       64,195   9
   lookups and the record's node in stage b       -58.79    -7,513.50    66,037   352
   lookups in stage b, compares in halves         -11.77    -53.29       65,002   12
   the same, compares in thirds                   +46.89    0            65,935   0
   the same, reader count and ``cand_ready``      +34.49    0            65,938   0
   ============================================== ========= ============ ======== ============

The synthesis estimate of the last row missed by 6 ps, against 259 ps at the start of R10.
Synthesis runs of netlists that differ in a few statements gave cell counts up to 1,800 apart, so the count of a single row carries that much noise.
