R21 top global route
====================

The top of R20 was taken to global route on M2 to M7 with ``make grt-ctx_top``.
The first run stopped in the incremental route after repair, where 2,420 nets had to cross the channel under lane 1 (x from 198.9 to 259.4 um) on 2,065 tracks::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Detailed routing was not started, and no GDS of the top was written.

Cause and fix
-------------

The first global route of the stage is clean: 22,322 gcell edges exceed the adjusted capacity by 27,347 tracks, all with free tracks, and the worst spot lies over the store's north edge under lane 0 (139% of capacity near 124.3, 131.1 um).
Repair on those routes then buffered 30,612 nets with 32,830 buffers, most of them on 17,879 nets into or over the partitions, whose edges the layout tool sharpens against crosstalk, which no limit of the design asks for.
Setup repair took 22,838 of them out again, and the incremental route of the changed nets overflowed in the channel, where the store's link slices now leave over each group and cross to their lanes.
That buffering is now off at the top (``tools/top_route.tcl``, sourced by ``flow/grt.tcl`` at the top alone), and repair then adds 468 buffers.

.. table:: global route of the top

   ============================== ========== ============== =============== ============ =========== ================
   run                            WNS (ps)   TNS (ps)       hold at FF (ps) buffers      hold cells  overflow
   ============================== ========== ============== =============== ============ =========== ================
   clock tree stage (R20)         -121.26    -34,982.52     +1.67           n/a          5,274       n/a
   crosstalk buffering on         -175.35    n/a            n/a             32,830       5,522       stopped (58,464)
   crosstalk buffering off        -261.96    -138,748.89    -3.73           468          4,516       0
   ============================== ========== ============== =============== ============ =========== ================

The overflow of the second row is the router's total of gcells over capacity when it stopped, and its slack is repair's last figure before that route.
With the buffering off, 15,942 gcell edges exceed the adjusted capacity by 20,222 tracks after the incremental route, all with free tracks, so nothing overflows.
The top has 93,315 cells of its own at this stage, and its area is 146,138 um2 (85% of the core, blocks included).

Setup
-----

Repair at global route reached -133.39 ps, and the incremental route of the changed nets then took it to -261.96 ps.
The worst path is lane 3's dispatch data, whose register stands in the west column 450 um from lane 3's pins, so the path is 650 ps of inverters at slews over 100 ps::

   u_seq/g_dispatch[3].u_dispatch.out_data[36]$_DFFE_PP_/CLK   796.83
   u_lane3/disp_data[36] (ctx_lane)                            1546.52
   -261.96   slack (VIOLATED)

The other ends are the evaluator's (``u_eval.d_valid`` to ``u_eval.n_tag``, -221 ps), the candidate inputs and the pixel bus, as at the clock tree stage.
The routes also moved the clock: the lanes' pins came 29 to 68 ps later than estimated, and the spread of the top's registers grew from 16.9 ps to 46.6 ps at SS.

.. table:: worst slack between the top's registers and each partition at global route (ps)

   ========= ========== ========== =========== ===========
   block     setup in   hold in    setup out   hold out
   ========= ========== ========== =========== ===========
   u_lane0   162.8      26.9       68.2        34.6
   u_lane1   -49.1      104.0      1.4         63.9
   u_lane2   -132.2     184.6      35.5        136.9
   u_lane3   -262.0     191.5      -83.9       174.4
   u_store   -75.7      39.4       none        none
   ========= ========== ========== =========== ===========

What is needed
--------------

Setup is 262 ps short, so detailed routing would not end in a top that meets timing, and it was not started.
The misses lie in the placement: the evaluator spread along the strips around the lanes, the dispatch and result registers of every lane in the west column rather than in the channel, and the store's link slices, which now cross the channel under lane 1 with 2,420 nets.
The stage took 110 s at 8 threads.

GDS
---

The GDS merge of the top needs the partitions' layouts as well as the kit's.
Run on the clock tree stage's DEF with the lane's and the store's ``6_final.gds`` added to the kit's files, ``flow/gds.py`` wrote 239 cells under ``ctx_top``, with ``ctx_lane`` and ``ctx_store`` drawn from their layouts and the memories as empty cells.
Without the partitions' layouts it stopped as it must, with exit code 1 and no file::

   cells without a layout: ctx_lane ctx_store
