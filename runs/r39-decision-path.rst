R39 top decision path and port registers
========================================

Cause
-----

On the first-pass layout sign-off read ``dec_valid`` 10.7 ps over its output budget, from the port's reset synchronizer through the AND that forced the port low, and ``cand_valid`` 18.8 ps short at TT on eight ends, through the input buffer's load enables (run R34)::

   fail output_setup/func/SS: -0.010712 ns (at least 0), u_port_rst.stage2$_DFF_PN0_/QN to dec_valid
   fail setup/func/TT: -0.018815 ns (at least 0), cand_valid to u_seq/in_next[20]$_DFFE_PP_/D;

The revised top of run R38 still sent each decision record from the sequencer's port register to the east pins in one cycle, and the placer had put the evaluator's node contexts and record buffer into the east column, so the evaluator's own paths crossed the die.
That top routed at -122.18 ps.

Fix
---

RTL (commits 4574f1c and db89e19):

* The sequencer's record register sends a record only against a credit, through three register stages to an east buffer of nine records behind the port register (``dec_stage`` and ``dec_port`` in ``rtl/top/ctx_top.v``). Credits and the taking of the depth-0 record return through the same stages. Ten credits cover the loop of ten edges, derived in the specification (section Decision path).
* ``cand_ready``, ``dec_valid`` and ``dec_data`` are driven by registers with no gate in front of the pin. ``cand_valid`` and ``cand_data`` are captured at the pins every cycle, and the input buffer behind them holds three beats.
* ``busy`` counts every credit that is away, and the CTU counter takes off the three edges that the depth-0 record's return spends in the stages.
* The core reset reaches the port through the stages, so ``dec_valid`` clears at the fourth edge of a core reset and ``cand_ready`` at the first. A synchronizer of its own beside the port had missed its one-period bound from ``rst_n`` by 144.71 ps at the clock tree stage.

Floorplan (``flow/ctx_top/fixed_cells.tcl``, commits fb9c5a6 to c10a239): the record register, the stages, the east buffer, the port registers and the candidate capture registers are set firm (``doc/floorplan.rst``), and soft blockages keep the sequencer out of the east column and the channel during global placement.

Runs
----

Runs A, B and D are ``make route-ctx_top`` at 4 threads in a build folder of their own, with the partitions' views copied from the integration build.
Run C ran the flow's floorplan, placement, clock tree and global route scripts by hand in a scratch folder, on run B's netlist with the channel blockage before it was committed.

.. table:: top, SS setup and FF hold (ps)

   ========================================== ======== ========= ========= ========= ========= ============ ======= ==========
   run                                        cells    placed    clock     global    routed    routed TNS   hold    violations
                                                                 tree      route
   ========================================== ======== ========= ========= ========= ========= ============ ======= ==========
   R38, before                                122,080  +5.89     -309.40   -255.89   -122.18   -68,918.02   +3.20   0
   A: registers set firm                      125,973  -104.49   -167.31   -537.77                                  3
   B: stages spread, east column blocked      125,973  -13.97    -144.71   -423.66   -284.07   -72,129.86   +1.01   0
   C: channel blocked as well                 125,973  -1.36     -328.03   -2.72
   D: reset through the stages (kept)         125,963  -43.38    -136.17   -1.59     +0.18     0            +5.11   0
   ========================================== ======== ========= ========= ========= ========= ============ ======= ==========

Cells are the synthesis report's, blocks and all.
The before row is read from the stage reports of run R38's database in the integration build, whose clock tree and global route figures differ from the table of run R38.
Every figure is the stage report's worst slack over all path groups, so the asynchronous reset paths count too.
Run A ended its routing stage with three shorts on M4 at x = 240 um, in the two full columns of stage 1, which the extraction refused.
Run B routed clean in its first round, but the evaluator's record buffer had spread along the channel out to x = 554 um, and its read into the record register read -258.03 ps; the second repair round's routing still had about 1,700 violations after two calls and was stopped, so its row gives the first round, with the TNS from a timing session of its own.
Run C's clock tree figure is the path from ``rst_n`` to the port's synchronizer, which run D no longer has.
Run D's placed misses are the pixel bus's second stage (-43.38 ps) and the pool's pick, and its clock tree miss is the core reset into the store (-136.17 ps); global route and routing repair both.

Runs A to D were made on the RTL of run R38 with the decision path added, before the pipelined evaluator of run R41 joined it, so their bench figure is 21,612 cycles; run R41 gives the top with both.
The detailed router ended with no violation, and the extractions after the first three repair rounds read -0.49, -0.29 and -0.21 ps, and after the fourth +0.18 ps.

Paths of the decision path and the ports
----------------------------------------

A timing session of its own on run D's routed database and parasitics gave the worst path of each group below (SS setup, FF hold; it read +2.62 ps and +3.48 ps for the whole top, against the stage's +0.18 and +5.11).

