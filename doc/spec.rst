Design specification
====================

Vinnytsia-CTX estimates the CABAC rate of candidate coding units for the partition search of an HEVC/VVC encoder.
It sits between the RDOQ stage and the mode decision of one encoder pipeline, in ASAP7 at 1.188 GHz.
For each candidate it codes every bin against a private copy of the 512 context states, sums the fractional bit costs into a rate R, forms J = D + λR and keeps the lowest J at every node of the CTU's partition tree.
The ports and registers are given in :doc:`interface`.

Levels
------

.. table:: levels

   ============= ================== ========================================== =====================================
   level         module             instances                                  macros
   ============= ================== ========================================== =====================================
   top           ``ctx_top``        one                                        none
   lane          ``ctx_lane``       ``u_lane0`` to ``u_lane3``                 2 ``fakeregfile_128x64`` per slot
   store         ``ctx_store``      ``u_store``                                16 ``fakeram7_64x256``
   ============= ================== ========================================== =====================================

The lane and the store are hardened partitions.
``SLOTS`` is the lane's slot count, planned 4 and accepted from 2 to 5.
It is fixed at the first synthesis, from the cell counts in the run records, and the bin rate, the macro count and the throughput figure follow it.
The first synthesis gave 39,833 cells at 3 slots, 53,272 at 4 and 66,362 at 5, so ``SLOTS`` is 4: sixteen slots, eight register files a lane and one context-coded bin a cycle in each slot.

.. table:: units

   ================ ========== ==============================================================
   unit             level      function
   ================ ========== ==============================================================
   ``ctu_seq``      top        tree walk, tag table, slot and table allocation, dispatch, J
   ``apb_regs``     top        registers and the crossings to and from ``pclk``
   ``pass_pipe``    top        the two stages of the reference-pixel bus
   ``rst_sync``     top        reset synchronizers
   ``dec_stage``    top        one register stage of the decision path and its reset, three copies
   ``dec_port``     top        east buffer and port registers of the decision path
   ``lane_intake``  lane       dispatch words into slot commands and beat buffers
   ``lane_slot``    lane       one candidate slot, ``SLOTS`` copies
   ``slot_bin``     lane       binarization of CU syntax and residual
   ``slot_ctxsel``  lane       context index from the element table and the local template
   ``slot_bins``    lane       bin pipeline: state read, update, forward and write-back
   ``slot_cost``    lane       fractional-bit cost table and rate accumulation
   ``lane_xfer``    lane       save and restore of one slot's table at a time
   ``ctx_store``    store      four macro groups, restore multicast, save gather, initial states
   ================ ========== ==============================================================

Memories, clock gates and synchronizers are used only through wrappers: ``ctx_tbl_ram`` (``fakeregfile_128x64``), ``ckpt_ram`` (``fakeram7_64x256``), ``ctx_clk_gate`` (``ICGx1_ASAP7_75t_L``) and ``ctx_sync2``.
The kit ships no usable model of either macro, so the project keeps its own models with the LEF's pins.
Both macros have typical-only Liberty (218 ps clock to output, 50 ps setup and hold), so every figure that rests on them is an estimate.

Context states
--------------

A context table holds 512 entries of 32 bits.

.. table:: context entry

   ========== ================= ===================================================
   bits       VVC               HEVC
   ========== ================= ===================================================
   [9:0]      ``pStateIdx0``    [5:0] ``pStateIdx``, [6] ``valMps``
   [23:10]    ``pStateIdx1``    unused
   [27:24]    ``shiftIdx``      unused
   [31:28]    kept as written   kept as written
   ========== ================= ===================================================

Bits that the update does not change are written back as they were read.
``CTRL.hevc`` chooses the model for every entry.

Every context is one entry of the table, and a context's number is its entry.
An initial-state table is written over APB by entry (``INIT_INDEX`` and ``INIT_DATA`` in :doc:`interface`), so its states must follow this numbering.
The numbering keeps the contexts that a candidate codes in few blocks of eight words (32 entries, block e[8:5]), because a restore that brings back only the blocks that a slot's bins wrote is shorter for fewer blocks.

.. table:: context blocks

   =========== ============ =====================================
   entries     blocks       contexts
   =========== ============ =====================================
   0 to 32     0 and 1      CU syntax
   33 to 106   1 to 3       luma residual
   128 to 167  4 and 5      chroma residual
   =========== ============ =====================================

A candidate without chroma residual therefore writes at most four blocks, and the luma residual shares block 1 with the CU syntax.

VVC.
With q0 = ``pStateIdx0``, q1 = ``pStateIdx1``, s0 = 2 + (``shiftIdx`` >> 2) and s1 = s0 + 3 + (``shiftIdx`` & 3), the probability of a 1 is p = 16 q0 + q1 in units of 1/32768.
After a bin b:

* q0 becomes q0 - (q0 >> s0) + ((1023 b) >> s0)
* q1 becomes q1 - (q1 >> s1) + ((16383 b) >> s1)

The bin's probability is P = p for b = 1 and 32768 - p for b = 0, and its cost is ``vvc_cost[min(P >> 7, 255)]``.

HEVC.
With state s and MPS m, a bin b = m costs ``hevc_mps[s]`` and sets s to min(s + 1, 62).
A bin b ≠ m costs ``hevc_lps[s]``, inverts m when s is 0, and sets s to ``transIdxLps[s]`` of the HEVC standard (section 9.3.4.2.2).

Cost tables.
Costs are in 1/32768 bit, rounded to nearest.
``vvc_cost[i]`` is -log2((i + 0.5) / 256).
With α = (0.01875 / 0.5)^(1/63) and pLPS(s) = 0.5 α^s for s = 0 to 63, ``hevc_lps[s]`` is -log2(pLPS(s)) and ``hevc_mps[s]`` is -log2(1 - pLPS(s)).
The tables are generated by ``scripts/gen_cost_rom.py``, which writes them as constant vectors into ``rtl/lane/slot_cost_rom.vh``.

Every bypass bin costs exactly one bit (32768).

Binarization and context selection
----------------------------------

CU syntax.
Each element of a CU syntax beat is coded by the row of its ``kind``:

.. table:: CU syntax elements

   ===== =============================== ===== ====== ====== ===== ====== ======
   kind  element                         cmax  ctxbin base   nctx  inc    suffix
   ===== =============================== ===== ====== ====== ===== ====== ======
   0     ``split_cu_flag``               1     1      0      1     0-2    none
   1     ``split_qt_flag``               1     1      3      1     0-2    none
   2     ``mtt_split_cu_vertical_flag``  1     1      6      1     0-2    none
   3     ``mtt_split_cu_binary_flag``    1     1      9      1     0-3    none
   4     ``cu_skip_flag``                1     1      13     1     0-2    none
   5     ``pred_mode_flag``              1     1      16     1     0-1    none
   6     ``general_merge_flag``          1     1      18     1     0      none
   7     ``merge_idx``                   5     1      19     1     0      none
   8     ``intra_luma_mpm_flag``         1     1      20     1     0      none
   9     ``intra_luma_mpm_idx``          5     0      0      1     0      none
   10    ``intra_chroma_pred_mode``      4     1      21     1     0      none
   11    ``tu_y_coded_flag``             1     1      22     1     0-3    none
   12    ``tu_c_coded_flag``             1     1      26     1     0-2    none
   13    ``cu_qp_delta_abs``             5     5      29     2     0      EG0
   14    ``abs_mvd_greater_flags``       2     2      31     2     0      none
   15    ``abs_mvd_minus2``              0     0      0      1     0      EG1
   ===== =============================== ===== ====== ====== ===== ====== ======

