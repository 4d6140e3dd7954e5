R47 top whole sign-off run
==========================

The top's ECO database (run R44) went through one whole sign-off run, ``make signoff-ctx_top`` with four jobs, at commit b488493.
It ends SIGNOFF PASS with 28 checks passed and six not applicable.
Flat timing of the three levels' last netlists was run again on the same builds.

Memory
------

The first attempt was stopped by the kernel's out-of-memory killer 48 minutes in, after ``rtl`` had passed.
At that moment the sign-off process held 18.4 GB, the equivalence proof 16.2 GB, two timing sessions 5.8 and 4.8 GB, and a bench build 1.5 GB, against the machine's 47 GB.
The second attempt ran with a 24 GB swap file on the machine, of which it used up to 11 GB.
A whole run of the top therefore needs about 58 GB of memory and swap together at four jobs.

Results
-------

.. code-block:: text

   PASS  size         2 of 2 items passed, 49 s
   PASS  crossings    7 of 7 items passed, 297 s
   PASS  equiv        6 of 6 items passed, 1083 s
   PASS  slack        42 of 42 items passed, 1701 s
   PASS  bench        16 of 16 items passed, 2393 s
   PASS  coverage     3 of 3 items passed, 2898 s
   PASS  ir           2 of 2 items passed, 3675 s
   PASS  gatesim      24 of 24 items passed, 4758 s
   PASS  mutants      2 of 2 items passed, 9196 s
   PASS  drc          3 of 3 items passed, 10496 s
   PASS  exceptions   3 of 3 items passed, 12229 s
   PASS  constrained  19 of 19 items passed, 12230 s
   PASS  clocks       16 of 16 items passed, 12230 s
   PASS  sdc          23 of 23 items passed, 12233 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS ctx_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four constraint checks share one audit session per mode, which took about three hours on one thread each and set the run's length (3 h 24 min).
The ``drc`` check ran on 397 of the die's 1,984 windows beside them.

.. table:: figures of the run

   ============================== ======================================================
   figure                         value
   ============================== ======================================================
   setup at SS, func              +7.2 ps (``dec_ready`` to the decision port's root register)
   hold at FF, func and shift     +4.6 ps (``cand_data[110]`` to its capture register)
   setup at SS, shift             +324.9 ps
   minimum period, lane view      +0.003 ps (``u_lane0/clk``, from the lane's own view)
   static IR drop                 0.70% VDD, 0.50% VSS
   power, workload at TT          91.39 mW
   coverage                       99.7% of lines, 99.6% of branches
   mutants caught                 27 of 30, and 14 of 20 in control logic
   cells, as counted by size      127,150 (at most 198,000)
   ============================== ======================================================

The control survivors are a binarizer's issue valid at 1, a freed table's readers test, the evaluator's notify load, a lane's save-queue wait and save-table load, and a cost unit's valid at reset.
The stray-beat phase of the protocol run now catches the front end's take of a stray payload beat, which survived in run R41, so the bar of 14 is met and the pending row is removed.
The lane view's minimum period passes by a few femtoseconds at every corner, because the view carries the lane's own slowest internal path as the clock pin's minimum period.
The lane's own whole run (run R42) meets that path with +14.5 ps.

Flat timing
-----------

``scripts/flat_timing.py`` read the top's ECO netlist and the partitions' routed netlists, with the partitions' parasitics joined to the top's nets that cross their edges.
In shift the timer had left 32,144 endpoints unconstrained (run R41), because it passes no clock edge through a clock gate whose test enable is held at 1.
``test_mode`` is now freed in the script's shift sessions.
A first form with a whole-period input delay on ``test_mode`` read -320.19 ps of hold from the port into the lanes' credit registers, which the static port never makes, and the script failed on it.
The final form gives ``test_mode`` a late arrival only.

.. table:: flat timing on the ECO netlists (ps)

   ===== ====== ======= ====== =============
   mode  corner setup   hold   unconstrained
   ===== ====== ======= ====== =============
   func  SS     +9.16   +18.57 0
   func  FF     +157.94 +7.72  0
   shift SS     +310.91 +18.57 0
   shift FF     +578.13 +7.72  0
   ===== ====== ======= ====== =============

With 16 endpoints left by the first form (the slot gates' test enables, before ``test_mode`` had an arrival), the script printed ``FAIL shift SS: 16 unconstrained endpoints`` and exited 1.

Not run
-------

``make signoff`` from a clean checkout was not run, since the lane and store runs (runs R42 and R43) and the rebuild of every level would add about five hours.
The B0 top had no whole run.
