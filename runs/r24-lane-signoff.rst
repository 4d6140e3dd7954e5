R24 lane sign-off
=================

The lane was rebuilt with spare cells (run R22), the 2.7 um grid and the new routing stage, and ``make signoff-ctx_lane`` ran the whole sign-off on its routed database and GDS, in both modes.

First run
---------

The first whole run (commit 3dede4d's flow, 15 minutes) passed 26 checks and failed one::

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 68.036 ps (at most 60), spare_42_flop1/CLK; 4 of 7791 pins over

The four pins are the flops of one spare cluster that stood at the top of slot 1's strip, between the register files.
The tree builder hung them on the leaf of a cluster 30 um away, whose wire runs round the macros.
A repair of long clock wires after the tree changed nothing (the database came out byte for byte the same), so it was not kept.
Clusters on rows shorter than 20 um now have no flops, which leaves 168 spare flops in 42 clusters (2.34% of the cell area).

A run of the command's IR check alone on the lane before the grid change had failed::

   fail drop/VSS: 1.3109 % (at most 1), 9.18 mV at clkbuf_leaf_3_clk (40.176, 144.72)

Two clock buffers at the west end of slot 1's strip drew their current along 5.2 um of rail, since the strap over the macro keep-out meets no rail.
The partitions' M5 straps now stand 2.7 apart instead of 5.4.

Second run
----------

The second whole run (commit 0a969de's flow) ended::

   SIGNOFF PASS ctx_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. table:: lane sign-off figures (second run)

   ============================ ================================
   figure                       value
   ============================ ================================
   setup slack, func SS         +6.4 ps (TT +104.5, FF +145.9)
   hold slack, func FF          +3.5 ps (SS +16.8, TT +14.0)
   shift mode                   setup +5,687 ps, hold as func
   clock latency at SS          284.1 ps, skew 112.2 ps
   port skew                    10.5 ps
   clock slew                   28.5 ps
   static IR drop               0.87% (6.1 mV), limit 1%
   power                        75.4 mW, of which 68.2 mW in the
                                register files' stated figure
   placed cells, use            61,027, 58.9%
   wire                         377,150 um, 629,519 vias
   router violations, DRC       0, 0 (20,082 markers in rules that
                                stock blocks break too)
   coverage                     99.6% of lines, 99.6% of branches
   mutants                      90% over all, 100% in control
   ============================ ================================

The layout's own report read -0.11 ps of setup and +6.03 ps of hold, against +6.4 ps and +3.5 ps at sign-off.
Every figure that touches the register files rests on their typical-only views and is an estimate.
DRC ran on a sample of 39 of the die's 195 windows, as the command chooses.