An element with value v is coded as v' = min(v, cmax) in truncated unary: v' ones, then a zero if v' < cmax.
Unary bin i (from 0) is context coded when i < ``ctxbin``, with context ``base + min(i, nctx - 1)``, plus ``inc`` for i = 0.
``inc`` is the element's bits [15:14], which the neighbor derives from the CU's neighbours; a value above the column's range is used as given.
Unary bins at i ≥ ``ctxbin`` are bypass bins.
Elements 0 to ``count`` - 1 of the beat are coded, and a ``count`` above 12 is taken as 12.
With a suffix and v ≥ cmax, v - cmax follows as an Exp-Golomb code of order k (EG0 or EG1) in bypass bins.

An EGk code of u has n + 1 + k' bins, where n and k' come from this loop: start with k' = k and n = 0; while u ≥ 2^k', subtract 2^k' from u, add 1 to k' and to n.

Residual.
A residual beat is one 4x4 coefficient group of a transform block.
The position of coefficient n in the group, (x, y), follows the diagonal scan:

.. table:: scan position n to (x, y)

   ===== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   n     0      1      2      3      4      5      6      7      8      9      10     11     12     13     14     15
   ===== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   x, y  0,0    0,1    1,0    0,2    1,1    2,0    0,3    1,2    2,1    3,0    1,3    2,2    3,1    2,3    3,2    3,3
   ===== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

The coefficient's position in the transform block is X = 4 ``xg`` + x, Y = 4 ``yg`` + y, and d = X + Y.
Its local template is the part of {(x+1, y), (x+2, y), (x, y+1), (x, y+2), (x+1, y+1)} that lies in the group.
Those positions are coded before it.
Over the template, with a the absolute levels: t = Σ min(a, 3), g = number of a > 0, and s = min(Σ a, 31).

The group is coded as follows.

1. The coded-group flag, 1 if any level is nonzero, with context 45 + (``right`` OR ``below``) for luma and 136 + (``right`` OR ``below``) for chroma. A group whose flag is 0 ends here.
2. For n = 15 down to 0, with the level a and the template of coefficient n:

   a. ``sig`` = (a > 0), context 33 + 4 dc + min((t + 1) >> 1, 3) for luma, where dc is 0 for d < 2, 1 for d < 5 and 2 otherwise.
      For chroma the context is 128 + 4 (0 for d < 2, else 1) + min((t + 1) >> 1, 3).
   b. If a > 0: ``gt1`` = (a > 1) with context c = 47 + 5 dg + min(t - g, 4) for luma, where dg is 0 for d = 0, 1 for d < 3, 2 for d < 10 and 3 otherwise.
      For chroma, c = 138 + 5 (0 for d = 0, else 1) + min(t - g, 4).
   c. If a > 1: ``par`` = (a & 1) with context c + 20, then ``gt3`` = (a > 3) with context c + 40 for luma.
      For chroma the contexts are c + 10 and c + 20.
   d. If a > 3: the remainder r = (a - 4) >> 1 in bypass bins, with Rice parameter k = ``rice[s]``.
      With q = r >> k, that is q + 1 + k bins for q < 5, and otherwise 5 bins followed by the EG(k+1) code of r - (5 << k).
   e. If a > 0: one bypass bin for the sign.

``rice`` is {0,0,0,0,0,0,0,1,1,1,1,1,1,1,2,2,2,2,2,2,2,2,2,2,2,2,2,2,3,3,3,3} for s = 0 to 31.

The contexts used are 0 to 32, 33 to 106 and 128 to 167.
Other entries are carried through saves and restores and never read by a bin.

Rate.
A candidate's rate R is the sum of the costs of its context-coded bins plus 32768 for each bypass bin, over all its payload beats.
Every context-coded bin reads the state that the candidate's previous bins on that context left, and writes the updated state back.
R saturates at 2^40 - 1.
A single 128x128 candidate cannot reach that bound: at 4095 beats of at most 65 context-coded bins and 16 x 40 bypass bins each, R stays below 2^38.

Cost.
J = D + ((λ R) >> 23), with D the header's 40-bit distortion and λ the 24-bit ``LAMBDA`` with 8 fraction bits.
J is unsigned 64-bit, and sums of J saturate at 2^64 - 1.

Tree walk and tables
--------------------

The sequencer follows the neighbor's walk.
At every node it keeps the best J, the winning choice, and the sum of J over the children of the split that is open.

* A node open sets the node's best J to 2^64 - 1 and its choice to 7.
* A leaf candidate with J below the node's best replaces it, with choice 0 and the candidate's tag.
* A split open clears the split's sum. A child's node close adds the child's best J to it.
* A split close replaces the node's best when the sum is below it, with the split type as choice.
* A node close sends the node's decision record.

Ties keep the earlier choice.
The records leave in the order of the node close markers.

The chain depth is 2: nodes at depths 0 to 2 (128x128 to 32x32 in the quad tree) chain their context tables along the walk, and deeper nodes share the table of their depth-2 ancestor.
Each node N has an entry table E(N), from which each of its leaf candidates starts, and nodes at depths up to 2 have a best table B(N).

* The depth-0 node starts from the CTU's entry table, which is the table written over APB for the first CTU after initial states are written, and B of the previous depth-0 node after that.
* At depths 1 and 2, the first child of a split starts from its parent's entry table, and every later child from the best table of the child before it in that split.
  The split's flag bins are coded at the head of the first child's candidates.
* Below depth 2, every node starts from the entry table of its depth-2 ancestor.
* A leaf candidate at depth 0 to 2 leaves its final table F, the entry table after its own bins.
* B(N) is F of the winning leaf candidate. When a split wins at depth 0 or 1, B(N) is B of the split's last child.
  When a split wins at depth 2, B(N) is F of the node's best leaf candidate, or E(N) when the node had none.
  When nothing was coded, B(N) is E(N).

Coding the 32x32 and smaller nodes of one depth-2 region from one table is an approximation of the standard's sequential state.
It lets those nodes run in parallel; with a full chain, the save-and-restore hops of a quad tree to 8x8 alone would take about 65,000 cycles against the 16,384-cycle budget.

Sequencer operation
-------------------

This section gives the intended implementation; what the ports show is fixed by the sections above.

Tags and candidate records.
A 16-entry tag table gives the candidate record of the latest header of each tag, so that every payload beat is assigned to its candidate at the port.
Each candidate that is taken gets one of 32 candidate records, which holds its tag, J, save table and state until the candidate is folded into its node.
From its ``START`` until its last beat is sent, the record also holds the lane and slot on which the candidate is placed.

Tables.
The store holds sixteen tables, named by pointer, with a free list and, for each table, a count of the restores that still read it.
A leaf candidate at depth 0 to 2 gets its save table when its rate result arrives, not when its header is taken, because sixteen open candidates at depths 0 to 2 would otherwise hold every table while their payload is still to come.
A slot whose candidate finds no free table keeps the candidate's table until one is freed.
When a leaf candidate is folded into its node, the node's best leaf keeps its table and the other table is freed.
A node at depth 2 that passes on its best leaf's table keeps its entry table until it resolves, since the candidates of its deeper nodes start from it, and frees it then unless that table is also its parent's entry table.
A table is freed only after every restore that reads it has finished (``restored`` results), and becomes an entry table only after its save has finished (``saved`` result).
The walk itself holds at most ten tables: the entry, best leaf and best split's tables at depths 0 and 1, the entry and best leaf tables of the open node at depth 2, and the entry tables of up to two earlier children of its split that have passed their best table on and not yet resolved.
At least six are therefore left for candidates that wait to be folded, and each fold frees one without the port.

