R23 top placement
=================

The top was placed again on the taller store with ``make place-ctx_top``, first against the store's views from before its link control pins moved and then against the rebuilt views.
With the earlier views it ended at -144.98 ps (TNS -16,262.01 ps), and every one of the worst ends lay inside the evaluator::

   u_seq/u_eval.b_node[3]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_L)     779.16  924.14 -144.98 (VIOLATED)
   u_seq/u_eval.n_tag[23][3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  793.19  933.99 -140.79 (VIOLATED)

Cause
-----

The evaluator's input queue (``q_body``) was placed in the west column and its output stages (``n_best``, ``rob_result``, ``s_sum``) in the east column beside the decision port.
Global placement strung its middle stages along every free row between them, including the strip north of the lanes, the gaps between the lanes and the strip under the store.
From ``b_record[1]`` in the channel at x = 112 um, the path to ``n_tag[23][3]`` climbs to the north strip (59 ps of wire into one buffer), comes down the gap at x = 165 um, runs along the channel to x = 446 um and climbs again to the register at (462.1, 299.2).

.. table:: evaluator registers by area, earlier store views (um2)

   ============== ====== ======= ===== ===== ===== =====
   run            west   channel gaps  north south east
   ============== ====== ======= ===== ===== ===== =====
   as committed   732    459     270   288   251   1,992
   strips blocked 640    1,359   0     0     0     1,986
   ============== ====== ======= ===== ===== ===== =====

Fix
---

Soft placement blockages now cover the strip north of the lanes, the three gaps between the lanes and the strip under the store during global placement (``flow/ctx_top/floorplan.tcl``).
The evaluator's middle stages then stay in the channel, which joins the two columns.
With the earlier views this alone took placement from -144.98 ps to +32.43 ps.

The blockages are removed again after global placement (``flow/ctx_top/global_placed.tcl``).
Kept through detailed placement, they drove the spare clusters out of the gaps, and the spare check failed in the gap between lanes 1 and 2::

   FAIL ctx_top: 71388 row points at most 2 um apart, the farthest 50.3 um from every cell of its nearest cluster, at (290.5, 217.8) (at most 40 um)

The placement density of the top is raised from 0.8 to 0.9.
At 0.8 one of three seeds left the channel nearly empty (800 um2 of cells) and split the evaluator between the two columns, so ``b_record`` to ``n_tag`` crossed the die at -277.81 ps.
At 0.9 the channel held 3,433 to 3,682 um2 of cells in each of thirteen runs over six seeds.

Result
------

The rebuilt store views alone bring the committed floorplan back to +26.63 ps, but its result depends on the placer's seed.
Seeds 2 and 3 were set with ``-random_seed`` in a private copy of the placement script.
The last row is the committed flow with the changes above, and the figures are WNS and TNS in ps at SS.

.. table:: placement of the top on commit 156f26f with the rebuilt store views

   ====================================== ================ ==================== =====================
   run                                    default seed     seed 2               seed 3
   ====================================== ================ ==================== =====================
   as committed, density 0.8              +26.63, 0        -85.59, -3,713.91    -129.00, -17,313.87
   strips blocked, density 0.9            +15.21, 0        +25.98, 0            +30.45, 0
   ====================================== ================ ==================== =====================

On the commit before the spare clusters lost their flops in short rows, the same changes met at seeds 1 to 5 (+18.03 to +36.30 ps).
The worst end of the final run is ``u_eval.r_scanned[16]`` to ``u_eval.b_node[4]`` at +15.21 ps.
Hold before repair stays at -7.66 ps, and the design area is 145,234 um2 (85%).
The layout check and the spare check pass on the placed DEF, with the farthest row point 34.8 um from a cluster.

Dispatch registers under their lanes
------------------------------------

Each lane's ``out_data`` and ``out_valid`` registers were also set firm in the channel rows under its ``disp_`` pins.
The long wire then falls between the beat buffer and those registers, and it does not fit in a cycle at placement.
The trial was dropped::

   u_seq/g_dispatch[3].u_dispatch.out_data[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  787.40  931.86 -144.46 (VIOLATED)

.. table:: dispatch registers under their lanes, strips blocked, density 0.9 (WNS in ps)

   ============== ========== ========== ==========
   run            seed 1     seed 2     seed 3
   ============== ========== ========== ==========
   dispatch free  +18.03     +31.13     +33.32
   dispatch set   -43.41     -167.09    +11.72
   ============== ========== ========== ==========

Not checked
-----------

Nothing past placement was run.
The clock tree and global route, where lane 3's dispatch path (-261.96 ps) and the pixel bus failed in R21, were not repeated, so those two paths stay open.
At placement lane 3's dispatch path has +153.51 ps and the second pixel stage +79.46 ps.
