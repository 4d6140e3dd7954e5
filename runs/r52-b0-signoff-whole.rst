R52 Whole sign-off runs of the B0 top and the partitions
========================================================

The B0 top of run R50 went through one whole sign-off run, ``make b0-signoff-ctx_top`` with four jobs, at commit d4f7830.
It took 3 h 10 min (11,381 s) with up to 11 GB of the swap file in use, and only the equivalence job below ran beside it.
Every check that judges the design passed, 28 in all, and the run ends SIGNOFF FAIL on the record check alone.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 382 s
   PASS  frozen       8 of 8 items passed, 501 s
   PASS  equiv        6 of 6 items passed, 1246 s
   PASS  bench        16 of 16 items passed, 2029 s
           note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
   PASS  ir           2 of 2 items passed, 2512 s
   PASS  slack        42 of 42 items passed, 2526 s
   PASS  gatesim      24 of 24 items passed, 4348 s
   PASS  mutants      2 of 2 items passed, 7793 s
   PASS  drc          3 of 3 items passed, 9846 s
   PASS  constrained  19 of 19 items passed, 11380 s
   PASS  sdc          23 of 23 items passed, 11381 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ctx_top-b0: run once with --record, and commit it
   SIGNOFF FAIL ctx_top-b0 (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

Cause and fix
-------------

The B0 configuration had never been run with ``--record``, so the record file held no figures for it.
The B0 target ran the command from the patched copy of the tree without that option, and the copy had no ``runs`` folder, so a recorded run would not have reached the repository's file either.
The copy now links ``runs`` to the repository's folder, and ``make b0-signoff-ctx_top`` records, as the A0 targets do.
A recorded run of the size check alone then wrote the first ``ctx_top-b0`` row (129,114 cells), which shows the link at work.
A recorded run of the bench, placement, routing, power, slack and constraint checks on the same database was stopped after 2 h 8 min, still in the constraint audit of the slow corner, so that the session could end between runs; it wrote nothing.
A whole run with ``--record`` has not been made, so B0 is still not signed off.

The lock check is not applicable in the patched copy, which has no lock beside it.
Run alone from the repository's root, the B0 configuration's lock check passes (1 of 1).

Figures
-------

.. table:: figures of the whole runs, A0 (run R51) and B0

   ============================== =================== ===================
   figure                         A0, R51             B0, R52
   ============================== =================== ===================
   setup at SS, func              +7.9 ps             +8.3 ps
   hold at FF, func and shift     +1.4 ps             +1.4 ps
   setup at SS, shift             +196.1 ps           +192.0 ps
   static IR drop                 0.79% VDD, 0.74%    0.79% VDD, 0.74%
                                  VSS                 VSS
   power, workload at TT          91.00 mW            91.00 mW
   coverage                       99.8%, 99.7%        99.8%, 99.7%
   mutants caught                 28 of 30, 14 of 20  28 of 30, 14 of 20
   cells by synthesis             129,232             129,114
   DRC violations                 0                   0
   ============================== =================== ===================

The worst setup path at SS is ``cand_data[170]`` into its capture register, and the worst hold at FF is ``cand_data[121]`` into its capture register at the west edge, as on A0.
The frozen check counts eight cells added and eight removed (the spare flops that take the patched RTL's names), none resized or moved, and 61 nets routed again.
Sign-off's equivalence check proves all 644 outputs and all 32,916 registers' next states equal to the patched synthesis.
The B0 synthesis has 118 cells fewer than A0's, since the patched RTL is synthesized on its own for the equivalence check, and no layout takes that netlist.

Partitions
----------

The lane and the store, whose layouts were rebuilt from the inputs of runs R42 and R43, then went through a whole sign-off run each, ``make signoff-ctx_lane`` and ``make signoff-ctx_store`` with four jobs, one after the other.
Both end SIGNOFF PASS with 27 checks passed, and record their figures.
Their layout figures equal those of runs R42 and R43, and the bench figures and power follow the top's RTL of run R49, which the partitions' benches run.

.. table:: partitions' whole runs

   ============================== =================== ===================
   figure                         ctx_lane            ctx_store
   ============================== =================== ===================
   setup at SS                    +14.5 ps            +0.8 ps
   hold at FF                     +12.3 ps            +11.3 ps
   static IR drop                 0.61%               0.36%
   power, workload at TT          78.92 mW            141.32 mW
   coverage                       99.6%, 99.7%        100%, 100%
   mutants caught                 27 of 30, 20 of 20  29 of 30, 16 of 20
   cells by synthesis             56,476              42,259
   DRC violations                 0                   0
   ============================== =================== ===================

With the three levels' whole runs of this build (runs R51 and R52), ``make ir-sum`` adds the top's drop to the worst partition's.

.. code-block:: text

   rail   ctx_lane  ctx_store  ctx_top   total
   VDD       0.607      0.219    0.794   1.402
   VSS       0.595      0.355    0.736   1.331
   all rails within their shares and the total

Project's equivalence job with the resets named
-----------------------------------------------

The project's job on B0 ended undecided in run R50, and suggested naming the resets.
A copy of its job file with ``presetn`` and ``rst_n`` held at 0 for four cycles was run outside make, beside the sign-off run, with the same hints.
It ran out of its 1,800 s budget with 135,288 compare points undecided (peak 4.7 GB), so the result is again undecided.
The change was not committed, and the ``b0_equivalence`` row stays.
