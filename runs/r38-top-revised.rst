R38 top of the revised design
=============================

Cause
-----

The throughput revision puts a pool of 48 beats into the sequencer, which took the top from 66,411 to 112,350 cells by synthesis, and the sequencer alone from 9,374 to 16,205 um2 of cells.
The west column of 43.2 um could not hold it, and the dispatch link stages that stood in the channel are gone, since the bus now enters lane 0 at its west edge.

Floorplan
---------

The west column was widened to 99.36 um from the sequencer's cell area: with about 20% of repair and clock cells, at 65% it needs about 29,900 um2 (``doc/floorplan.rst``, sizes).
The die grows to 631.152 by 300.78 um, 2.1 times as wide as tall.
The lanes stand at y = 146.88 um, a multiple of 2.16 um, so that their M4 bus pins lie on the top's tracks, and the channel to the store is 10.8 um.
The placement of the dispatch link stages was taken out of ``flow/ctx_top/fixed_cells.tcl``.

Runs
----

Each run is the committed flow at 8 threads, with the lanes and the store of the same commit.

.. table:: revised top, SS setup and FF hold (ps)

   ================================= ======== ========= ========= ========= ========= ============ ======= ==========
   RTL                               cells    placed    clock     global    routed    routed TNS   hold    violations
                                                        tree      route
   ================================= ======== ========= ========= ========= ========= ============ ======= ==========
   bus and pool, full restores       112,350  -26.80              -170.74   -73.39    -15,965.22   +7.89   0
   masked restores                   119,224  -170.22   -210.95   -339.74   -93.14    -21,703.14   +7.87   0
   pool keyed by candidate record    117,236  +5.89     -80.60    -421.50   -122.18   -68,918.02   +3.20   0
   ================================= ======== ========= ========= ========= ========= ============ ======= ==========

Every run routes without a router violation.
The worst paths are the evaluator's, as on the first pass::

   -170.22  u_seq/u_eval.r_cost_done[28] -> u_seq/u_eval.b_record[0]       (placed, masked restores)
   -164.07  u_seq/u_eval.r_cost_done[28] -> u_seq/u_eval.b_node[1]
   -129.31  u_seq/u_dispatch.credit[8][1] -> u_seq/u_pool.pick_tag[3]

The pool's pick from the credit counts follows them.
Which of the evaluator's paths come out worst still changes with every netlist: the last netlist placed at +5.89 ps and routed at -122.18 ps, and global route read -421.50 ps on it.

Not yet
-------

The revised floorplan gives the sequencer room in one west region, but the decision record still reaches the east port in one cycle, and the register stages through the channel with an east buffer, which the revision asks for, are not built.
No sign-off slack run was made of these layouts, so the figures are the layout tool's.
The placed-setup row of the pending list was removed, since the last placement meets timing; a later netlist can miss again.
