R04 top, first placement
========================

The first top was placed as soon as both partitions had views: the lanes and the store on the plan's origins, the top's own 42,416 cells free over the rest of the die.

.. table:: first placement of the top

   ============ ========= ============= =========== ======================
   own cells    WNS (ps)  TNS (ps)      hold (ps)   area (um2), use
   ============ ========= ============= =========== ======================
   42,416       -368.28   -434,570.78   +13.78      136,361, 83%
   ============ ========= ============= =========== ======================

The worst path ran in the sequencer's evaluator (``seq_eval``) from the queue's flags to the register of the taken entry::

   Startpoint: u_seq.u_eval.q_need[55]$_DFFE_PP_
   Endpoint: u_seq.u_eval.b_body[17]$_DFFE_PP_
   ...  _047447_/Y (OA331x1_ASAP7_75t_SL) through _047471_/Y, 22 stages   723.82
   ...  rebuffer21577/Y (BUFx6f_ASAP7_75t_SL)                             945.77
   u_seq.u_eval.b_body[17]$_DFFE_PP_/D                                   1153.61
   -368.29   slack (VIOLATED)

Cause.
The evaluator found the first ready entry of its 64-entry queue with a priority loop (``fold_ready`` into ``fold_slot``, built as a chain of 22 OA331 gates) and read the entry through a 64-way multiplexer of 42 bits (``q_body[take_slot]``) in the same cycle.
The top's logic also spread along the whole channel and the bands above the lanes and below the store, since nothing held it to the west column, and the long wires cost another 300 ps.

Fix.
The priority search is an RTL matter and was reported, not changed here; the evaluator was rewritten before the next runs.
The floorplan side was tried next (R05).
