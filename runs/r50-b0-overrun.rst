R50 B0 overrun flag on the new A0
=================================

The A0 top of run R49 has a new layout and a new APB register block, so the B0 gate list of release 1.0 no longer found its taps.
Its plain toggle also lost the second of two sets closer than a ``pclk`` period: two CTUs of a depth-0 node open and close only, whose markers are taken two edges apart, with ``dec_ready`` low for 32,800 cycles, read ``STATUS`` 0x1 where 0x5 is expected.
And sign-off's equivalence check paired none of its nine flops, because seven of them held their register's complement (run R48).
Release 1.0's patch and gate list are kept in ``eco/release-1.0/``; they run at commit bb151d2 on that commit's A0 database.

Form
----

The flag now crosses to ``pclk`` as ``ctu_done`` does in A0: a set waits in a pending register, and the toggle flips only when its copy, returned from the ``pclk`` side through two flops, matches it (specification, B0 changes).
Each counter is watched a cycle ahead of its step from A0's own next states of its bit 15 and running flag, which takes four ``AND4`` cells and no watcher flop.
Every register of the patch holds what its spare flop stores, since a spare scan flop has only an inverted output, so polarities alternate along the chain (``overrun_sync_n``, ``overrun_sync``, ``overrun_seen_n``).

.. table:: B0 overrun gates

   ========================================== ===== =========================================
   function                                   gates cells
   ========================================== ===== =========================================
   counter stepping to 32,768, four counters  4     AND4 each
   pending set                                5     SDFHx1, AO222, AO22, OR2, NOR2
   toggle                                     5     SDFHx1, two XOR2, AND2, NOR2 (APB reset)
   synchronizer into ``pclk`` and seen copy   3     three SDFHx1
   seen copy back into ``clk``                2     two SDFHx1
   sticky bit, W1C, set wins                  5     SDFHx1, XOR2, NAND3, NAND2, AO21
   read of ``STATUS[2]``                      2     AND4, OR2
   total                                      26    eight of them flops
   ========================================== ===== =========================================

The first layout of this list missed setup by 2.52 ps at SS from counter 2's next state through the ``AO222``, which counter 2's next state reaches last.
Counters 2 and 3 now reach the pending flop through one ``AO22`` and the ``OR2``, with the same number of cells.
``flow/b0_eco.tcl`` counted a gate's pins by the dots in its connection list, which rejected a tap named ``u_sync_apb_reset.stage2``; it now counts pin openings.

Results
-------

Built with ``make`` at commit 4e9b020 on the A0 database of run R49:

.. code-block:: text

   b0: 26 gates, 33 ports
   b0: 60 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 6.80      (A0: 7.94)
   worst slack min 3.34      (A0: 3.89)

Through the new gates the layout tool reads +9.33 ps of setup at SS and +14.56 ps of hold at FF; both worst paths of the B0 top are A0's candidate input paths, which the new gates do not touch.

``make b0-bench-ctx_top`` passes 16 of 16 items.
The ``packed`` run's overrun phases read:

.. code-block:: text

   overrun: CTU 0 sets STATUS[2] by a count of 32775
   overrun: CTU 0 sets STATUS[2] by a count of 32776
   overrun_close: dec_ready low for 32812 cycles, STATUS 00000005

The same phase on a copy of the patch with a plain toggle reads ``STATUS 00000001`` and fails.

``make b0-final-ctx_top`` merged the B0 GDS, and ``make xor-ctx_top`` against the A0 GDS of run R49 reads ``XOR PASS: every layer below V0 matches`` (711 s); M2 to M7 and V1 to V6 change.

Sign-off's checks of the B0 top, run alone from the patched tree (``--only lock,design,crossings,frozen,equiv`` and, after the stale pending row went, ``--only equiv``):

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  crossings    8 of 8 items passed
   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 16 changes
           note: placement: frozen.except allows 8 changes
   PASS  equiv        6 of 6 items passed
           32916 of 32916 registers' next states proved equal to the synthesised netlist

The first of these runs failed equiv only on the pending row of run R48, under which nothing failed any more, and the row is removed.
``lock`` is not applicable from the patched tree's folder, which has no lock beside it.

Not run
-------

The B0 top has no whole sign-off run, so slack at sign-off's corners, gate-level simulation and DRC of the B0 top are not judged here.
The four-state simulator was not run on the patched bench.