.. table:: worst slack by group on the routed top of run D (ps)

   ====================================== ======== ======= ==========================================================
   group                                  setup    hold    worst setup path
   ====================================== ======== ======= ==========================================================
   record buffer to record register       +86.88   +39.40  ``u_eval.rob_head[0]`` to ``dec_data[44]``
   record register to stage 1             +254.96  +79.34  ``dec_valid`` to stage 1 ``rec_data[48]``
   stage 1 to stage 2                     +125.71  +125.18 ``rec_data[35]``
   stage 2 to stage 3                     +80.31   +160.86 ``rec_valid`` to ``rec_data[11]``
   stage 3 to east buffer and port        +169.26  +102.18 ``rec_valid`` to ``entry[2][16]``
   inside the east port                   +95.52   +35.23  ``count[1]`` to ``dec_data[13]``
   return register to stage 3             +532.48  +83.89  ``root`` to ``back_root``
   stage 1 to the sequencer               +152.88  +108.22 ``back_credit`` to ``dec_credits[3]``
   stage resets                           +207.35  +20.03  stage 2 ``rst_out_n`` to stage 3 ``rec_valid``
   ``dec_ready`` in                       +14.52   +20.74  to ``count[3]``
   ``dec_valid``, ``dec_data`` out        +207.76  +31.23  from ``dec_data[41]``
   ``cand_ready`` out                     +206.06  +28.78  from ``ready_pin``
   ``cand_valid``, ``cand_data`` in       +2.61    +3.48   ``cand_data[213]`` to ``cand_beat[213]``
   ====================================== ======== ======= ==========================================================

On run B's first round the record buffer's read was -258.03 ps, ``dec_ready`` into the port register -285.68 ps and ``cand_data`` into its capture register -46.25 ps.
Neither the TT corner, at which sign-off had read the eight ``cand_valid`` ends, nor sign-off's own timing was run on run D.

Placement
---------

.. image:: ctx_top.png
   :width: 600
   :alt: placed top with its cell density, the three areas and the hand-placed registers

The picture (``make picture-ctx_top``) shows the placement density over the blocks, the west column, channel and east column bounded by rulers, the decision path's registers in green and the candidate registers in yellow.
Counted in the same three areas, run D has every register of the sequencer in the west column but the record register and the stages, and none of its registers in the east column, where run A had 5,748 of the evaluator's and run R38 5,600.
The record buffer's registers stand at most 88 um from the record register, against up to 580 um in run B.

Cells by unit
-------------

A synthesis that keeps every module of the top (the flow's own keeps three) counted the top's own cells by unit.
Cells of the sequencer's own module are split by the registers that they feed: the candidate port, input buffer, tag table, header queue and dispatch choice are the front end, ``dec_`` registers (and the old port and skid registers) the decision path, and the rest the sequencer, with a gate that feeds several units shared among them.
The counting script was run from the build folder and is not in the project.

.. table:: top's own cells by unit, synthesis with every module kept

   ================ ========== ========== ==========================================================
   unit             before     after      contents
   ================ ========== ========== ==========================================================
   sequencer        15,608     16,430     slot and table records, results, multiplier, CTU counts
   front end        9,511      11,855     candidate port and input buffer, tag table, header queue,
                                          dispatch and its bus register
   beat pool        51,024     51,268     ``seq_pool``
   evaluator        43,091     43,148     ``seq_eval``
   decision path    439        3,212      record register and credits, three stages, east buffer
                                          and port registers (before: port and skid registers)
   APB              728        729        ``apb_regs`` with its synchronizers
   other            2,206      2,204      pixel stages, reset synchronizers, ``cfg_hevc``
   total            122,607    128,846
   ================ ========== ========== ==========================================================

The before column is commit 293619f.
Units whose RTL did not change move by up to about 800 cells between these two syntheses, and two syntheses of nearly the same RTL put the front end at 11,276 and 11,855, so only the decision path's and the front end's growth are the change's: 929 registers on the decision path against 131 before, and 539 at the candidate port and in the third buffer entry.

Checks
------

.. table:: checks on the RTL and on run D

   ============================================== ==================================================================
   check                                          result
   ============================================== ==================================================================
   bench (sign-off, 16 items)                     PASS, ``FIGURE ctu_cycles`` 21,612 (21,603 before)
   bench reset check, bad input                   port register reset an edge late: ``dec_valid 1 after 4 clk
                                                  edges of the core reset``; ``cand_ready`` register unreset:
                                                  ``cand_ready 1 after 1 clk edges of the core reset``
   four-state reset check of the RTL              PASS, 4,766 clk and 400 pclk edges
   equivalence of the routed netlist              equal
   scan shift through every chain                 PASS, 12 chains, 81,440 flops
   spares, placed and routed                      PASS, farthest row point 30.4 um from its cluster
   layout check                                   FAIL, 1,405 cells inside a macro keep-out (3,696 on run R38's
                                                  build, so not new)
   ============================================== ==================================================================

The reference CTU takes 9 more cycles: the marker reaches the sequencer an edge later, and a record reaches the port four edges after it leaves the record buffer, where the port register took it at once before.
Most CTUs of the other bench runs take 4 or 5 more.
The seventh CTU of the ``corners`` case reads 1,974 more, although its depth-0 record is taken only 12 edges later than before: the deeper input buffer takes its depth-0 marker at the port 1,962 cycles earlier, while the marker waits there for two earlier CTUs to end, and the figure counts from the port.

A scratch bench of the decision path alone (stages and port with a sender that keeps the sequencer's credit rule) passed 5,520 records in order with ``dec_ready`` held low, at 30% and at 50%, carried 1,999 records in 2,000 cycles with ten credits and 1,800 with nine, and lost records with ten credits against a buffer of nine.

Not checked
-----------

No sign-off slack, TT corner or whole sign-off run was made of run D, and the flat timing of the whole hierarchy was not rerun.
The coverage and mutant runs of ``make function`` and the four-state check of the netlist were not run.
The placed-setup and routed-setup rows of ``signoff/pending`` no longer match run D: ``make slack-ctx_top`` fails on the placed -43.38 ps, which has no row, and ``make routed-ctx_top`` fails because the routed -122.18 ps row has nothing under it.
