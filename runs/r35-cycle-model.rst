R35 cycle model of the reference CTU
=====================================

Cause
-----

The first pass measured 75,751 cycles on the reference CTU against the budget of 16,384 (bench ``workload``), with the slots coding for about a tenth of their busy time.
Before any RTL change, ``model/ctu_cycles.py`` models the candidate port, the dispatch path, the slots and their beat buffers, restores and saves, and the walk, cycle by cycle, on the beats that the reference model sends.
The specification (section Cycle model) gives what it leaves out.

Calibration
-----------

On the first-pass design the model gives 74,720 cycles, 1.4% below the bench.
Its port stalls for 61,409 of them, behind beats for slots that are still being restored and behind the five words that each payload beat takes on its lane's link.

Steps
-----

``python3 model/ctu_cycles.py`` (seed 2026) adds the revision's changes one at a time.

.. table:: reference CTU in the cycle model

   ==== ===================================== ======== ====== ========
   step design                                cycles   beats  stall
   ==== ===================================== ======== ====== ========
   0    first pass                            74,720   13,250 61,409
   1    packed uncoded groups                 63,439   9,789  53,575
   2    dispatch bus, no pool                 63,071   9,789  53,213
   3    beat pool of 64                       44,028   9,789  33,663
   4    block masks                           18,500   9,789  8,305
   5    entry numbering                       17,950   9,789  7,771
   6    depth-2 best table at its leaves      14,273   9,789  4,100
   7    restores of one table merged          13,579   9,789  3,442
   8    pool of 48, three buffers a slot      13,344   9,789  3,267
   ==== ===================================== ======== ====== ========

With the plan's changes alone (step 5) the model gave 17,950 cycles, above the 14,000 at which the RTL was to go ahead.
Counting the slots' states showed 5.3 slots free on average while the oldest header waited for its entry table for 5,728 cycles: each 32x32 region ended with a tail of about 350 cycles in which a few long candidates ran.
At depth 2 the best table is the best leaf's whichever choice wins, so step 6 passes it on once the node's leaves are folded and its close marker is taken.
The slots then spent 35% of the time restoring or queued for a restore, and each lane's restore engine was busy 75% of the time, so step 7 serves all queued requests of a lane for the table of the pass that begins.
Of storage for 96 beats, a pool of 48 with three buffers a slot gave 13,344 cycles against 13,527 for a pool of 64 with two.
Pools of 128 or 256 beats, eight markers a beat and up to 32 open candidates were also tried on step 5 and changed the figure by under 2%.

Result
------

The model predicts 13,344 cycles for step 8, which the RTL follows.
The bench's figure after each RTL change is in run R36.
Table allocation, the store's phases and the dropping of records when a table number is taken again are not modelled, so the RTL is expected to need somewhat more.
