R51 Top whole sign-off run on the new freeze
============================================

The top's ECO database of run R49 went through one whole sign-off run, ``make signoff-ctx_top`` with four jobs, at commit 941f5db.
It ends SIGNOFF PASS with 28 checks passed and six not applicable, in 3 h 11 min, with up to 11 GB of the swap file in use.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  coverage     3 of 3 items passed, 742 s
   PASS  bench        16 of 16 items passed, 1190 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 1717 s
   PASS  ir           2 of 2 items passed, 4083 s
   PASS  gatesim      24 of 24 items passed, 4779 s
   PASS  mutants      2 of 2 items passed, 9302 s
   PASS  drc          3 of 3 items passed, 10836 s
   PASS  constrained  19 of 19 items passed, 11433 s
   PASS  clocks       16 of 16 items passed, 11433 s
   PASS  sdc          23 of 23 items passed, 11434 s
   SIGNOFF PASS ctx_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: figures of the run, against run R47 on release 1.0

   ============================== =================== ===================
   figure                         R47                 R51
   ============================== =================== ===================
   setup at SS, func              +7.2 ps             +7.9 ps
   hold at FF, func and shift     +4.6 ps             +1.4 ps
   setup at SS, shift             +324.9 ps           +196.1 ps
   static IR drop                 0.70% VDD, 0.50%    0.79% VDD, 0.74%
                                  VSS                 VSS
   power, workload at TT          91.39 mW            91.00 mW
   coverage                       99.7%, 99.6%        99.8%, 99.7%
   mutants caught                 27 of 30, 14 of 20  28 of 30, 14 of 20
   cells by synthesis             127,150             129,232
   ============================== =================== ===================

The worst hold at FF is ``cand_data[121]`` into its capture register at the west edge, as in run R47, and it passes by 1.4 ps.
The control survivors are a binarizer's issue valid at 1, a freed table's readers test, the evaluator's notify entry load, two of a lane's save-queue conditions and a cost unit's valid at reset.
Added to the lane's 0.61% of run R42, the top's drop gives 1.40% on VDD against 3%; ``make ir-sum`` was not run, because it reads each level's whole run from the same build, and the lane's and store's are not in this one.
The lane and the store are timed through their views, which were rebuilt here from the same inputs as in runs R42 and R43, and were not signed off again.

Flat timing
-----------

``scripts/flat_timing.py`` on the top's ECO netlist and the partitions' routed netlists, one session at a time:

.. table:: flat timing (ps)

   ===== ====== ======= ====== =============
   mode  corner setup   hold   unconstrained
   ===== ====== ======= ====== =============
   func  SS     +9.16   +18.48 0
   func  FF     +158.38 +6.79  0
   shift SS     +189.16 +18.48 0
   shift FF     +512.13 +6.79  0
   ===== ====== ======= ====== =============

B0 top, checks run alone
------------------------

On the B0 top of run R50, sign-off's size, structure, placement, routing, parasitics, electrical, slack and corners checks were run alone with two jobs; they pass, with +8.3 ps of setup at SS and +1.4 ps of hold at FF.
A further run alone with four jobs passes bench (16 of 16), grid, macros, LVS (7 of 7) and gate-level simulation (24 of 24).
Its DRC, mutants, coverage, power, IR drop and constraint checks were not run, so B0 has no whole run.
