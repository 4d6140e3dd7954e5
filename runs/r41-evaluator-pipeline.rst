R41 evaluator pipeline
======================

Cause
-----

After the throughput revision the reference CTU took 21,603 cycles in the bench against the budget of 16,384 (commit 57adf5d).
The sequencer's evaluator took a new operation only when its stages b, c and d were empty, so it started at most one every fourth cycle, and the reference CTU needs 5,387 operations.
The cycle model with that limit gave 22,089 cycles, and with an evaluator that starts one every second cycle 13,423 (run R35, steps 10 and 12).

Change
------

A new operation is now picked every second cycle, while the one before it is in its compare or write stage (``rtl/top/seq_eval.v``).
Stage d keeps its own copy of the operation, node, record, queue place and body, so stage b can take the next operation.
The operation in flight has not written its contexts when the next one is picked, so stage b registers masks that leave its record, node, split and table entries out of the picks, count an entry that it opens as taken, and forward a node or split that it opens to the scan.
Work on a node whose best result, or on a split whose sum, the operation in the compare stage writes waits one cycle, since its operands are read in that write's cycle.
A candidate scanned right after its node's open takes the table index from stage d.

Three faults were found on the way, each by a failing bench run:

.. table:: faults of the first forms

   ============================================= ============================================== =========================================
   form                                          failing run                                    fix
   ============================================= ============================================== =========================================
   sums of a split read by two sibling resolves  7 of 12 runs, e.g. workload record 67 cost     a split's other children wait a cycle
   one cycle apart                               3,686 against 5,116
   hazard masks compared in stage a              placement -333.44 ps, b_op to b_node through   masks registered in stage b
                                                 the fold pick
   an empty node's close scanned while its open  reset_min, case inflight: no beat or record    a node at depths 0 to 2 resolves only
   was in flight, so its resolve dropped the     for 60,000 cycles, the front end waiting on    after its entry table's notice
   entry table's notice                          queue place 21
   ============================================= ============================================== =========================================

The third fault is a case of the old order that the four-cycle evaluator gave for free: every resolve step that an operation made ready was picked before the next scan.
The pipelined pick can take a scan before such a step, so the rule is now stated in the specification.

Results
-------

.. table:: bench (signoff run --only bench, 12 runs)

   ============================================== ============ =============== =======
   RTL                                            ctu_cycles   slow_beat_rate  runs
   ============================================== ============ =============== =======
   one operation every fourth cycle (57adf5d)     21,603       0.888           12 pass
   every second cycle, masks in stage b (4b0f52a) 14,652                       12 pass
   with the notice rule and the new cases         14,652       0.902           12 pass
   (b51c17d)
   ============================================== ============ =============== =======

The bench is 9% above the model's 13,423, which leaves out the cycle that work waits behind an operation that writes it, the registered head of the event queue and the port's registers.

.. table:: top, SS setup and FF hold (layout tool, 8 threads, ps)

   ================================================= ======== ========= ========= ========= ========= ======= ==========
   netlist and floorplan                             cells    placed    clock     global    routed    hold    violations
                                                                        tree      route
   ================================================= ======== ========= ========= ========= ========= ======= ==========
   four-cycle evaluator, run R38                     117,236  +5.89     -80.60    -421.50   -122.18   +3.20   0
   masks in stage a, R38 floorplan                   122,080  -333.44   stopped
   masks in stage b, R38 floorplan                   122,947  -110.27             -479.43   -139.29   +4.54   0
   masks in stage b, outlines of run R40             122,947  -22.26    -309.40   -255.89   stopped           1,129
   with the decision path of run R39                 123,290  -87.03    stopped
   and each slot's credit test registered (bdfa482)  127,747  -61.15    -23.05    -0.07     +0.06     +6.74   0
   ================================================= ======== ========= ========= ========= ========= ======= ==========

Cells are the synthesis report's.
Until the decision path joined it, the evaluator's registers stood in the east column beside the decision port (median x of 597.6 um of the 631.152 um die), away from the rest of the sequencer in the west column, as in run R34, and the worst paths after the clock tree ran from stage d's record and node into the table contexts (``d_record`` to ``t_leaf``, -255.89 ps at global route).
With the decision stages of run R39 and their blockages, its registers stand in the west column (median x of 58.5 um).
The top on the store of 460.512 um stopped in detailed routing, which record R40 gives.

The first merged netlist then placed at -87.03 ps on the pool's pick, which started from each slot's credit count::

   u_seq/u_dispatch.credit[12][0]$_SDFF_PP1_/QN -> u_seq/_129654_/Y (AND2x4, fanout 27) -> ... -> u_seq/u_pool.pick_record[3]
                                                                                   -87.03   slack (VIOLATED)

The dispatch unit now registers each slot's nonzero count beside the count, from the count's next value, so the pick sees the same value in the same cycle as before and the bench is unchanged.
The pick still places 61.15 ps short, from a candidate's slot through the slot's credit, record and age selection (about 25 levels), and the pixel bus's second stage reads -50.64 ps.
Global route and routing repair both: the routed top meets setup by 0.06 ps and hold by 6.74 ps with no router violation.
The revision asks for the top placed within 42 ps of the period, so the placed miss stays in the pending list with these three attempts.

Checks on the routed top at bdfa482: the routed netlist is equivalent to the RTL (the project's equivalence job), the spare check passes (2.27%), SLVT is 12.53% of 159,945 cells, and the layout check passes.

The sign-off command's function checks on the frozen RTL (``make function``, in CI) give the top 99.7% of lines and 99.6% of branches covered, and 27 of 30 drawn mutants caught (bar 26) but 13 of 20 in control logic (bar 14), with the backlog's new drain pattern and the release phase of ``core_reset``.
In that run the equivalence and spread proofs of the survivors were killed for memory (yosys exited with -9) while a sign-off slack run of the top ran beside it, so the survivors were not tried for equivalence.
Flat timing of all three levels' routed netlists meets setup by 9.16 ps at SS and hold by 7.72 ps at FF in ``func``.

Sign-off's slack and electrical checks alone (``signoff run signoff/ctx_top.toml --only slack,electrical``) on the routed top read::

   PASS  electrical   13 of 13 items passed, 1347 s
   OPEN  slack        41 of 42 items passed, 1350 s
           fail setup/func/SS: -0.000955 ns (at least 0), cand_data[217] to u_seq/cand_beat[217]$_DFF_P_/D; 9 of 68275 endpoints miss, by 0.00465 ns in all
   figures: period_ns=0.8417 setup_slack_ns=-0.000955 hold_slack_ns=0.005626

The nine misses are candidate inputs whose paths to their capture registers carry five hold buffers from the routing stage's repair.

Not checked
-----------

No whole sign-off run was made of the top, and the figures in the tables are the layout tool's.