Slots.
A slot is free after its rate result, and, when it is saved, after its ``SAVE`` has been issued.
A slot's next ``SAVE`` waits for the ``saved`` result of the one before, because the sequencer finds the save table of a ``saved`` result by its slot.
The sequencer records the table that each slot holds and whether a candidate has been placed on the slot since (a dirty slot).
That table is the source of the slot's last ``RESTORE``, or the slot's save table once the ``saved`` result has arrived, provided that the slot has been neither placed nor restored since its ``SAVE``.
The lane keeps, for each slot, the blocks that its bins have written since its last restore began, and a ``saved`` result carries them.
For each saved table the sequencer records the candidate's entry table as the table's base, and the result's blocks as the table's mask, so that the table differs from its base only in those blocks.
These records are dropped when the table that they name, as a slot's table, a saved table or a base, is next saved into or written with initial states.
A free does not drop them, because a slot keeps its contents when the number of its table is freed.

A ``RESTORE`` asks for the blocks in its block field and the lane adds the blocks that its slots have written since their last restore.
The field follows from what the slot holds.

.. table:: block field of a ``RESTORE``

   ============================================== ==============================
   the slot holds                                 block field
   ============================================== ==============================
   the entry table, no candidate placed since     no ``RESTORE``
   the entry table, dirty                         0
   the base of the entry table                    the entry table's mask
   another table, or no record                    all ones
   ============================================== ==============================

A ``RESTORE`` that names several slots sends the widest field among them.
A header goes first to a free slot that holds its entry table and is not dirty, which then needs no restore.
Lanes are tried in turn from the one after the last placement, to spread the candidates over the lanes.
Otherwise it takes a free slot that is not being restored, in a lane without a restore in progress where there is one, and with the narrowest field among those.
One ``RESTORE`` loads every such slot of that lane that needs one for the table, so that one pass of the store serves them all and later candidates of the node find their table loaded.
A header that needs a ``RESTORE`` sends it in one cycle and its ``START`` in the next.
Because the beats in the pool carry their candidate record rather than their tag, a tag can be used again as soon as the neighbor has sent the last beat of its candidate, and several candidates of one tag can wait in the pool or be placed at the same time.
When the front end has nothing else to send, a lane without a restore in progress loads its free slots with the entry table of the deepest node open at depths 0 to 2, ahead of that node's headers, and takes the block field from the same table.
Once the evaluator frees that entry table, which it can do while the node is still the deepest open one, nothing is loaded ahead from it until the next node open is notified, since a save can take the table again.

Front end.
``cand_valid`` and ``cand_data`` are captured in registers at the pins in every cycle, and a captured beat counts as taken when ``cand_ready`` was 1 at the same edge.
The front end takes the beats in order from there through a buffer of three beats, so that the registered ``cand_ready`` keeps the full rate with one beat in the capture registers.
``cand_ready`` is set for the next edge only while the buffer's count after this edge, plus one for a beat that the present ``cand_ready`` may still bring, is at most two.
Markers go to an event queue of 64 entries, one a port cycle.
A header takes a candidate record and a place in the event queue at the port, and then waits for a slot in a header queue of 16, oldest first.
Each entry of that queue holds the header's entry table or, while the table is not yet known, the place of the node open whose notice will give it.
Payload beats of open candidates go to a pool of 48 beats, each entry holding bits [249:0] of its beat and the candidate record that the tag table gives for the beat's tag.
Headers count against the pool's 48 entries, and the port stops taking headers and payload beats while the pool and the header queue together hold 48, and headers also while the header queue holds 16.
A payload beat of a tag that no header has opened is taken and dropped.
A header that waits for its entry table or its slot therefore does not hold the port, and the markers, headers and beats behind it go on.
A place in the event queue that holds a node open at depths 0 to 2 is not written again until the notice of that node open has been sent, even when nothing waits for the notice any more, because a later node open in the same place would take it.
The wait ends, since the notice depends only on candidates whose headers were taken before the node open, and by rule 3 of :doc:`interface` their last payload beats have been taken before the front end comes back to the place.

Dispatch.
The front end sends at most one message a cycle on the dispatch bus.
In order of priority it sends the ``START`` of a header whose ``RESTORE`` left in the cycle before, a ``SAVE`` for a finished slot, the oldest header once its entry table is known and a slot is found, the oldest payload beat in the pool whose candidate is placed and whose slot has a credit, and an ahead ``RESTORE``.
A candidate's beats enter the pool in order, so its oldest beat in the pool is always its next one.
The pool keeps its age order as one bit for each pair of its 48 entries, which a write sets to make the new entry the youngest.
The beat is picked one cycle ahead of its use.
In each cycle the oldest entry whose candidate is placed and whose slot has a credit is registered as a one-hot pick, and in the next cycle that pick selects its beat into the bus register unless a message of higher priority leaves.
The new pick leaves out the candidate of the pick in hand, whether or not that one leaves, because only that candidate's beats and its slot's credit can be used up in the meantime (a slot holds one placed candidate at a time), so every pick in hand is still valid.
A candidate's beats therefore leave at most every other cycle, which matters only while a single slot has beats to take.
The message leaves the top from one register and enters lane 0's capture register at the next edge, and lane l acts on it l edges after lane 0.
The top counts three credits for each slot after reset, takes one for each ``BEAT`` sent to the slot, and gets one back for each credit pulse that lane 0 passes on, which a register at the top captures.

