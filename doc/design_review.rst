Design review
=============

The architecture plan was reviewed before any design work, by reviewers who had only the statement of work and the plan, and who worked concrete cases through it to find the ones that fail.
Each row gives such a case, its severity, the change that followed and the testbench run, model or flow run that covers it.

The testbench runs are those of the top-level testbench, and the two protocol models run with ``make model``.
Every level has been taken through routing and a whole sign-off run, and the runs named in the last column are recorded in ``runs/``.

.. list-table:: review findings
   :header-rows: 1
   :widths: 40 9 31 20

   * - failing case
     - severity
     - fix
     - covered by
   * - Every node's entry table is the best table of the sibling before it, so each node on the walk waits for one save (128 cycles) and one restore (133 cycles). A quad tree to 16x16 has 85 such steps, about 23,800 cycles before the first bin, and a tree to 8x8 needs about 95,500 cycles and 852 table moves against a budget of 16,384 cycles and 512 moves.
     - serious
     - The specification budgets the chain beside bins and link moves. A slot's save overlaps its next restore, free slots are loaded ahead of their candidates, a slot that holds its table skips the restore, and split flags are coded at the head of the first child. The reference CTU is fixed from the encoder's search preset before any RTL result.
     - ``+test=workload`` (``FIGURE ctu_cycles``)
   * - All sixteen slots of a node restore the same entry table from one single-port macro. A 256-bit read gives two beats a cycle where four lanes want four, so the second pair of lanes finishes near edge 261, and alternating reads with writes does not help.
     - serious
     - One read pass of a table serves every lane that asked for it before the pass began, in word order.
     - ``checkpoint.m``, ``+test=protocol``, ``+test=workload``
   * - A store in which any lane reaches any of the sixteen one-table macros needs 4 x 512 = 2,048 data wires across every cut between lane spans. The planned band holds 2,016 tracks at full use, before pins and logic.
     - serious
     - Each table is striped over four macro groups, one under each lane (group z holds bits 32z to 32z+31 of every beat). A cut then carries about 512 wires, and a stream touches a macro once in eight beats.
     - routing run of ``ctx_top``, not yet covered
   * - Both macros have every signal pin on the west edge in M4. Turned by 90 degrees, the pin edge runs along M4 and the supply stripes along the M5 straps, and a turned register file (33.6 um) is wider than a 30 um slot column.
     - serious
     - Macros are placed only as R0, MY, MX or R180, in mirrored pairs facing a logic strip (13 um in a lane, a vertical strip and a 25 um band in the store).
     - placement runs of ``ctx_lane`` and ``ctx_store`` (floorplan check)
   * - A top port register balanced to the partitions' clock latency sits at 355 ps or more (trunk to lane 3 at least 205 ps, lane at least 150 ps). ``cand_ready`` then needs about 438 ps against 357 ps, and ``pass_out`` misses by 11 ps.
     - serious
     - Planned: port registers on early taps with latency caps (about 260 ps west, 340 ps east). As built, the port budgets count from the mean arrival of the top's registers and sign-off holds port registers within 5% of the period of that mean, so every top register is lined up with the partitions' insides (about 698 ps at SS) and the budgets follow the tree; the cost is the derate on the long insertion (run R20).
     - clock tree run of ``ctx_top`` (run R20)
   * - Firmware holds ``rst_n`` low and writes ``LAMBDA``. The core side of the APB handshake is in reset, never acknowledges, and ``apb_pready`` stays low.
     - serious
     - The core's reset state is synchronized into ``pclk``, asserting with the reset, and every core-domain access then ends at once with ``apb_pslverr``.
     - ``+test=core_reset``, ``+test=apb``
   * - A 32-bit rate in 1/32768 bit holds 131,072 bits. A near-lossless 128x128 candidate at 11 bits a coefficient costs 135,168 bits, wraps to 4,096 and wins its node.
     - serious
     - The rate is 40 bits and saturates at 2^40 - 1, and sums of J saturate at 2^64 - 1.
     - ``+test=corners``
   * - B0 early issue: restore beat w writes word w of both macros at every edge from 6 to 133, so every early bin's write-back meets a beat. Holding the bin, holding the beat or dropping the write each break a rule, and a compare per slot costs 32 to 60 gates at four slots.
     - serious
     - The restore keeps the write port, and the bin waits through a term in its slot's clock-gate enable. One compare in ``lane_xfer`` serves the slot being restored, and the specification states the small gain. Both B0 patches are drafted with gate lists before ``SLOTS`` is fixed, and a patch over 30 gates stays open.
     - ``bin_pipe.m``; the built patch (``eco/b0_lane.patch``) fails the top bench in 11 of its 12 runs, because a beat that reaches the slot while its gate holds the bin is lost, so the early issue is open (specification, B0 changes)
   * - A slot cannot hold a candidate's payload, so a large candidate streams at the bin rate and holds the in-order port for about 1,333 cycles. A node of sixteen such candidates runs at 0.9 bins a cycle.
     - serious
     - Every beat carries a tag, and the neighbor may interleave up to sixteen open candidates.
     - ``+test=workload``, ``+test=stalls``, ``+test=protocol``
   * - Bins on contexts 17, 40 and 17 again: the third bin captures its read address at the edge that writes the first, while W holds the second, so forwarding from W alone gives it a stale state.
     - moderate
     - Every bin whose write has not reached the macro is forwarded, from W and from A, the younger first. The macro model returns the old word to a read at the edge that writes it.
     - ``bin_pipe.m`` (fails without forwarding from A), ``+test=corners``, ``+test=hevc``
   * - Macro inputs need 50 ps of hold, 55 ps after derate, plus 8 ps uncertainty, against 29 to 36 ps clock to output of a flop at FF. That is about 30 ps short on 4,224 store pins and 1,152 pins per lane.
     - moderate
     - Macro clock pins are placed on the tree at least 30 ps ahead of the registers that drive them, or the hold cells are counted in the estimates.
     - clock tree runs of ``ctx_lane`` and ``ctx_store``, not yet covered
   * - ``rst_n`` falls 300 ps before an edge at which ``cand_valid`` and ``cand_ready`` are both high. Synchronously reset flops clear only at that edge, so the neighbor retires a beat into logic that is entering reset.
     - moderate
     - ``cand_ready`` is a register that clears at the reset's first edge, and a beat taken then is dropped with its CTU; ``dec_valid`` clears at the fourth edge, since the decision port takes its reset through the three channel stages. ``apb_pready`` is forced low by the asynchronously asserted output of the APB reset synchronizer.
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=reset_min``
   * - B0 overrun flag: a CTU ends at 40,000 cycles and its count holds there. After a W1C clear, the compare sets the flag again in the next cycle.
     - moderate
     - The flag is set on the step from 32,768 to 32,769 only, and a set wins over a clear in the same cycle.
     - the patched bench's overrun phase in ``+test=packed`` (set, cleared, set again) on the patched RTL; the same-cycle set and clear is not exercised, and the bench on the B0 netlist is not run yet
   * - The 64x256 macro has no write mask, so an initial-state write to entry 1 rewrites the bits of entry 0.
     - moderate
     - Initial states are written for a whole table in entry order and gathered into macro words.
     - ``+test=apb``, every run (initial states before the first CTU), ``+test=protocol`` (initial states written again between CTUs, refused while busy)
   * - With the chain running through every depth, a quad tree to 8x8 has 256 leaf positions, each waiting for a save and a restore of about 256 cycles, which is 65,536 cycles against 16,384. The links cannot move that many tables in the budget either.
     - serious
     - Only depths 0 to 2 chain their tables, and nodes below share the entry table of their depth-2 ancestor. The specification states this approximation of the standard's sequential state and budgets the remaining chain.
     - ``+test=workload`` (``FIGURE ctu_cycles``)
   * - Interleaved candidates can stall the single candidate port for ever: a header waits for an entry table that depends on a candidate whose payload is behind it, or the open candidates outnumber the slots. The protocol model found two more: a node close that waited for an open leaf candidate of an ancestor, and save tables taken at the header while the candidates that would free one are still open.
     - serious
     - The neighbor keeps the interface's three rules on the order of beats. The evaluator never waits in the queue for a result, a node close waits only for its own candidates and splits, and a save table is taken at the rate result.
     - ``checkpoint.m``, ``+test=protocol`` (a depth-0 leaf finishing after the first child of its split, 16 open candidates over depths 0 to 2), ``+test=corners`` (16 open candidates on one node)
   * - A rate that saturates at 32 bits clips an expensive unsplit CU, so its J can come out below that of a cheaper split, which then loses.
     - serious
     - The rate is 40 bits, which a 128x128 candidate cannot fill (below 2^38), and J and its sums are 64 bits with saturation.
     - ``+test=corners`` (a rate above 2^32 that a split beats)
   * - B0 early bins share the macro's one read port with the slot's save. A slot whose gate is closed keeps its macros clocked, so a bin held in I reads again at every edge and replaces the word that the bin held in S is using.
     - serious
     - Bins do not issue while the slot's save reads, and the gate term also disables the macro's read enable. A bin held in W at an edge at which the restore writes loses the port to it and waits.
     - ``bin_pipe.m``; the early issue is open, as in the row on the restore's write port
   * - The reference CTU sends 13,250 beats through a port that takes one a cycle, and each payload beat crosses a 64-bit dispatch link as five words, so the port and the links alone need 81% of the 16,384-cycle budget. With the walk's waits on entry tables and a 134-cycle restore ahead of every candidate, the slots code bins about a tenth of their busy time.
     - serious
     - None yet. The specification now states both limits beside the chain, links and bins, and the miss stands in the pending list with its figure. The candidates are a wider dispatch link or a routing of payload beats by tag that drops the command word, restores of only the words that a candidate changed, and fewer beats for uncoded groups.
     - ``+test=workload`` (``FIGURE ctu_cycles`` 75,751)
   * - The store's band of 26 um between its north and south macro pairs carries every horizontal wire across a group, since the macros block M2 to M4 and M5 runs vertically. The restore and save data of the four lanes, striped over the four groups, need about 1,000 such wires at each cut, and global routing on M2 to M5 overflows on 28% of the store.
     - serious
     - Each group's slices of the four links are now pins over that group, so no link bit crosses a group inside the store and the top spreads them over the store on M6, where the statement expects the links. The strips between each group's macros are 30.24 wide and kept free of logic, since about 780 macro pin nets leave each one, and the band grows to 36.9 (store 131.76 tall, die 300.78). Global route then leaves 6 of overflow, and the store routes with no violations.
     - global route run of ``ctx_store`` (run R17), store routed (run R19)
   * - The top's own logic is about 65,000 cells against an estimate of 22,000. The evaluator resolves candidates, splits and nodes as their results arrive, with pools of node, split and table contexts and a 32-place record buffer, because an evaluator that waits in queue order deadlocks on legal streams. The west column of about 25 um cannot hold it, and placement closes only at high density.
     - moderate
     - The top's columns were widened to 43.2 um (west) and 33.3 um (east), and the timing closes at placement (-10.6 ps). The pool sizes cover the cases but are not proven sufficient for every legal stream.
     - placement runs of ``ctx_top`` (R07, R14), ``checkpoint.m``, ``+test=protocol``
   * - The evaluator can free the entry table of the deepest open node while that node is still the front end's target for loading free slots ahead. An ahead restore in the freeing cycle keeps its slot's hold record over the free, and one after a save has taken the table again loads its old contents, so a later header is coded on old states without a restore.
     - serious
     - Nothing is loaded ahead from a table that has been freed since its node opened, and a slot loaded ahead from a table freed in that very cycle is restored but not held. This was found by reading the RTL after the freeze and confirmed by a bench run that gave 37 wrong records.
     - ``+test=race`` (runs ``race`` and ``resave``), run R34
   * - The top's logic stands in the columns west and east of the store and along the channel above it, so the evaluator's stages split between the two columns and its worst paths cross the die and back. Which stage lands where changes with every netlist, and the routed top has read from -54 to -299 ps of setup.
     - serious
     - The decision record reaches the east port through three register stages in the channel, and soft blockages keep the sequencer in the west column during global placement (run R39). Placer settings, a register fence in the channel and a port register had been tried before (runs R29, R34).
     - runs R28 to R30, R34 and R39

