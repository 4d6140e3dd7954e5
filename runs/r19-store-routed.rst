R19 store routed
================

The store's global route had overflowed on M2 to M5 by 110,729 (run R17).
Three changes to its floorplan, each judged at global route on a placement of the same netlist, took it to 6, and the store then routed without violations.

.. table:: store global route on M2 to M5 (overflow after the 0.25 adjustment)

   ==================================================== ======== ======== ======== ======== ========
   floorplan                                            M2       M3       M4       M5       total
   ==================================================== ======== ======== ======== ======== ========
   R17: links under each lane, strips 14.256, band 26.1 40,193   12,863   42,888   14,785   110,729
   link slices over their group, strips 30.24           1,133    3,475    1,108    3,323    9,039
   as above, strips kept free, pins 0.336 apart         2,554    395      2,792    275      6,016
   as above, band 36.9 (store 131.76 tall)              3        0        3        0        6
   ==================================================== ======== ======== ======== ======== ========

Cause and fix
-------------

Both macros block M1 to M4, so inside the store only the band between the macro pairs carries horizontal wires, and each group's macro pins reach that band only through the ends of the strip between its pairs.
With every lane's links under that lane, the store spread each table's four slices across the groups inside the band, and about 930 nets crossed the middle of the store there.
Each group's slices of the four links are now pins over that group, so the top carries the spread over the store on M6, and only control crosses between groups inside the store.

The strip between a group's north pair then still overflowed at its band end, where about 780 nets (the shared write word, both read words, addresses and enables) leave it.
The strips are now 30.24 wide, soft placement blockages keep the logic out of them, and the link pins stand 0.336 apart so that they come down over the macros on M5 rather than through the strip.
What remained was horizontal overflow in the band beside the strips' ends, where those nets spread to the band's logic.
A lower placement density (0.55 for 0.66) left it at 5,368.
A band of 36.9 in place of 26.1 cleared it, for a store 10.8 taller (utilization 53% at placement, against a target of 56%), and a die of 300.78.

At the clock tree the macros' clock lead fell to 10 to 25 ps at FF with the lead setting of 140 ps, since the store's insertion had grown to about 546 ps at SS.
A setting of 180 ps gave 64 to 85 ps after routing.

.. table:: store by stage (setup at SS, hold at FF after the stage's repair, ps)

   ============== ========= ========= ========== ============ ======================
   stage          WNS       TNS       hold       violations   area (um2), use
   ============== ========= ========= ========== ============ ======================
   placement      +54.13    0         -4.57      n/a          32,648, 53%
   clock tree     +20.67    0         +5.63      n/a          32,969, 54%
   global route   -13.55    -13.55    +14.89     n/a          33,325, 54%
   detailed route +1.18     0         +11.71     0            33,338, 54%
   ============== ========= ========= ========== ============ ======================

The clock tree stage added 3,186 hold buffers, most of them at the macros' inputs.

First whole sign-off
--------------------

``signoff run signoff/ctx_store.toml`` on that layout (commit 62a060b, 37 minutes at 4 cores) passed 25 checks, slack among them (setup +3.3 ps, hold +11.2 ps), and failed three::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  gatesim      0 of 18 items passed
           fail synth/test=workload: fails from seed1, seed2, ones: ... case : record 0 not expected: kind 3 depth 1 ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ctx_store: run once with --record, and commit it

The store has no clock gate, so ``test_mode`` reaches no cell, and it is now listed with that reason.
Every gate-level run failed on a decision record offered before any candidate.
The same RTL bench fails in the same way from a random start state (``+verilator+rand+reset+2``), so the netlist was not at fault.
From a random start the top's decision register held a record, and ``dec_valid`` showed it at the first edge, one edge before the synchronous reset cleared the register.
``dec_valid`` is now forced low by the asynchronous output of the core's reset synchronizer, as ``cand_ready`` already was, and all nine runs then passed from three random starts and from all ones.
Whole sign-off runs are now made with ``--record``.

DRC ran on 135 of the die's 672 windows and judged no marker; 44,496 markers lie in rules that stock blocks break too.
The layout was rebuilt with spare cells (run R22) after this run, so its figures are superseded by the next whole run.

The layout check's link rule follows the new pins: every data pin of a link lies over the quarter of the store that holds its group, and the lanes' requests, tables, valids and grants within 10 um of the store's centre.
With ``restore_data[0]`` moved 400 um east in a copy of the store's LEF it fails::

   FAIL ctx_top: 1 store link pins away from their group or the middle gap, such as restore_data[0]