Evaluation.
The evaluator scans the queue in order and never waits there for a result.
A node open takes one of 24 node contexts (and, at depths 0 to 2, one of 8 table contexts), a split open one of 12 split contexts, and a node close a place in a buffer of 32 decision records.
A candidate is folded into its node once its rate and, at depths 0 to 2, its ``saved`` result have arrived.
A split is resolved once all its children are, and a node once its candidates and splits are and its entry table is known.
A resolved node writes its record into its place and adds its J to the sum of its parent's split, and a node at depth 0 or 1 also passes its best table on (see Entry tables).
Each operation, a scan of the queue's head or a resolve step, goes through four stages: pick, operand read, compare and write.
A new operation is picked every second cycle, while the one before it is in its compare or write stage and has not yet written its contexts.
The pick therefore leaves out the record, node, split and table entries of the operation in flight, counts an entry that it opens as taken, and takes a path entry that it opens from the operation itself.
Work on a node whose best result, or on a split whose sum, the operation in the compare stage will write waits one cycle, since its operands are read in that write's cycle.
Because a scan can now be picked before a resolve step that the operation in flight makes ready, a node at depths 0 to 2 resolves only after the notice of its entry table has been sent, which the old order gave by itself (an empty node's close could otherwise be scanned before the notice, and its resolve would drop the notice with its table context).
Records leave the buffer in the order of the node close markers, through the decision path below.
Since results arrive out of order, every candidate and every split close takes an order number within its node at the scan, and equal J go to the lower number, which is the earlier choice.
Order numbers stop at 255, so ties between later choices of a node with more than 255 choices are not ordered.
The scan stops only when a pool or the record buffer is full, and goes on when a result arrives.

J = D + ((λ R) >> 23) is formed by a pipelined multiplier of six stages that the four lanes share, one rate a cycle.
λ is taken from ``LAMBDA`` at the edge at which a depth-0 node open marker is taken, and each CTU's candidates use their own CTU's λ and cycle counter, of four each.
The front end holds a depth-0 node open marker while two earlier CTUs still wait for their depth-0 record to be taken and its return to reach the sequencer (see Decision path).
That wait ends because the depth-0 node close marker follows every payload beat of its CTU.

Entry tables.
The entry table of a node at depth 0 to 2 is known once its node open has been scanned and, for a later child or the next CTU, once the node whose best table it starts from has passed that table on.
A node at depth 0 or 1 passes its best table on when it resolves, since the choice that wins it decides that table.
A node at depth 2 passes it on once its node close marker has been scanned, its entry table is known and all its leaf candidates have been folded, because its best table is that of its best leaf candidate, or its entry table when it has none, whichever choice wins.
The next child can then start while the candidates of the node's deeper nodes still run, and the node resolves once they have been folded.
A header waits in the header queue until the entry table of its node, or of its depth-2 ancestor, is known.
Rule 1 of :doc:`interface` makes every candidate that this table depends on complete before the header, so the wait ends.
Rule 3 keeps the markers and headers behind an incomplete candidate within the event queue.

CTU cycle count.
The count starts at the cycle in which the depth-0 node open marker is taken at the port, and stops at the cycle in which the depth-0 decision record is taken.
It is the number of ``clk`` edges from the one edge to the other, so a record taken 100 edges after the marker gives 100.
It saturates at 2^18 - 1.
The sequencer sees the marker one edge after the port takes it, so its counter starts at 1.
It learns that the depth-0 record was taken three edges after the port took it, through the decision path's return stages, and takes three from its counter, which runs to 2^18 + 2 so that the count stays exact up to its limit.

Decision path.
The sequencer stands in the west column and the ``dec_`` pins on the east edge, about 530 um away, so a record crosses the die through register stages rather than in one cycle.
The sequencer's record register takes a record from the record buffer when it holds a credit, and sends it east through three stages in the channel between the lane row and the store.
The stages stand about 160 um apart (:doc:`floorplan`), so that no register of the path is more than about 180 um from the next.
The last stage feeds the east buffer and the port register beside the ``dec_`` pins.
A record that finds the east buffer empty and the port register free or taken goes straight to the port register, and any other record waits in the buffer, oldest first.
``dec_ready`` steers only the port register and the buffer's count and pointers, which stand beside its pin.
An arriving record is written into the buffer's next free entry even when it goes straight on, so that ``dec_ready`` does not reach the entries' enables.

Each record takes one credit when it leaves the record buffer.
The credit comes back when the record is taken at the port.
A return register beside the port captures the taking, with a flag for a depth-0 record, and the same three stages carry both back west.
The east buffer and the port register together hold as many records as there are credits, so ``dec_ready`` held at 0 stops the records in the east and loses none.
For the full rate of one record a cycle with ``dec_ready`` held at 1, every credit must be back in time to send again.
A credit is away for ten edges, counted from the edge at which its record leaves the record buffer.

.. table:: credit loop of the decision path

   ========================================= ======= =================
   register                                  edges   stands in
   ========================================= ======= =================
   sequencer's record register               1       west column
   stages east                               3       channel
   port register                             1       east column
   return register, the record taken         1       east column
   stages west                               3       channel
   credit count and its ready register       1       west column
   total                                     10
   ========================================= ======= =================

The path therefore has ten credits, and the east buffer nine entries behind the port register.
With nine credits the path carries at most nine records in ten cycles.
A record stands at ``dec_data`` four edges after the edge at which it leaves the record buffer, where the port register alone took it at that edge.

Every unit that counts the end of a CTU sees the records on this path.
``busy`` stays 1 while any credit is away, so while a record is in a stage, in the east buffer or at the port, or its credit is on the way back.
``ctu_done``, ``CTU_CYCLES`` and ``CTU_COUNT`` change when the depth-0 record's return reaches the sequencer, three edges after the taking.

Bin pipeline
------------

Each slot retires one context-coded bin per cycle.

.. table:: bin pipeline

   ======= =================================================================================
   stage   work
   ======= =================================================================================
   I       context index registered, read address to the macro, forward selects decoded
   S       read data (218 ps plus derate) or a forwarded state, shift amounts decoded,
           steps for both bin values, the bin selects one, state and step registered
   W       state plus step, written back through the bit mask and forwarded, cost looked up
   A       rate accumulated
   ======= =================================================================================

Entry e lies in macro e[1], word e[8:2], half e[0], so a restore beat w writes word w of both macros.
A bin reads one macro, and a write-back writes one half of one word.
Every bin whose write has not reached the macro when a later bin's read address is captured is forwarded to that bin, from W and from A, the younger first.
The macro returns the old word to a read at the edge that writes the same address.
Bypass bins are counted without a table access.

The shift amounts are part of the state, so they can only be decoded in S.
The update is therefore split, and S forms the signed step of each field from the shifted state, which W adds to the state.
This keeps the adder out of the path from the macro, and a bin forwarded from W takes the sum.

The slot's pipeline registers sit behind the slot's clock gate, which is open while the slot has bins to code, is loading a beat, or is returning a result.
The macros are clocked apart from it, since they take restore beats while the pipeline is idle.
``test_mode`` opens every gate.

Checkpoint store
----------------

The sixteen macros form four groups of four, one group under each lane.
Group z holds bits 32z to 32z+31 of every beat of every table.
Table t uses words 16 (t mod 4) to 16 (t mod 4) + 15 of macro t div 4 in each group, and word j of that range holds beats 8j to 8j+7, beat 8j+i in bits [32i+31:32i].
Word j of the range is therefore block j of the restore link.
A macro read carries eight beats of one stream, and each stream touches a macro once in eight cycles.

A restore pass reads the blocks that its requests ask for, each once and in ascending order, one macro word every eight cycles, so a pass of k blocks drives 8k beats on consecutive cycles.
It drives every beat to every lane that asked for the table before the pass began, with the beat's block and a flag on the last beat.
A save gathers eight beats per group before each macro write, since the macro has no write mask.
Initial states arrive in entry order and are gathered the same way: entry e is beat e >> 2, group e mod 4.

Macro scheduling
~~~~~~~~~~~~~~~~

The store counts a frame of eight cycles, and every stream holds one phase of the frame from its start to its end: a restore pass from its first read to its last beat, and a save from its grant to its last write.
A stream sets up its access to the four groups only in the cycle of its phase, so a started stream never waits for another.
No two streams hold one phase on the same macro.
Restore passes also hold different phases across the whole store, because each group has one read bus into its pass buffers, and saves do the same, because each group has one write bus.

.. table:: buffers of one group

   ================ ========== ==================================================================
   buffer           bits       use
   ================ ========== ==================================================================
   pass word        4 x 224    beats 8j+1 to 8j+7 of each pass (beat 8j goes from the macro
                               straight to the output register)
   save input       4 x 32     the beat register of each lane
   save gather      4 x 224    the seven beats before it
   save word        4 x 256    a whole word, which waits up to seven cycles for its phase
   ================ ========== ==================================================================

Initial states are gathered in the save word of lane 0, which no save uses while they arrive.
A word of initial states is written into the macro at the third edge after the store captures its 32nd entry.

Arbitration.
A waiting restore pass begins in the first cycle whose phase is free on its macro and among passes, provided that no save into its table is in progress.
Of the passes that could begin in one cycle, the one created first begins, and passes created in the same cycle go in lane order.
Requests that the store captures at one edge share a pass, and a later request joins a waiting pass of its table up to the cycle in which the pass begins.
The pass reads the union of the masks of the requests that it serves.
A joining request adds its blocks to the union, and the first read takes the lowest block of the union as it stands in the cycle in which the pass begins.
A request with an empty mask counts as one for block 0.
A save is granted to one lane a cycle, the lowest lane first, with the lowest phase that is free on its macro and among saves.
It is not granted while a pass of its table waits or runs, while any pass waits to begin on its macro, or in the cycle in which a restore request for its macro is captured and the cycle after, so that a save never takes a phase from a waiting pass.
A save into a table that a pass reads is therefore granted one edge after the pass's last beat leaves the store at the earliest.
Two saves into one table are not ordered.
They can overlap, because a fold can free a table just after its ``saved`` result, which leaves the lane with the last beat, and the table can go to the next save before the store has written that beat's word.
The later save still writes every word after the earlier one, since it is granted only after that result and reaches word j of the table about 128 cycles after the earlier save did.
A lane's next save request can likewise arrive while its previous save still waits for its last write, and it waits for a grant like any other.

Worst case.
A waiting pass competes with at most three saves on its macro, into the macro's other tables, and with at most three other passes, which together hold at most six phases.
A pass created earlier takes only the phase in which it begins, so two phases stay free for the waiting pass within any eight cycles.
A pass therefore begins at most six cycles later than an uncontended one: its first beat leaves the output register by the tenth edge after the lane's request edge, and the lane writes or drops the last beat of a pass of k blocks by edge 8k + 11 (139 for a whole table).
The count does not depend on the length of the passes.
A pass that ends only frees its phase, and a pass created later begins only in a phase that a save on the waiting pass's macro already holds, since the waiting pass would otherwise begin there first.
A restore of a table that is being saved begins within six cycles of the save's last write, by the same count.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the table protocol and the bin pipeline for ownership, data, order and deadlock, and ``make model`` runs them with rumur.
A table's contents are a version number and a context state is a small count, so a restore or a bin that reads stale data is seen.

``model/murphi/checkpoint.m`` has two lanes of one slot, five tables of three blocks and six one-beat leaf candidates: two on a root at depth 0, one on each of its children A and B at depth 1, one below the chain under A, and the root leaf of the next CTU, whose entry table software may rewrite first.
A block is one version number, and each candidate writes a fixed set of blocks.
Depth 1 is the last chained depth here, so A passes its leaf's table on to B while A's deeper candidate still runs.
After every restore the slot must equal its source table in every block, and a saved table must equal its slot.
The run fails unless it reaches each of the following: masked passes, a pass shared by two lanes with different blocks, a hop restore with the winner's mask, a table freed while its pass runs, a table saved into while a slot holds it, initial states written over a held table and over a table whose base a slot holds, and a masked restore into a slot whose save still reads.
A lane that writes every block of a shared pass reaches the same states, because a block outside its own request already holds the source's value.

The chain stops at depth 1, and markers, tags, timing, restores of several slots of one lane and the early bin issue are left out.
A restore request joins its pass when the lane takes it, and the store writes a saved table once its gather is complete.
A save into a table waits for the last write of the save before it, which the store's timing ensures.
A full restore into a slot whose save still reads is not reached, since every such restore here is masked, and neither is a table whose base is saved into again.

``model/murphi/bin_pipe.m`` follows one slot cycle by cycle through a candidate, its save, a restore and the next candidate, with three context-coded bins a candidate on six contexts.
Entry e lies in macro e mod 2 and word e div 2 of a four-word table, and halves and bypass bins are left out.
The restore's first beat is written one or two edges after its request rather than six, so that a short table still overlaps the save and the early bins.

Reference CTU and throughput budget
-----------------------------------

One CTU must take at most 16,384 cycles at ``SLOTS`` = 4.
The target is judged on a reference CTU that the reference model generates from seed 2026 (``model/ctx_model.py cases``), and ``model/ctx_model.py bounds`` prints every figure of this section.
The reference CTU was fixed before any RTL result and is not tuned to one.

Search preset.
The quad tree runs from 128x128 (depth 0) to 8x8 (depth 4).
Every 32x32 and 16x16 node also has BT-H and BT-V splits, whose children are leaves.
There are no TT splits, and no binary splits at 64x64 and 128x128.
Every node has two leaf candidates, intra then inter, sent ahead of its splits, and the splits follow in the order QT, BT-H, BT-V.
The codec is VVC and ``LAMBDA`` is 7680 (λ = 30).

.. table:: reference CTU by CU size

   ========= ======= ============ ============= ================
   CU        nodes   candidates   context bins  bins a candidate
   ========= ======= ============ ============= ================
   128x128   1       2            11            5.5
   64x64     4       8            1,777         222.1
   32x32     16      32           7,967         249.0
   32x16     32      64           7,902         123.5
   16x32     32      64           7,814         122.1
   16x16     64      128          13,618        106.4
   16x8      128     256          17,326        67.7
   8x16      128     256          17,896        69.9
   8x8       256     512          29,561        57.7
   total     661     1,322        103,872
   ========= ======= ============ ============= ================

The CTU has 10,116 payload beats and 24,368 bypass bins.
Its decisions are 617 leaf candidates and 44 splits.

CU syntax.
The candidates of a split's first child begin with the split's flags (``split_cu_flag``, ``split_qt_flag`` and, for a binary split, both ``mtt_`` flags).
A candidate at a node that can split codes ``split_cu_flag`` = 0.
Every ``inc`` is drawn uniformly from its column's range.

.. table:: CU syntax of the reference CTU

   ============ ==========================================================================================
   candidate    elements
   ============ ==========================================================================================
   intra        ``cu_skip_flag`` 0, ``pred_mode_flag`` 1, ``intra_luma_mpm_flag`` 1 with probability 0.7
                and then ``intra_luma_mpm_idx`` uniform 0 to 4, ``intra_chroma_pred_mode`` 0 with
                probability 0.6, else uniform 1 to 4
   inter        ``cu_skip_flag`` 1 with probability 0.3 and then ``merge_idx`` alone, with no residual.
                Otherwise ``pred_mode_flag`` 0 and ``general_merge_flag`` 1 with probability 0.5, then
                ``merge_idx`` (each further step with probability 0.4, at most 5) or two motion vector
                components, each with ``abs_mvd_greater_flags`` 0, 1 or 2 (probabilities 1/4, 1/4, 1/2)
                and, for 2, ``abs_mvd_minus2`` exponential with mean 12
   both         ``tu_y_coded_flag`` and two ``tu_c_coded_flag`` (not after a skip); when any is 1,
                ``cu_qp_delta_abs`` 0 with probability 0.7, else 1 plus an exponential of mean 2.5
                (at most 40)
   ============ ==========================================================================================

Residual.
Luma transform blocks are at most 64x64, and a 64-point transform keeps only its first 32 coefficients in that direction.
Chroma is 4:2:0, with transform blocks of at most 32x32.
A coded transform block sends every 4x4 group that may hold coefficients, in reverse diagonal order of the groups.
Its first group is always coded, and every other group is coded with the share below.
The luma columns give the probability that the luma block is coded, and a chroma block is coded with half of it.

.. table:: residual of the reference CTU, by the CU's longer side

   ============ ============ ============ ==================
   longer side  luma, intra  luma, inter  coded group share
   ============ ============ ============ ==================
   128, 64      0.50         0.25         0.10
   32           0.60         0.30         0.20
   16           0.70         0.35         0.30
   8            0.80         0.40         0.45
   ============ ============ ============ ==================

A coded group has 1 + B(15, 0.25) nonzero levels, placed with weight 16 - n at scan position n.
A level is 1, 2, 3 or 4 with probabilities 0.55, 0.20, 0.10 and 0.05, and otherwise 5 or more, with each further step taken with probability 0.7.
Signs are uniform.
The CTU sends 8,645 groups, of which 38.3% are coded.

Distortion.
D is the CU's area in samples times k, times 0.9 for inter, times a uniform factor from 0.5 to 1.5, with k = 30, 26, 22, 19 and 17 for a longer side of 128, 64, 32, 16 and 8.

Neighbor.
The neighbor sends a header or marker as soon as the rules of :doc:`interface` allow, and otherwise the next payload beat of its open candidates in turn, with up to 16 candidates open.
It packs each run of two or more uncoded groups of a transform block into packed beats of up to 30 groups (9,789 port beats in all).
It offers a beat in every cycle, and ``dec_ready`` is held at 1.

Bounds.
Three bounds are computed from the CTU, each a lower limit on its cycle count.

* Bins: every payload beat holds its slot for one cycle per context-coded bin, and at least one cycle. Bypass bins take no cycle. The sum is divided by the 4 x ``SLOTS`` slots.
* Links: each leaf candidate at depths 0 to 2 saves its table once (42 saves). The candidates that start from one entry table are loaded at most ``SLOTS`` at a time by one ``RESTORE``, which gives 337 restores at ``SLOTS`` = 4. Saves and restores use separate links, four each way, and a move takes 128 cycles.
* Chain: the 16 entry tables of depths 0 to 2 follow one another along the walk (15 hops). Each costs a restore of 134 cycles and the longest candidate that starts from it, and each hop adds the 128-cycle save of the table that it waits for.

A slot codes nothing while it is restored, and every candidate needs a restore, since a slot never holds an unchanged entry table after a candidate.
The bins bound is therefore also given with 134 cycles added for each candidate.
The 32x32 regions follow one another along the chain, so the combined estimate adds, for each entry table, the larger of its longest candidate and its candidates' slot load, to the restores and saves of the chain.

.. table:: throughput of the reference CTU at ``SLOTS`` = 4

   ==================================== ========= =====================================
   bound                                cycles    against 16,384
   ==================================== ========= =====================================
   bins                                 6,492     met, 60% margin
   bins and restores                    17,564    missed by 7%
   links                                10,784    met, 34% margin
   chain                                11,508    met, 30% margin
   combined                             21,628    missed by 32%
   ==================================== ========= =====================================

Each of the three bounds is met at ``SLOTS`` = 4.
The budget is nevertheless expected to be missed in A0, by about 32%, because of the restores and not the bins.
Each 32x32 region runs about 82 candidates, all from the region's one entry table, and each of them first waits 134 cycles for its slot's restore, while its bins take 57 to 250 cycles.
The regions cannot overlap, because the next region's entry table is the best table of the one before.
The early issue of B0 does not change this much. Its bins wait in W at every edge at which the restore writes, so with an uncontended restore no bin retires before edge 134, and the gain is the pipeline fill of about three cycles a candidate.

.. table:: bounds for other slot counts (cycles)

   ======= ======== =================== ======== ======== ========
   SLOTS   bins     bins and restores   links    chain    combined
   ======= ======== =================== ======== ======== ========
   2       12,984   35,128              21,152   11,508   39,192
   3       8,656    23,418              14,368   11,508   27,482
   4       6,492    17,564              10,784   11,508   21,628
   5       5,194    14,051              8,736    11,508   18,115
   ======= ======== =================== ======== ======== ========

At ``SLOTS`` = 2 the bins bound alone still meets the budget, but the links bound misses it by 29%.
The chain does not depend on ``SLOTS``.

Two more limits lie close to the budget and are not in the estimate above.
The candidate port takes one beat a cycle, and the reference CTU sent one group a beat, as the first pass did, is 13,250 beats (10,116 payload beats, 1,322 headers and 1,812 markers), so the port alone needs 13,250 cycles, 81% of the budget. Packed, it is 9,789 beats, 60% of the budget.
Each payload beat crosses a 64-bit dispatch link as five words, so the four links carry at least 10,116 x 5 + 1,322 ``START`` + 337 ``RESTORE`` + 42 ``SAVE`` = 52,281 words, 13,071 cycles when spread evenly.
Both limits hold only while the port and the links never wait, and the walk makes them wait wherever a header waits for its entry table.

The top testbench measures the figure ``ctu_cycles`` on this CTU at the ports, from the edge at which the depth-0 node open marker is taken to the edge at which the depth-0 record is taken.
Its ``stalls`` run also measures the port alone, as ``slow_beat_rate``, on twelve candidates sent in turn of which one codes 26 bins a beat.
A port that waited for the slow candidate's slot at each of its turns would take about 0.5 beats a cycle there, and the beat pool must keep it at 0.6 or more.

Cycle model
~~~~~~~~~~~

The first pass measured 75,751 cycles on the reference CTU, so the design is revised for throughput.
``model/ctu_cycles.py`` is a cycle model of the candidate port, the dispatch path, the slots and their beat buffers, restores and saves, and the walk.
It takes the neighbour's beats in the order that the reference model sends them and steps every unit once a cycle.
On the first-pass design it gives 74,720 cycles, 1.4% below the bench's figure.

The model leaves out or simplifies the following, and is therefore expected to read a little low.

* Every restore pass begins as soon as its lane's restore engine is free, so the store's phases and macro conflicts are not modelled.
* A save always finds a free table, and a record of what a slot holds is never dropped by a table number being taken again.
* The evaluator is a fixed latency: seven cycles from a rate to its fold, one cycle a level to resolve a node, two cycles to notify an entry table, and three to the decision port.
* Results reach the top one a cycle, three cycles after they leave a lane.

The revision's changes were added one at a time, in the order of the table below (``model/ctu_cycles.py``, seed 2026).
Beats are the port beats of the CTU, stall counts the cycles in which the port had a beat offered and did not take it, and bus is the share of cycles in which the dispatch bus carries a beat or a command.
Blocks gives the mean and largest number of 8-word blocks in a restore pass, and the next column the restored blocks per candidate.

.. table:: cycle model of the reference CTU

   ==== ===================================== ======== ====== ======== ====== =========== ========= ==============
   step design                                cycles   beats  stall    bus    blocks      per       full passes
                                                                                          candidate
   ==== ===================================== ======== ====== ======== ====== =========== ========= ==============
   0    first pass                            74,720   13,250 61,409   -      16.00 / 16  13.86     1,145
   1    packed uncoded groups                 63,439   9,789  53,575   -      16.00 / 16  13.81     1,141
   2    dispatch bus, no pool                 63,071   9,789  53,213   0.15   16.00 / 16  13.81     1,141
   3    beat pool of 64                       44,028   9,789  33,663   0.21   16.00 / 16  13.77     1,138
   4    block masks                           18,500   9,789  8,305    0.49   3.84 / 16   3.30      10
   5    entry numbering                       17,950   9,789  7,771    0.51   3.49 / 16   2.99      9
   6    depth-2 best table at its leaves      14,273   9,789  4,100    0.65   3.54 / 16   3.44      10
   7    restores of one table merged          13,579   9,789  3,442    0.68   3.72 / 16   3.03      9
   8    pool of 48, three buffers a slot      13,344   9,789  3,267    0.70   3.73 / 16   3.02      10
   9    step 8 with the pool keyed by tag     17,910   9,789  7,804    0.52   4.04 / 16   3.43      35
   10   step 8, evaluator every 4th cycle     22,089   9,789  11,933   0.43   4.18 / 16   3.95      70
   11   step 8, evaluator every cycle         13,352   9,789  3,270    0.70   3.73 / 16   3.03      10
   12   step 8, evaluator every 2nd cycle     13,423   9,789  3,299    0.69   3.79 / 16   3.04      11
   ==== ===================================== ======== ====== ======== ====== =========== ========= ==============

Steps 1 to 5 are the plan's revision.
With all of them the model still gave 17,950 cycles, above the 14,000 that leave room for what it omits.
The port then stalled because a depth-2 region could not start before the region ahead of it had resolved, and each region ended with a tail of about 350 cycles in which a few long candidates ran while the other slots stood idle.
At depth 2 the best table is the best leaf's table whichever choice wins the node, so step 6 passes it on as soon as the node's leaf candidates are folded and its close marker has been taken, and the next region overlaps the tail of the one before.
That left each slot restoring or queued for a restore for 35% of the time, against 44% coding, and each lane's restore engine busy 75% of the time, with requests for one table queued behind one another.
Step 7 therefore serves every queued request for the table of the pass that begins, with the union of their blocks.
Step 8 moves 16 beats of storage from the pool into the slots, which costs the same flops and gives 235 cycles.

Step 8 is the design that the RTL follows.
The bench measured 22,338 cycles on its first form, whose pool keyed its beats by tag and so held a header until every beat of its tag's last candidate had left the pool.
With that wait the model gives 17,910 cycles (step 9).
Keyed by candidate record, the pool took the bench to 21,603 cycles, still 62% above the model's 13,344.
The oldest header then waits for a free slot for 13,097 of those cycles, with all sixteen slots busy, 11.2 of them on candidates that still receive beats and 5.1 being restored.
The cause is the evaluator, which the first model took as a fixed latency.
It starts an operation at most every fourth cycle, and the reference CTU needs 5,387 of them (3,134 scans of the event queue and 2,253 resolve steps), so it is busy in 21,548 of the CTU's cycles.
Its scan falls behind the port, the event queue of 64 entries fills, markers and headers stall the port, node opens are scanned late, and the oldest header waits for its entry table.
Steps 10 to 12 model the evaluator as one engine that starts an operation every fourth, every or every second cycle, with the event queue in front of it.
Step 10 gives 22,089 cycles against the bench's 21,603, and an evaluator that starts one operation a cycle (step 11) or every second cycle (step 12) takes the model back to 13,352 or 13,423.
The header queue of 16 entries, the 32 candidate records and the pool's rule that a candidate's beats leave at most every other cycle each cost under 200 cycles in the model.
The RTL follows step 12, with an evaluator that picks an operation every second cycle (see Evaluation), and the bench measures 14,652 cycles for the reference CTU (commit 410cf43), 9% above the model's 13,423.
The model leaves out the cycle that work on a node waits behind an operation that writes it, the registered head of the event queue and the decision port's registers, and the difference has not been broken down further.
The remaining time is mostly in the slots, which code for 48% of the time and restore or wait for a restore for 31%, since every candidate after the first on a slot restores the blocks that its predecessor wrote.
The early issue of B0 would overlap that restore with the candidate's first bins.

Clocks, resets and modes
------------------------

.. table:: clocks

   ========= ============================== ========= =========
   clock     source                         func      shift
   ========= ============================== ========= =========
   ``clk``   core clock, every level        841.7 ps  10 ns
   ``pclk``  APB clock, top only            10 ns     10 ns
   ========= ============================== ========= =========

``pclk`` is asynchronous to ``clk``.
The only crossings are at the top: APB accesses to core-domain registers cross as one four-phase handshake, with address and data held in the ``pclk`` domain until the core acknowledges, and ``busy``, the ``ctu_done`` toggle and the core's reset state reach ``pclk`` through two-flop synchronizers. The ``ctu_done`` toggle's copy in ``pclk`` and the APB reset return to the core through two more.
``cfg_hevc`` and the initial-state writes leave the top from core-domain registers.

Resets.
Both resets assert asynchronously and release through a two-flop synchronizer in their own domain.
Functional registers use a synchronous reset from those synchronizers, because ASAP7 scan flops have none.
The partitions receive the core reset already synchronized and capture it in a register.
``cand_ready``, ``dec_valid`` and ``dec_data`` are driven by registers with no gate between the register and the pin.
The core reset clears the ``cand_ready`` register at the first ``clk`` edge at which the synchronizer's output is low.
That output falls with ``rst_n`` without waiting for an edge, and the constraints bound its path to the register by one period, so ``cand_ready`` clears at the first edge after ``rst_n`` falls, or at the second when ``rst_n`` falls within that bound of the first.
The decision port takes the reset through the three stages of the decision path, an edge a stage, because ``rst_n`` cannot reach a synchronizer beside the port within that bound, so ``dec_valid`` clears three edges after ``cand_ready``.
A beat taken at the edge at which ``cand_ready`` clears is dropped with every other candidate of the CTU.
Until ``dec_valid`` clears, records that were in the stages and the east buffer still reach the port and can be taken, and each is a whole record of the work before the reset.
At power-up both registers are unknown until they clear, so the neighbor must not take a transfer before then.
``apb_pready`` is forced low by the asynchronous output of the APB's synchronizer, so that port takes no transfer on the edge at which its logic enters reset.

.. table:: reset behaviour

   ============ =================================================================================================
   reset        effect
   ============ =================================================================================================
   ``rst_n``    The sequencer, lanes and store return to idle, every open candidate and table pointer is
                dropped, ``dec_valid`` falls, and the core-domain registers return to their reset values
                (``CTRL`` 0, ``LAMBDA`` 0, ``INIT_INDEX`` 0). Macro contents are kept but no longer trusted:
                the next CTU starts from table 0, which software must write again. ``STATUS.core_reset``
                is 1, and while it reads 1, accesses to core-domain registers end at once with
                ``apb_pslverr``. ``CTU_CYCLES`` and ``CTU_COUNT`` read 0 until a CTU ends, and
                ``STATUS.ctu_done`` and ``overrun`` keep their values. The reference-pixel bus keeps moving.
   ``presetn``  The ``pclk`` side of the registers returns to idle and ``STATUS.ctu_done`` clears. An access in
                flight is dropped; a write that had already crossed takes effect, one that had not does
                not, and no other register changes. The core keeps working.
   ============ =================================================================================================

Minimum lengths: ``rst_n`` low for at least 8 ``clk`` cycles, and ``presetn`` low for at least 2 ``pclk`` cycles.
The core pipeline and the partitions' captured resets clear in 4 cycles.
The core reset clears its ``pclk`` copy asynchronously, so a reset shorter than a ``pclk`` period still reaches ``pclk``, and the register block reads that copy through a further two-flop synchronizer, so that its state machine takes the reset at one edge.
The core's side of the handshake is not reset by ``rst_n``. It answers every request, and refuses one that it sees while the core is in reset, so an access that has crossed before ``STATUS.core_reset`` rises still ends, and a refused write never takes effect after the reset.
The ``ctu_done`` toggle is not reset by ``rst_n`` either. The APB reset returns it and its ``pclk`` copy to 0 together, through a synchronizer of the APB reset into ``clk``.

Modes.
In ``func`` both clocks run at speed and ``scan_en`` and ``test_mode`` are 0.
In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
Scan is full scan with chains of one clock each and no lockup latches, stitched by location after global placement.
The six flops of the three reset synchronizers (``rst_sync``) clear asynchronously and have no scan twin in the kit, so they are the only flops left off the chains.
In ``shift`` every scan port has 4 ns outside the block, on the clock of its chain.
In ``func`` the scan inputs reach no register, and the scan outputs are held low.

RTL freeze
----------

The RTL is frozen at commit 8865b14, the last change that the first layout and sign-off runs of every level called for.
Every later change to ``rtl/`` needs a reason from a report, a review or a failing test.
Since the freeze, ``busy`` is registered in the core domain before its synchronizer, because the top's crossings check found it formed by an OR in front of the first stage.
Each dispatch link has a link register and a skid register in front of its lane, because the routed top missed setup by 179 ps at SS from the queue's word register to the pins of lanes 2 and 3 (run R26); the reference CTU then takes 75,751 cycles instead of 75,497.
An ahead restore is held back from an entry table that has been freed since its node opened, because the bench's ``race`` run gave 37 wrong records: the restore loaded a table that a save then took again, and later headers used the old contents without a restore.
The reference CTU's cycle count (75,751 against 16,384) then called for the throughput revision of section Cycle model, which changed the RTL of every level, each commit naming its reason.
The first-pass freeze therefore no longer holds.
The revised RTL was frozen at commit bdfa482, where every level of the revised design was placed and routed on its revised floorplan.
Failing tests then called for changes to the top's event queue, APB register block and decision path (run R49), and the RTL is frozen again at commit 941f5db, where the top is laid out again and the reference CTU takes 14,670 cycles.
Every later change to ``rtl/`` again needs a reason from a report, a review or a failing test.

B0 changes
----------

B0 is a metal-only stepping that adds two changes to A0, each within 30 spare gates.
The A0 RTL stays frozen, and each change is kept as a patch over it in ``eco/`` (``b0_top.patch`` and ``b0_lane.patch``), with the bench change that checks it.
Each gate list is a netlist of spare cells in ``eco/b0_top_gates.v`` and ``eco/b0_lane_gates.v``, whose ports are the pins of the A0 routed netlists that it taps or drives.

Overrun flag.
``STATUS[2]`` ``overrun`` is set when a CTU cycle count steps from 32,768 to 32,769 and is cleared by a write of 1 to ``STATUS[2]``.
A set in the same ``pclk`` cycle as a clear wins.
Each of the sequencer's four counters is watched a cycle ahead of the step, from A0's own next states of the counter and its running flag.
A counter's term is bit 15's next state with bits 15 to 17 at 0, which holds only as the counter steps from 32,767 to 32,768, together with the running flag's next state.
Bit 18 is not tested, because below the limit of 262,146 it is 1 only at the three counts from 262,144, where bits 14 to 0 are not all 1.
The counter runs three edges ahead of the count that ``CTU_CYCLES`` reports, so a CTU that ends at a count of 32,765 to 32,768 also sets the flag.
A counter that has stopped or saturated does not step, so it does not set the flag again after a clear.
A core reset in the cycle at 32,768 holds the counter, and the set still stands.

The set crosses to ``pclk`` as ``ctu_done``'s does.
It is held in a pending register, and a toggle flips to the complement of its returned copy only when that copy matches it, so a set that comes while a flip is still crossing waits, and none is lost.
The toggle passes a two-flop synchronizer into a seen copy, whose change sets the sticky bit, and the seen copy returns to the core through two more flops.
The APB reset returns the toggle to 0, and the chain behind it has no reset and settles to 0 before the APB reset ends, while the sticky bit is held clear.
A step while ``presetn`` is low does not set the flag, and one within 2 ``pclk`` cycles and 3 ``clk`` cycles after ``presetn`` rises may not. ``presetn`` clears the flag, and a core reset leaves it.
A spare scan flop has only an inverted output, so each flop takes the complement of the one before it, and each register of the patch holds what its flop stores (``overrun_sync_n``, ``overrun_sync`` and ``overrun_seen_n`` along the synchronizer, for example).
The equivalence checks then pair every flop with its register without an inverter.

Early bin issue.
After a restore, a slot's bin may issue once the block that holds its context has been written, rather than after the whole table.
A pass writes its blocks in ascending order, so a bin on entry e issues when e[7:5] is below the block of the beat in the lane's link capture register.
Coded contexts lie below entry 256, so e[8] is always 0.
A bin on the last word of a block therefore issues one edge after that word is written, one on the first word seven edges later, and either long before the pass ends when later blocks follow.
The blocks of the next bins of all slots in the pass are ORed into one compare, which is at least each of them, so a bin can only be held back by another slot.
While the slot's own save is still reading, its bins do not issue, because the save holds the read port.

The restore keeps the write port, so a bin in W must not reach an edge at which the restore writes its slot.
The built form holds the whole slot at such an edge by closing its clock gate, and during a restore a bin issues only while stage I is empty, so that I and S never both hold a bin while the slot waits.
That hold is wrong, because a ``BEAT`` reaches the slot's buffer as a single-cycle write on the same gated clock, and a beat that arrives while the slot waits is lost.
The top bench fails with this form in 11 of its 12 runs, with wrong rates and candidates that never end.
A hold that keeps the beat buffer running needs the bin pipeline on a clock gate of its own, and the spare clusters hold no clock-gate cell, so the early issue stays open.
Without a hold, a bin can issue early only when no beat of its slot's own blocks follows within two edges, which gains at most two cycles a restore.

.. table:: B0 overrun flag, built gates

   ====================================================== ======= =====================================================
   function                                               gates   cells
   ====================================================== ======= =====================================================
   counter stepping from 32,767 to 32,768, four counters  4       AND4 a counter, on bit 15's next state
   pending set, with the running flags' next states       5       SDFHx1, AO222, AO22, OR2, NOR2
   toggle, flipped to the complement of its copy          5       SDFHx1, two XOR2, AND2, NOR2 with the APB reset
   two-flop synchronizer into ``pclk`` and seen copy      3       three SDFHx1
   seen copy back into ``clk``                            2       two SDFHx1
   sticky bit with W1C of ``STATUS[2]``, set wins         5       SDFHx1, XOR2, NAND3, NAND2, AO21
   read of ``STATUS[2]``                                  2       AND4, OR2
   total                                                  26      eight of them flops
   ====================================================== ======= =====================================================

.. table:: B0 early bin issue, built gates at ``SLOTS`` = 4 (open, fails the bench)

   ====================================================== ======= =====================================================
   function                                               gates   cells
   ====================================================== ======= =====================================================
   next-bin block of the pass's slots (3 bits)            6       AO222 and AO21 a bit, on the run mask
   that block below the captured beat's block             4       OR2, two AO222 as a carry chain, AO21
   issue term of each slot                                8       OR4 and AND2 a slot, on the ready register's loads
   write hold of each slot                                8       NAND2 and AND2 a slot, on the clock gate's enable
   total                                                  26
   ====================================================== ======= =====================================================

Sign-off's equivalence check proves the B0 top's netlist equal to the patched RTL, every register paired (run R50).
The project's jobs prove the same in two steps: the patched synthesis equal to the patched RTL, then the B0 netlist equal to that synthesis register by register, with the unused spare flops tied low (run R54).
The early issue's list was proved equal to the terms that its patch adds (run R45), which shows only that it matches its patch, not that the patch is right.
