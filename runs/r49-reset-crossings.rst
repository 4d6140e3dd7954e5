R49 Event queue notices, APB handshake and status crossings, top laid out again
==============================================================================

Tests at the ports and a formal check found six faults of release 1.0 in the top's RTL.
Each was mended where it arises, each has a test that fails on the release RTL and passes on the mended one, and the top was laid out again from synthesis.
The lane and the store are unchanged.

Faults and mends
----------------

.. table:: faults of release 1.0

   === ================================================ ============================================== ==========================
   #   seen                                             cause and mend                                 test
   === ================================================ ============================================== ==========================
   1   a candidate coded from another node's entry      a node open is notified by its event-queue     ``trees`` run (new case
       table: wrong costs and decisions                 place, and the place could be written again    ``tests/cases/trees.py``)
                                                        while the evaluator still owed the notice;
                                                        ``place_owed`` now holds a place from its
                                                        node open at depths 0 to 2 until its notice
   2   a write refused with ``apb_pslverr`` during a    the core's request synchronizer left the       ``core_reset`` and
       core reset takes effect after it                 reset with the request still high; the         ``reset_min`` runs
                                                        core's side of the handshake now stays out
                                                        of the core reset and refuses every request
                                                        that it sees during it
   3   state and request of the APB state machine can   the core reset's asynchronous assertion was    ``make formal-apb``
       take the core reset at different edges           data to several ``pclk`` flops; the register
                                                        block now reads it through a second
                                                        synchronizer, and only the core's answer ends
                                                        an access
   4   two CTU ends closer than a ``pclk`` period       a plain toggle; the core now flips the toggle  ``apb`` run
       leave ``ctu_done`` clear                         again only after the ``pclk`` side's seen
                                                        copy has come back, and holds later ends
   5   ``STATUS.busy`` reads 0 in the first access      ``presetn`` cleared the ``busy``               ``core_reset`` run (APB
       after ``presetn``                                synchronizer; it no longer does, nor the       reset cases)
                                                        acknowledge's
   6   ``rst_n`` within 3 ``clk`` edges after a         the CTU-end flag was still in the decision     ``reset_min`` run
       depth-0 record is taken leaves ``ctu_done``      path's return stages, which the reset
       clear                                            cleared; the flag now passes through the
                                                        reset
   === ================================================ ============================================== ==========================

Fault 6 showed first on the mended register block, when the bench's new ``reset_min`` run placed each reset after a CTU end.

Failing lines on the release RTL (commit bb151d2):

.. code-block:: text

   trees        case trees: record 21 expected 54211800004e217f seen 54211800004e514d   (d2 x16 y16 lw4 lh3, tag 0)
   core_reset   refused: write of 00000001 to 000 ended with pslverr, and 000 then reads 00000001   (8 of 8)
   core_reset   busy_after_reset: STATUS reads 00000000 in the first access after an APB reset of 2 pclk cycles (6 of 6)
   apb          close_ends: STATUS reads 00000000 after two CTU ends 1 clk edges apart   (ends 1 to 5 apart)
   reset_min    rst_n at clk cycle 24 of a write: write of c7c61fc9 to 014 ended with pslverr, and 010 then reads 00000001
   formal-apb   FORMAL APB FAIL bmc request_follows_state   (step 9: request 1 with state IDLE, pslverr 1)

On the register block's mend before fault 6 was mended:

.. code-block:: text

   reset_min    ends: ctu_done lost by rst_n 0 clk edges after a CTU end (STATUS 00000000)

The generator of the ``trees`` case draws two CTUs of random trees to depth 2 with ``LAMBDA`` at 2^23, so that a record's cost shows its rate, and headers sent as early as rule 1 allows.
Of 80 seeds (160 CTUs), 33 failed on the release RTL and none on the mend.

.. table:: random trees by seed (two CTUs a seed)

   ============================================ ====== =============== ==============
   leaves at most before, between, after splits seeds  failed, release failed, mended
   ============================================ ====== =============== ==============
   1, two splits a node                         30     18              0
   0, two splits a node                         15     14              0
   2, two splits a node                         15     1               0
   1, one split a node                          20     0               0
   ============================================ ====== =============== ==============

