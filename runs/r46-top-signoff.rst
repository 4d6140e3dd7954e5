R46 top sign-off on the ECO database
====================================

The top's ECO database (run R44) was taken through sign-off at commit 4ac71dc in two partial runs side by side: every check but ``drc`` with two jobs, and ``drc`` alone with four.
The ``drc`` check of the top takes its windows one at a time per job, about 41 s each, and 397 windows at four jobs took about 80 minutes.
A first partial run before the ECO stage (on the routed database of run R41) and a first run of the same checks with four jobs were both stopped, the second by the kernel's out-of-memory killer with a layout run and a ``drc`` run beside it.

Results
-------

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row ctx_top:slack: remove the row
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed, 3330 s
           note: the deck ran on 397 of the die's 1984 windows; --seed draws others
           note: 244296 markers lie in 15 rules that stock blocks break too, and are not judged

The only failing item of ``slack`` was the pending row of run R41, which was removed.

.. table:: figures of the run (worst of each mode and corner, from the timing reports)

   ============================== ================= =================
   figure                         func              shift
   ============================== ================= =================
   setup at SS                    +7.2 ps           +324.9 ps
   hold at FF                     +4.6 ps           +4.6 ps
   hold at SS                     +10.4 ps          +10.4 ps
   static IR drop, VDD and VSS    0.70%, 0.50%      n/a
   ============================== ================= =================

The layout tool read +7.78 ps and +6.29 ps on the same database, so sign-off read setup 0.6 ps and hold 1.7 ps lower.
With the lane's 0.61% (run R42), the drop of the top and the worst partition adds up to 1.31% on VDD, against 3%.

Two faults of the configuration and the bench were found on the way and fixed before this run:

- ``crossings`` failed on the run before the ECO stage, because its ``other`` entry still named the partitions' ``scan_out`` pins, which have arcs in their views since run R38 and are timed as synchronous. The entry now names the top's ``scan_in`` alone.
- ``gatesim`` failed every run from three of its four start states (seed 2, seed 3 and all ones), at the first cycle: ``case : record 0 not expected``. At power-up the decision port is unknown until the fourth ``clk`` edge of the core reset, and the bench's receiver took a record then, which the specification forbids. The receiver now takes nothing before that edge. The fixed bench passed the synthesized netlist from seed 2, seed 3 and all ones before this run.

B0 top
------

The B0 top (run R45) went through two partial runs from the patched copy of the tree, with two jobs each: most checks but ``drc``, ``mutants``, ``coverage``, ``rtl``, ``power`` and ``ir``, and ``gatesim`` alone.

.. code-block:: text

   N/A   lock         (no lock beside the patched tree's folder, so nothing was compared)
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  placement    4 of 4 items passed, 134 s
   FAIL  design       13 of 14 items passed, 144 s
   PASS  grid         7 of 7 items passed, 223 s
   PASS  frozen       7 of 7 items passed, 277 s
   FAIL  crossings    5 of 7 items passed, 362 s
   PASS  lvs          7 of 7 items passed, 605 s
   FAIL  equiv        5 of 6 items passed, 931 s
   PASS  parasitics   3 of 3 items passed, 1942 s
   PASS  electrical   13 of 13 items passed, 1942 s
   PASS  slack        42 of 42 items passed, 1948 s
   PASS  corners      11 of 11 items passed, 1948 s
   PASS  bench        16 of 16 items passed, 2009 s
   PASS  macros       11 of 11 items passed, 2076 s
   PASS  routing      6 of 6 items passed, 2665 s
   PASS  gatesim      24 of 24 items passed, 1233 s

Sign-off read the B0 top at +5.0 ps of setup at SS and +4.6 ps of hold at FF in ``func``, against +7.2 ps and +4.6 ps for A0.
The patched bench passes on the B0 synthesized and final netlists from all four start states, and its ``packed`` run reads the overrun flag set, cleared and set again on the final netlist (``overrun: CTU 0 sets STATUS[2] by a count of 32775``).
``equiv`` pairs registers by name, and the nine spare flops of the overrun flag keep their spare names in the B0 netlist, so ``apb_prdata[2]``, whose next state reads them, does not match the patched synthesis.
``design`` failed because the patched copy lacked the reference model that ``design.json`` names, and ``crossings`` because its entry named the overrun toggle by its RTL name; both are fixed in the configuration and the copy, and a run of the two checks alone then passed (``design`` 14 of 14, ``crossings`` 7 of 7).
``clocks``, ``sdc``, ``constrained``, ``exceptions`` and ``levels`` of the first B0 run had not reported after 98 minutes, and the run was stopped.

Not run
-------

The out-of-memory stop came after the checks above had reported, and before ``mutants``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals``, ``faults`` and ``record`` had.
The ``mutants`` figure of run R41 (27 of 30, 13 of 20) therefore stands, and the ``stray`` phase's catch of control mutant 100 rests on a hand-made copy of that mutant, not on the check.
A run of ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels`` and ``goals`` alone was started afterwards and stopped after 40 minutes without a verdict, since its constraint audit of the whole top is single-threaded.
The timing checks that were not reported passed on the top's first pass (run R32), and ``constrained`` read no unconstrained end in sign-off's early run of run R41; the ECO stage changed only buffer cells on input paths.
No whole run of the top was made, so the top is not signed off.
