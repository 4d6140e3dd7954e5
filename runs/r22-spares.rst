R22 spare cells
===============

Spare clusters were added to the placement stage of every level (``flow/spares.tcl``), after global placement and before the scan stitch.
Each level was placed with spares and compared with a control at the same commit without them.
The lane was taken on through routing.

.. table:: lane routed, with and without spares (setup and hold in ps)

   ============== ========== ========= ========== ========= ============ ============ ==============
   run            SS setup   SS hold   FF setup   FF hold   area (um2)   violations   slew misses
   ============== ========== ========= ========== ========= ============ ============ ==============
   control        +5.14      +16.70    +143.71    +12.37    10,034       0            0
   spares         +17.10     +24.44    +147.88    +13.33    10,222       0            2
   ============== ========== ========= ========== ========= ============ ============ ==============

The control reproduces run R16 exactly.

Cause and fix
-------------

The first placement put grid clusters in the strips between the lane's register files and just below them.
Detailed routing left 147 violations at the strips' corners, and extraction stopped on them::

   [ERROR RCX-0577] 26 faults of the layout

The grid now keeps 10 um from macros and blocks, and the clusters that the 40 um reach still needs go into the remaining free rows.
The lane then routed without violations.

Sign-off with ``--only structure,electrical,slack`` on that lane passed structure and slack (setup +19.74 ps, hold +12.83 ps) and failed electrical::

   worst load_slew13297/A 0.3349 ns (at most 0.32)

The repair after routing met the slew limit on its own extraction, and the final detailed route lengthened the net.
That repair now keeps 10 ps of slew in hand (``repair_design -slew_margin 10``), and the same lane then passed structure, electrical and slack.
The first sign-off run also failed on a tie cell that shared its name with its net, which synthesis refuses on reading the netlist back, so the tie net is now ``spare_<cluster>_low``.

.. table:: placed, with and without spares (setup, TNS and hold before hold repair, ps)

   ========== ============================ ============================
   level      control                      spares
   ========== ============================ ============================
   ctx_store  +54.13, 0, -4.57             +47.13, 0, -10.11
   ctx_top    -151.25, -21,035, -7.66      -135.30, -14,781, -7.66
   ========== ============================ ============================

The store's hold figure is its chain 1 input into a spare flop's scan input, before any hold repair.
The top was placed with the taller store of run R19 against the views of the earlier store, so both of its figures are far from run R18 and are not a result of the spares.

The lane's tree holds 7,791 sinks, and 150 of its 180 spare flops share leaves with design flops.
The other 30 hang on three leaves that the builder made for spares alone.
After routing, six register files lead their registers by less than 30 ps at FF (four in the control), with hold met.
Equivalence of the placed lane with its RTL passed with all 180 spare flops in the netlist.

Not checked here: the store and the top with spares beyond placement, and equivalence at those levels.
The lane's B0 early issue needs about 36 gates, since the kit has no multiplexer cell, which is over the 30 allowed.