Revision 2
----------

The first pass missed the CTU budget by a factor of 4.6 and left the top's evaluator split across the die, so the architecture was revised for throughput and for the top's floorplan.
The revision was reviewed in the same way, by a reviewer who had the statement of work, the plan and the specification and interface, and who recomputed the budgets with the reference model.
The cycle model of the specification (section Cycle model) then added two findings of its own, and the bench a third, which are the last three rows.
The revision is being built, so some rows name the run that will cover them.

.. list-table:: review findings of revision 2
   :header-rows: 1
   :widths: 40 9 31 20

   * - failing case
     - severity
     - fix
     - covered by
   * - Twelve open candidates in turn with two beat buffers a slot. One candidate's coded groups have 26 bins and the others about 6, so at every turn of the slow one the port waits for its slot: 0.46 beats a cycle, and about 27,700 cycles for the CTU with packed beats and every slot restored in time.
     - serious
     - A shared pool of beats between the port and the dispatch bus, filled in port order and emptied to any slot that has room. The cycle model sizes it at 48 beats, with three buffers a slot.
     - cycle model steps 3 and 8, ``+test=workload`` (14,652 cycles), ``+test=stalls`` (one slow candidate among eleven fast ones in turn, ``FIGURE slow_beat_rate`` 0.888)
   * - A masked restore into a slot that is still being saved: with blocks {0, 4, 5, 6, 7} after a depth-2 leaf, the restore, held until the save reads word 0, writes word 32 fourteen cycles later, while the save reads word 32 only at the 32nd cycle, so the saved best table holds the entry table's words 32 to 63.
     - serious
     - A restore into a slot whose save is still reading waits until the save has read every word that the restore writes.
     - ``checkpoint.m`` (masked restore into a saving slot), ``+test=masks`` (restores of a slot's own blocks issued while its save is pending)
   * - Lane 0 asks for block {4} and lane 2 for {0, 4} of one table. One pass sends 16 beats on a link that carries only valid and data, and lane 0 writes block 0 into words 32 to 39. A pass that never writes block 15 never ends under a rule that waits for word 127, so its table is never freed.
     - serious
     - Each restore beat carries its block number and a last-beat flag. The lane writes beat i of block b into word 8b + i of the blocks that it asked for, and its ``restored`` result follows the last beat.
     - store testbench of masked passes (``make store-bench``, and in the store's sign-off), ``checkpoint.m`` (union across lanes)
   * - Dropping the record of what a slot holds when its table is freed loses the old entry table before the next region's headers, so every hop restore is full. Keeping it by table number alone lets the next CTU match a table that software has rewritten with new initial states, and about twelve blocks keep the old CTU's states.
     - serious
     - A record is dropped when its table number is next saved into or written with initial states, and an initial-state write marks all sixteen blocks.
     - ``checkpoint.m`` (initial-state rewrite), ``+test=masks`` (hops, a CTU after initial states are written again, tables whose base is freed and saved into again before they are loaded, and in the ``rebase`` case a record kept over a save into its base, which changes a winning leaf's rate); a table's own record kept over a save into it changes no port, since that save's ``saved`` result replaces the record before the table can be an entry table
   * - The B0 early issue with a 7-bit word compare needs a word select (14 gates), a comparator (10), issue terms (8) and read enables (4), 36 gates against 30.
     - serious
     - The early issue compares the bin's block number with the block that the restore pass writes, about 26 gates; a word compare only if it fits 30.
     - the built block compare takes 26 spare gates (``eco/b0_lane_gates.v``), proved equal to its patch, and fails the bench for the reason of the row on the restore's write port
   * - Lesser observations: the channel has about 160 free M6 tracks, too few for the bus; the lanes' south edges have about 31 um left for pins; the east decision buffer must hold every record in flight; after packing, 449 candidates are one beat long; a ``RESTORE`` on the new bus keeps its slot mask.
     - moderate
     - The bus passes through the lanes on M4 pins at their west and east edges, the east buffer holds at least six records and the CTU count takes the edge at which the depth-0 record is taken at the port, and one-beat candidates are covered by the pool rather than by the limit on open candidates.
     - runs R37 to R39; the east buffer holds nine records against a credit loop of ten edges (specification, decision path)
   * - With every change of the plan in the cycle model, the reference CTU still took 17,950 cycles. Each 32x32 region could start only after the region before it had resolved, and ended with a tail of about 350 cycles in which a few long candidates ran while the other slots stood idle.
     - serious
     - At depth 2 the best table is the best leaf's whichever choice wins the node, so it is passed on once the node's leaf candidates are folded and its close marker has been taken (14,273 cycles in the model).
     - cycle model step 6; the bench's ``FIGURE ctu_cycles``
   * - Each candidate after the first on a slot restores the blocks that its predecessor wrote, and a lane's restore engine was then busy 75% of the time with requests for one table queued behind one another.
     - moderate
     - A restore that begins serves every queued request of its lane for the same table, with the union of their blocks (13,579 cycles in the model, and 13,344 with the pool of 48 and three buffers a slot).
     - cycle model steps 7 and 8
   * - Built as planned, the pool kept its beats by tag, so a header waited until every beat of its tag's last candidate had left the pool, and the reference CTU took 22,338 cycles in the bench against the model's 13,344.
     - serious
     - The pool keeps each beat's candidate record, so a tag is used again at once (21,603 cycles). The rest of the gap was the evaluator, which started an operation at most every fourth cycle (22,089 cycles in the model). It now picks one every second cycle, beside the one before it (13,423 cycles in the model, 14,652 in the bench).
     - cycle model steps 9 to 12, ``+test=workload``
