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

.. table:: top, SS setup at placement (layout tool, 8 threads)

   ============================================== ======== ========= ============ ==========
   netlist and floorplan                          cells    placed    global route routed
   ============================================== ======== ========= ============ ==========
   four-cycle evaluator, run R38                  117,236  +5.89     -421.50      -122.18
   masks in stage a, R38 floorplan                122,080  -333.44   not run      not run
   masks in stage b, R38 floorplan                122,947  -110.27   -479.43      -139.29
   masks in stage b, outlines of run R40          122,947  -22.26    -255.89      stopped
   ============================================== ======== ========= ============ ==========

The evaluator adds about 5,700 cells.
In every one of these placements the evaluator's registers stand in the east column beside the decision port (median x of 597.6 um of the 631.152 um die), away from the rest of the sequencer in the west column, as in run R34.
The worst paths after the clock tree run from stage d's record and node into the table contexts (``d_record`` to ``t_leaf``, -255.89 ps at global route).
Moving the decision record's register stages into the channel, so that the port no longer pulls the evaluator east, is the next change.
With the outlines of run R40, detailed routing of the top stopped at its time limit with 1,129 violations between x = 300 and 365 um in the channel, against none on the R38 floorplan.

Not checked
-----------

The top's mutants and coverage were not run on this RTL.
No sign-off slack run was made of these layouts, so the figures are the layout tool's.
