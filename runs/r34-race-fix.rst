R34 top with the sequencer's ahead-restore fix
===============================================

Cause
-----

The bench's ``race`` run (commit caff088) drives the ports so that the evaluator frees the entry table of the deepest open node while candidates of its ancestors still run.
On the frozen RTL it fails with 37 wrong records.
An ahead restore issued in the freeing cycle kept its hold record over the free (race, record 131: cost 887,321 seen against 850,393), and ahead restores after a save had taken the table again loaded its old contents into the other lanes (resave, record 3: 965,239 against 785,557).
In both cases a later header found its table marked as held and was coded without a restore.

Fix
---

Two forms were synthesized, placed and routed with the flow of commit 70ed0b1 at 8 threads, in a separate work tree with the partitions of run R30.
Both pass all 14 bench runs.

A (commit 2284c00) gates ``ahead_ready`` with the free mask of the cycle and with a flag that is set when the front entry table is freed and cleared at the next node open.

B (commit 0ff56cb) keeps the flag in ``ahead_ready``, and has a slot loaded ahead from a table freed in that very cycle restored but not held, so that the free mask stays out of ``ahead_ready``, which gates the lanes' push enables.

.. table:: top with the fix, SS setup and FF hold (ps)

   ===================================== ========= ============= ========= ============= ========= ============= =======
   run                                   placed    TNS           global    TNS           routed    TNS           hold
   ===================================== ========= ============= ========= ============= ========= ============= =======
   R30, frozen RTL                       -55.43    -755.75       -255.54   -147,311.15   -54.18    -20,523.11    +0.69
   A                                     -247.43   -40,694.34    -386.72   -374,238.63   -295.58   -189,594.93   +8.01
   B                                     -194.60   -22,407.63    -262.57   -176,668.38   -162.45   -75,667.05    +5.49
   B, further rounds (kept)              -194.60   -22,407.63    -262.57   -176,668.38   -149.00   -74,192.57    +5.00
   ===================================== ========= ============= ========= ============= ========= ============= =======

B is kept.
Its synthesis has 66,411 cells by the synthesis report, and sign-off counts 66,253 without buffers and ties, 97 fewer than run R31.

Placement
---------

The fix takes the top back to the placements that runs R28 and R29 drew (-160.75 and -299.26 ps routed), and run R30's -54.18 ps stands as the lucky draw among them.
Counted in 50 um squares, the evaluator's registers lie in the west column (x under 57 um) and the east column (x over 527 um) in both runs, and R30 had about 1,050 of them in the channel along the store's top edge where B has about 160.
B's worst placed path runs from ``u_seq/u_eval.r_saved[20]`` at x = 29 um along the channel to a gate at x = 537 um, where the evaluator's ``c_valid`` and ``d_valid`` registers stand, and back to ``b_record[4]`` at x = 55 um, through 16 buffers.
The top's logic has no room next to the channel, so the evaluator's stages take the two columns, and which of them lands where changes with every netlist.

Two options of the placer were tried once each on B's netlist, since they bear on that path:

* ``-timing_driven_nets_percentage 30``, so that more of the 329 failing ends weight their nets: placed -182.23 ps, global route -371.47 ps, routed -304.97 ps.
* ``-skip_register_spreading``: the same results as B to the last digit.

Neither is kept.

Routing stage
-------------

Two changes to ``flow/route.tcl`` are kept:

* Any setup or hold miss gets the three further repair rounds, where a miss beyond a tenth of the period had been kept out of them. B went from -162.45 to -149.00 ps, and the partitions end their first round with positive slack (lane +8.70 ps, store +4.25 ps), so their layouts do not change.
* Up to three slew rounds follow: the drivers are sized, and the nets still over the limit and those whose pins changed are routed again. On B's first routed database they took a 452.54 ps slew at ``u_lane2/restore_data[22]`` (limit 319.87 ps) to none, in rounds of 6, 3 and 2 nets, with setup unchanged. With the further repair rounds the miss was gone before them, so they did not run.

