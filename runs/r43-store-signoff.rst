R43 store sign-off of the revised design
========================================

The revised store (masked restore passes with a block number and a last-beat flag on each beat, run R36) at 470.016 by 131.76 um (run R40) was taken through one whole sign-off run, ``make signoff-ctx_store``, at commit 7fa9bbb with the routed database of the committed flow at 8 threads.
The run took about 20 minutes and ended SIGNOFF PASS, with 27 checks passed and none failed.
The lane's layout was rebuilt beside it at 8 threads, which lengthened its wall time only.

.. table:: figures of the run

   ================================ ===================== ======================
   figure                           store (this run)      store, first pass (R27)
   ================================ ===================== ======================
   synthesized cells                42,259                41,310
   cell area                        8,609.4 um2           not recorded here
   setup at SS                      +0.8 ps               +0.9 ps
   hold at FF                       +11.3 ps              +11.7 ps
   static IR drop, VDD and VSS      0.22%, 0.36%          0.38% (run R22)
   power                            141.4 mW              not recorded here
   line and branch coverage         100%, 100%            not recorded here
   mutants caught                   29 of 30, 16 of 20    not recorded here
   ================================ ===================== ======================

Excerpts of the report::

   PASS  mutants      2 of 2 items passed, 1154 s
           note: all: set aside by rule, without proof, and redrawn: 4. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 1108 s
   SIGNOFF PASS ctx_store: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutant figures count the store's own bench (``tb/ctx_store_tb.sv``), which runs beside the top bench as an extra bench.
By the top bench alone the store catches 24 of 30 (80%), under the bar of 85% that binds at a release, and 16 of 20 in control logic, above its bar of 70%.
The survivors include a bit of a pass's phase-busy mask, a save's accept of lane 3 and a pass start held at 1.

The memories have typical-only Liberty, so the slack and power of paths through them are estimates.
The figures were recorded in ``runs/signoff.csv``.
