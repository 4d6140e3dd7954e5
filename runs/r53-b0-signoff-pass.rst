R53 B0 top signed off
=====================

The B0 top of run R50 went through a second whole sign-off run, ``make b0-signoff-ctx_top`` with four jobs, at commit 63378fc, with the target that records its figures (run R52).
It took 3 h 19 min (11,930 s), with up to 4 GB of the swap file in use and nothing else running beside it.
It ends SIGNOFF PASS with 28 checks passed, and wrote 15 figures for ``ctx_top-b0`` into ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 481 s
   PASS  slack        42 of 42 items passed, 1593 s
   PASS  equiv        6 of 6 items passed, 1665 s
   PASS  rtl          7 of 7 items passed, 2055 s
           note: not a full proof: 16 of 101534 compare points rest on 20000 random cycles
           (u_seq.u_dispatch.disp_data[0], u_seq.u_dispatch.disp_data[10], ... and 13 more)
   PASS  mutants      2 of 2 items passed, 10045 s
   PASS  drc          3 of 3 items passed, 11373 s
   PASS  constrained  19 of 19 items passed, 11929 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ctx_top-b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The record check does not compare a run that records, so the next whole run of the B0 top compares its figures with these.
The lock check is not applicable in the patched copy of the tree, which has no lock beside it.
Run alone from the repository's root on the same day, the B0 configuration's lock check passes (1 of 1).

Figures
-------

The layout is the same database as in run R52, and every figure equals that run's.

.. table:: the B0 top's whole run

   ============================== ===========================
   figure                         B0, R53
   ============================== ===========================
   setup at SS, func              +8.3 ps
   hold at FF                     +1.4 ps
   static IR drop                 0.79% VDD, 0.74% VSS
   power, workload at TT          91.00 mW
   coverage                       99.8% lines, 99.7% branches
   mutants caught                 28 of 30, 14 of 20
   cells by synthesis             129,114
   DRC violations                 0
   bench, reference CTU           14,670 cycles
   ============================== ===========================

The frozen check again counts eight spare flops renamed to the patched RTL's registers, none resized or moved.

What was not run or stays open
------------------------------

- The sign-off's RTL check rests 16 compare points of the dispatch bus on random simulation rather than a proof, as on A0.
- The bench's runs took 54 s against the command's 40 s mark, which slows the gate-level and mutant checks; the mutant check took 10,045 s against 7,793 s in run R52.
- B0's lane is A0's, since the lane's early bin issue is open, so B0 as signed off carries the overrun flag alone.
- No ``make signoff`` from a clean checkout was run.