Two more were tried on run R30's routed database in scratch folders and not kept:

* Routing again the 569 nets whose route is more than twice their pins' half perimeter and 20 um longer (438 of them inside the top, most of the rest link wires of the store): setup -53.03 to -47.72 ps and TNS -20,587 to -13,414 ps in that session, in 12.5 minutes. The same with a sizing pass in front ended with 648 shorts, which the extraction refused, so it needs more work before it can go into the flow.
* A hold round with a 5 ps margin: hold +0.95 ps against the session's reference register (-6.65 before), and setup 1.2 ps worse, since the ``cand_data`` and ``cand_valid`` paths share their capture registers' input gates.

Checks on B
-----------

These ran on B with the further rounds, in the work tree:

.. table:: checks of the fixed top

   ============================================== ==================================================================
   check                                          result
   ============================================== ==================================================================
   bench (sign-off, 14 runs)                      PASS, reference CTU 75,751 cycles
   equivalence of the routed netlist              equal
   scan shift through every chain                 PASS, 12 chains, 62,153 flops
   four-state reset check of the netlist          PASS, 4,766 clk and 400 pclk edges
   ============================================== ==================================================================

A run of sign-off's layout and timing checks alone on this layout (``--only size,structure,design,equiv,placement,lvs,routing,parasitics,slack,electrical,corners,crossings -j 2``) printed::

   OPEN  size         1 of 2 items passed, 34 s
           fail cells: 66253 cells (at most 66000), buffers and ties aside; 44000 planned
   PASS  structure    6 of 6 items passed, 45 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  crossings    7 of 7 items passed, 136 s
   PASS  lvs          7 of 7 items passed, 414 s
   FAIL  electrical   13 of 14 items passed, 1196 s
           fail pending/*: nothing fails under the pending row ctx_top:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 1200 s
   OPEN  slack        39 of 42 items passed, 1203 s
           fail setup/func/SS: -0.1515 ns (at least 0), u_seq/u_eval.r_need[30]$_SDFFE_PP0P_/QN to
             u_seq/u_eval.b_node[4]$_DFFE_PP_/D; 1606 of 37282 endpoints miss, by 74.26 ns in all
           fail output_setup/func/SS: -0.010712 ns (at least 0), u_port_rst.stage2$_DFF_PN0_/QN to dec_valid
           fail setup/func/TT: -0.018815 ns (at least 0), cand_valid to u_seq/in_next[20]$_DFFE_PP_/D;
             8 of 37282 endpoints miss
   PASS  corners      11 of 11 items passed, 1203 s
   PASS  routing      6 of 6 items passed, 1676 s
   figures: setup_slack_ns=-0.1515 hold_slack_ns=0.006387

Hold passes at every corner, where run R31 had missed by 0.9 ps at FF on nine ``cand_data`` inputs.
The electrical check passes on the layout; the pending row for run R30's slew pin stays until that layout's whole run has ended.

Flat timing (``scripts/flat_timing.py``, with the partitions of run R30 and the nets across their edges joined as in run R33):

.. table:: flat timing of the fixed top (ps)

   ====== ====== ======== ========== ====== ======== ==============
   mode   corner setup    TNS        hold   TNS      unconstrained
   ====== ====== ======== ========== ====== ======== ==============
   func   SS     -144.52  -54,476.21 +9.41  0        0
   func   FF     +44.49   0          +7.82  0        0
   shift  SS     +197.55  0          +9.81  0        27,376
   shift  FF     +378.92  0          +4.75  0        27,376
   ====== ====== ======== ========== ====== ======== ==============

Hold now passes flat too, since the hold repair of the further rounds left the ``cand_data`` inputs at +5 ps or more.
The unconstrained ends in shift mode are the lanes' registers behind their slot clock gates, as in run R33.

No whole sign-off run has been made of this layout.

The picture of the routed fixed top is ``ctx_top_routed.png``.
