R42 lane sign-off of the revised design
=======================================

The revised lane (bus ports, masked restores, packed groups and entry numbering, run R36) at its derived outline of 120.096 by 149.04 um (run R40) was taken through one whole sign-off run, ``make signoff-ctx_lane``, at commit b51c17d with the routed database of the committed flow at 8 threads.
The run took 1,361 s and ended SIGNOFF PASS, with 27 checks passed and none failed.
Beside it ran two layout trials of the top at 4 threads and the RTL benches of other work, which lengthened its wall time only.

.. table:: figures of the run

   ================================ ===================== ======================
   figure                           lane (this run)       lane, first pass (R27)
   ================================ ===================== ======================
   synthesized cells                56,476                52,779
   cell area                        8,689.6 um2           7,981.6 um2
   setup at SS                      +14.5 ps              +10.7 ps
   hold at FF                       +12.3 ps              +13.0 ps
   static IR drop, VDD and VSS      0.61%, 0.59%          0.87% (run R22)
   power                            78.7 mW               75.4 mW
   line and branch coverage         99.6%, 99.7%          not recorded here
   mutants caught                   27 of 30, 20 of 20    not recorded here
   reference CTU in the bench       14,652 cycles         75,751 cycles
   ================================ ===================== ======================

Excerpts of the report::

   PASS  slack        36 of 36 items passed, 291 s
   PASS  drc          3 of 3 items passed, 932 s
           note: the deck ran on 39 of the die's 195 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1356 s
           note: survivor 1 (all): rtl/lane/lane_slot.v:66: g_slot[0].u_slot.u_bin.rst_n stuck at 1 ...
   PASS  ir           2 of 2 items passed, 1361 s
   SIGNOFF PASS ctx_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The three surviving mutants are a slot binarizer's reset held off (its registers are loaded before use), a constant bit of a context step compare and a save-head select bit stuck at 1.
They stay listed in the report, and the lane is above its bars.
The figures were recorded in ``runs/signoff.csv``.

The memories have typical-only Liberty, so the slack and power of paths through them are estimates.
DRC ran on the sign-off command's sample of 39 of 195 windows.
