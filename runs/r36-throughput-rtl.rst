R36 throughput revision in the RTL
==================================

Cause
-----

The reference CTU took 75,751 cycles against 16,384 (bench ``workload``), and the cycle model of run R35 gave the changes that bring it within the budget.
Each change below was added to the RTL with its reason in the commit message, and the top bench ran all of its runs after each.

Steps
-----

Cell counts are the synthesis reports' (the top's is the whole top, partitions as blocks).
``ctu_cycles`` is the bench's figure on the reference case, which is sent packed from the packing step on.

.. table:: bench figure and cells after each change

   ============================================== ============ ========= ========= ==========
   change                                         ctu_cycles   lane      store     top
   ============================================== ============ ========= ========= ==========
   first pass with the race fix (run R34)         75,751       52,787    41,326    66,411
   packed uncoded groups decoded in the lane      75,751       53,169
   entry numbering                                75,751       53,485
   depth-2 best table passed on at its leaves     74,236                           67,108
   masked restore passes, full masks sent         74,236       53,809    42,275
   dispatch bus, pool of 48, credits              43,938       54,782              112,350
   reference case sent packed                     41,233
   masked restores and table records              22,338       56,484              119,224
   pool keyed by candidate record                 21,603                           117,236
   ============================================== ============ ========= ========= ==========

The packed beats leave the bench figure unchanged until the reference case is sent packed, and the numbering only prepares the masked restores.
The early pass-on of the depth-2 best table gains little on the first-pass dispatch path, whose port stalls behind restores, and more once the bus and pool remove those stalls.
The pool is most of the top's growth: alone it synthesizes to 48,198 cells, of which 13,427 are registers, since each of its 48 entries holds a whole beat behind a write mux and the pick reads one of them.

Checks
------

Every step passed the top bench's runs (11 from the packing step on, with the ``packed`` run).
Each new check was seen to fail on a deliberate fault: the ``packed`` run with a group read one late (131 wrong records), the bench with a wrong chroma context (4 of 14 runs pass), the early pass-on without its close-marker condition (record 41 of the reference case wrong), the store bench with joiners left out of a waiting pass (111 errors), and the top bench with three credits against two buffers (every run stalls or fails).

Masks, records and the evaluator
--------------------------------

The slots' block masks and the sequencer's table records followed (commit 9813068): 22,338 cycles, with 999 restore passes of 3.66 blocks on average and 477 of 1,322 candidates placed with no restore.
Keying the pool's beats by candidate record instead of tag (commit 57adf5d) gave 21,603 cycles.
The remaining gap to the cycle model's 13,344 is the evaluator, which starts an operation at most every fourth cycle: the model with that limit gives 22,089 cycles (step 10).
The new ``masks`` run drives partial masks, hops and a rewrite of initial states through the top; no run yet fails when a table's record is kept over a save into its table.