The formal check (``tb/formal``) turns every flop of the register block into a pair of ports and lets each flop bit take the core reset as it is or as its own clock last sampled it.
On the mend, abc pdr proves that the request follows the state, that every access ends within 25 ``pclk`` edges, and that a refused access writes nothing, in about 25 s with the bounded run and covers.
With ``start_local`` taking the asynchronous reset directly again, the check fails on ``request_follows_state``.

Bench
-----

The ``apb``, ``core_reset`` and ``reset_min`` runs now take ``pclk`` at 10.037 ns from a phase drawn from the seed, so its edges drift 0.075 ``clk`` periods a cycle; ``apb`` takes 9.877 ns.
``reset_min`` places ``rst_n``, ``presetn`` and both at their minimum in each ``clk`` cycle of a write, of the ``busy`` crossing and of the ``ctu_done`` crossing, each followed by an access from the first ``pclk`` edge after the release.
The ``apb_reset`` cases run at the end of ``core_reset``, because sign-off takes at most twelve runs and ``trees`` is the twelfth.
All twelve runs pass on commit 941f5db, and ``apb``, ``core_reset`` and ``reset_min`` also pass at seeds 3, 5, 7 and 11.

The ``apb`` run measured the ``STATUS`` delays against the bounds that the interface now gives (reads every 3 ``pclk`` cycles, so each delay lies between the last read that missed the change and the first that showed it):

.. table:: STATUS delays

   ======================= ===================== ===================== =========================
   change                  last read missing it  first read showing it bound
   ======================= ===================== ===================== =========================
   ``busy`` rises          18.6 ns               48.2 ns               2 ``clk`` + 4 ``pclk``
   ``ctu_done`` set        32.3 ns               62.0 ns               4 ``clk`` + 5 ``pclk``
   ======================= ===================== ===================== =========================

Reference CTU
-------------

The workload reads 14,670 cycles, against 14,761 at the release.
The sequencer's mend alone leaves it at 14,761; the register block's timing of the configuration accesses moves it.
Sent one uncoded group a beat (``python3 model/ctx_model.py cases --reference-unpacked``, 13,250 beats), the same CTU takes 20,333 cycles in the same bench on commit 66a234f, which the integration notes give.

Top layout
----------

The top was synthesized, placed and routed again at commit 941f5db on the partitions' unchanged layouts (129,237 cells by synthesis).
With the decision path's change of fault 6 alone, the placer split lane 3's result capture registers between x = 109 and 587 um.
The path from lane 3's ``res_valid`` to the captures read -123.96 ps at placement, and the sequencer's own paths (multiplier, pool pick, dispatch) ended at -63.17 ps after the ECO stage.
The capture registers of each lane are now set firm in the channel midway between the lane's result pins and the west region.

.. table:: top stages, layout tool (ps)

   =============================== ======== ======= ======== ======== ======== ========
   run                             placed   tree    global   routed   ECO      ECO hold
   =============================== ======== ======= ======== ======== ======== ========
   release (run R41, R44)          -61.15   -23.05  -0.07    +0.06    +7.78    +6.29
   fault 6 mend, captures free     -123.96  -115.03 -91.73   -63.17   -63.17   +0.92
   captures set midway             +21.89   -2.34   -3.59    +0.04    +7.94    +3.89
   =============================== ======== ======= ======== ======== ======== ========

The router leaves no violation, the equivalence job proves the ECO netlist equal to the RTL, the spare check reads 2.24%, SLVT is 11.95% of cells, and the layout check passes.
The placed slack meets, so the pending row of the top's placement is removed.

Not run
-------

The B0 top was not laid out again here.
Flat timing and the whole sign-off run of this layout are in run R51.
``make scan`` shifts all twelve chains of the top (81,792 flops) and both chains of each partition, and ``make four-state four-state-netlist`` passes at every level and on the top's netlist.
