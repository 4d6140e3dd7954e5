R07 top, placement density
==========================

The top's own logic lies in thin areas (a west column of 43, a channel of 12 and an east column of 33), and at a target density of 0.65 the placer spread the sequencer along the whole channel.
Raising the target holds its logic closer together.

.. table:: top placement by target density

   ===================================== ======== ========= ============= ===========
   netlist                               density  WNS (ps)  TNS (ps)      failing ends
   ===================================== ======== ========= ============= ===========
   74,312 cells, evaluator in one stage  0.65     -355.98   -626,241.33   4,527
   74,312 cells, evaluator in one stage  0.80     -215.32   -452,037.40   4,754
   64,614 cells, evaluator in four       0.80     -64.25    -3,779.53     156
   64,614 cells, evaluator in four       0.90     -85.13    -5,739.44     197
   ===================================== ======== ========= ============= ===========

The first two rows share one netlist and the last two another, so each pair compares the density alone.
Between the pairs the sequencer's evaluator was split into four registered stages in the RTL, which did most of the gain.
A density of 0.8 is kept, since 0.9 was no better and leaves less room for routing.
A run with the layout tool's high effort on the same database gave -57.56 ps and -3,956.31 ps, within the noise, and is not used.

What is left fails in four places, each in the RTL rather than the floorplan:

.. table:: worst remaining paths at density 0.8

   ============================================= =============================================== ========= =====================================================
   start                                         end                                             slack     logic
   ============================================= =============================================== ========= =====================================================
   ``u_seq/u_mul.rate1[24]``                     ``u_seq/u_mul.part2[33]``                       -64.3     a 24 x 10 product in one stage of ``seq_mul``
   ``dec_ready`` (port)                          ``u_seq/done_ptr[1]``, ``ctu_cycles``,          -52.7     the port drives the sequencer's record pointer,
                                                 ``ctu_open``, ``front_open``,                             counters and ``apb_regs`` through logic, 540 um
                                                 ``u_regs/done_toggle``                                    from the east pin to the west column
   ``u_seq/u_eval.sum_o[0]``                     ``u_seq/u_eval.split_best_q``                   -48.1     64-bit compare of the split's sum with the node's best
   ``u_seq/u_eval.t_known[5]``                   ``u_seq/u_eval.b_split[3]``                     -39.8     table bookkeeping ahead of the B stage
   ============================================= =============================================== ========= =====================================================
