R28 to R30 top detailed route, candidate port register, spares
================================================================

R28: the top routed from the flow of run R27
--------------------------------------------

``make route-ctx_top`` took the top from its netlist through detailed routing on commit 83f0a0d (the flow of run R27, at 8 threads).
The detailed router started from 2,420 violations and ended with none, where run R26 had ended with 2,086.
The routing stage's repair rounds then read:

.. table:: top, run R28 (SS setup, FF hold, ps)

   ============== ========= ============= =========
   stage          WNS       TNS           hold
   ============== ========= ============= =========
   global route   -211.44   -188,580.38   -0.72
   detailed route -160.75   -94,508.79    +0.78
   ============== ========= ============= =========

The layout tool's list of failing registers on the routed database (``report_failing_paths``, SS) put the worst ends in three groups:

.. table:: worst ends of run R28 by group (SS)

   =================== ========== ========== ===========================================================
   group               worst (ps) ends       where the time goes
   =================== ========== ========== ===========================================================
   candidate input     -167.3     about 570  ``cand_valid`` to ``in_head``, ``in_next`` and ``ctu_*``:
                                             460 ps of input budget, 106 ps of clock skew against the
                                             port's reference register, 200 to 274 ps of buffers
                                             (fanout of the enables and hold buffers)
   evaluator           -104.6     638        ``n_tag``, ``cost_o``, ``free_mask``: wires of 340 to
                                             585 um between its west and east parts
   store-lane links    -108.6     about 50   350 to 370 ps of repeaters over 330 to 350 um
   =================== ========== ========== ===========================================================

The spare check failed on the placed top: a point in the strip under the store lay 45.1 um from the farthest cell of its nearest cluster, against 40 (40.8 um on the routed top).
A replay of the placement script with the cluster's cells printed after each step showed the setup repair moving ``spare_58_flop3`` from (476.1, 2.4) to (501.7, 2.7) um.
The placement now sets the top's spare cells firm after the first legalization (``flow/place.tcl``), and the farthest point is then 33.8 um from its cluster.

R29: a register at the candidate port
-------------------------------------

Each candidate beat went into a register at the port, ahead of an input buffer of three beats, so that ``cand_valid`` met only one register (commit 3016dd7).
The top bench passed its 13 runs, and the reference CTU took 75,749 cycles.
Global placement then left the evaluator's middle stages out of the channel:

.. table:: evaluator cells by area of the die after global placement

   ================================= ========= ======== ========
   run                               west      channel  east
   ================================= ========= ======== ========
   R28, R30 (RTL as frozen)          2,951     1,713    6,196
   R29, placer seed 1                3,311     568      7,001
   R29, placer seed 2                3,305     595      6,999
   R29, placer seed 3                3,339     649      6,910
   R29, density 0.95                 3,279     647      6,954
   ================================= ========= ======== ========

The seed and density rows are placements alone, in scratch folders; their placed WNS was -169.24, -293.83 and -186.71 ps.
At seed 1 the top's global route read -444.42 ps inside the evaluator (``d_valid`` to ``r_order``, ``r_cost_done`` to ``b_record``), and the routed top -299.26 ps (TNS -96,219.06 ps, hold +3.85 ps, no router violation).
The port register was therefore taken back out (commit 8b88613).

A later trial in a scratch folder synthesized and placed commit d8b303a (the port register and the firm spares) with the evaluator's registers that run R30 had put in the channel (``r_order``, ``r_node``, ``s_chain``, ``t_node``, ``t_source``, ``cost_o``; 586 registers) fenced into the channel during global placement, through a region of the layout database.
Global placement then put 1,163 of the evaluator's cells in the channel, but the fenced registers stood far from the logic around them, and placement ended at -1,981.63 ps (TNS -2,157,523.40 ps).
A fence of registers alone does not hold the evaluator's middle stages; their logic would need the same region, or the floorplan more room next to the channel.
It stands as the fix for the candidate group above once the evaluator's placement is held by more than the density.

R30: the top routed with the spares held
----------------------------------------

With the RTL as frozen and the spares firm, ``make route-ctx_top`` gave:

.. table:: top, run R30 (SS setup, FF hold, ps)

   ============== ========= ============= =========
   stage          WNS       TNS           hold
   ============== ========= ============= =========
   placement      -55.43    -755.75       -7.66 (SS, before repair)
   clock tree     -201.06   -55,422.22    +1.35
   global route   -255.54   -147,311.15   +5.25
   detailed route -54.18    -20,523.11    +0.69
   ============== ========= ============= =========

The detailed router started from 22 violations and ended with none.
The repair rounds after routing read -67.23, -55.18 and -54.29 ps before the final extraction's -54.18 ps.
The worst ends of the routed top are ``cand_valid`` to ``in_head`` (-54.18 ps) and the evaluator's ``scan_ptr`` to ``head_depth`` and ``b_record`` to ``free_mask`` (-53.03 and -51.65 ps); the links miss by 21.2 ps into lane 2 and 37.5 ps into the store, and the clock spread over the top's 17,940 registers is 35.4 ps at SS.
One pin is over the slew limit, ``u_store/save_data[298]`` at 338.83 ps against 319.79.
The design area is 146,278 um2 (86%).

A trial of the routing stage on the same global route, with the top's setup repair at high effort and set to close the ends within reach (``set_effort high``, ``set_opt_config -close_reachable 1``, in a scratch copy of ``flow/route.tcl``), ended at -214.89 ps (TNS -20,625.41 ps, hold +0.96 ps), since its first round left the worst end outside the window of the further rounds; the flow keeps the normal effort.

The spare check passes on the placed and the routed top (33.8 um at most).
The routed top's netlist is equivalent to the RTL (``make equiv-ctx_top`` on ``5_route``, 19 s), and the scan shift passes through all 12 chains of the routed top and its partitions (62,150 flops).
CI now routes the top and runs these checks on it.

The picture of the routed top is ``ctx_top_routed.png``.
