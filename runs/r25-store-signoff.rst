R25 store sign-off
==================

The store was rebuilt with spare cells, its link control pins over the middle gap, the 2.7 um grid and the routing stage that routes a violation's neighbours again, and ``make signoff-ctx_store`` ran the whole sign-off on its routed database and GDS, in both modes (commit 0a969de's flow, 15 minutes).

Two routing runs before it stopped at extraction on one M4 short at a macro's pin edge::

   violation type: Short
           srcs: net:_000419_ net:_013820_
           bbox = (73.6690, 94.8960) - (73.7530, 94.9200) on Layer M4
   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Routing the two nets again met the same tracks twice.
The routing stage now also routes again every net with a pin within 0.5 um of a violation, in up to three rounds, and the next run closed with no violation.

An earlier routing of the same floorplan with the lanes' requests and grants over each group read -179 ps after routing at ``save_req[0]``, whose wire dropped from the pin through a strip to the band and climbed back.
Those 48 pins now sit over the gap between groups 1 and 2.

The run ended::

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.004509 ns (at least 0), init_valid to init_valid_q$_DFF_P_/D; 3 of 29942 endpoints miss, by 0.006268 ns in all
   SIGNOFF FAIL ctx_store (not signed off): 26 passed; failed: slack

Every other check passed, the layout checks, gate-level simulation, equivalence, DRC, LVS and IR among them.
The three failing ends are the input registers of ``init_`` at the store's west end, and the layout's own extraction had read -0.38 ps.
The miss is in the pending list.
The routing stage's repair needs a margin of a few ps over sign-off, which will move the lane's signed-off database too, so it waits for the next run of both.

.. table:: store sign-off figures

   ============================ ================================
   figure                       value
   ============================ ================================
   setup slack, func SS         -4.5 ps (TT +81.9, FF +124.9)
   hold slack, func FF          +12.0 ps (SS +31.2)
   shift mode                   setup +5,529 ps, hold as func
   clock latency at SS          467.5 ps, skew 30.8 ps
   port skew                    15.9 ps
   clock slew                   31.8 ps
   static IR drop               0.38% (2.7 mV), limit 1%
   power                        141.3 mW, of which 109.4 mW in
                                the memories' stated figure
   placed cells, use            54,998, 54.7%
   wire                         673,701 um, 613,829 vias
   router violations, DRC       0, 0 (69,855 markers in rules that
                                stock blocks break too)
   coverage                     99.3% of lines, 99.0% of branches
   mutants                      86.7% over all, 75% in control
   ============================ ================================

Every figure that touches the memories rests on their typical-only views and is an estimate.

After this run the spare check on the routed store read 1.73% of the cell area, under the 2% target, because hold repair grows the store's cells by 12% after the spares are laid and the clusters in the gaps between groups carry no flops.
The store's share at placement is now 3.1%, and the rebuilt store reads 2.42% after routing, with 0 router violations, -0.81 ps of setup and +11.66 ps of hold in the layout's own extraction.
That rebuilt store has not been through a whole sign-off run.
