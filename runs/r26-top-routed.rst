R26 top routed
==============

The top was taken from synthesis through detailed routing at commit a50e136's flow, with the placement of run R23 (soft blockages over the strips during global placement, density 0.9) and the lane and store of runs R24 and R25 as blocks.

.. table:: top by stage (setup at SS, hold at FF after the stage's repair, ps)

   ============== ========= ============= ========= ============ ===============
   stage          WNS       TNS           hold      violations   area (um2), use
   ============== ========= ============= ========= ============ ===============
   placement      +20.30    0             -7.66     n/a          n/a, 85%
   clock tree     -237.70   -54,178.41    +0.65     n/a          n/a
   global route   -360.39   -132,281.56   -67.92    n/a          145,880, 85%
   detailed route n/a       n/a           n/a       2,086        n/a
   ============== ========= ============= ========= ============ ===============

Global route first stopped with congestion in the channel under lane 1::

   [WARNING GRT-1285] 2713 nets must cross the edge of the area from (174.4, 135.1) to (259.4, 148.2) um, but at these
   settings the router counts 2510 tracks across it, so the route can't finish.

M6 and M7 over the blocks stood nearly empty, since they carry no pins or cells there, so the top now keeps 90% of their tracks for global routing instead of 75%.
Global route then finished without overflow.

After the tree the worst paths are the dispatch links of lanes 2 and 3, whose registers stand in the channel far west of their lanes' pins (-360 ps into lane 3), the restore links from the store's group 3 to lane 0, which run about 370 um (-288 ps), and the evaluator's record buffer into its cost output (-285 ps).
Every register is lined up with the partitions' insides at about 750 ps at SS (run R20), so the 5% derate on that insertion takes about 75 ps from every path that leaves the top's tree for a partition's.

Detailed routing ended the first pass with 17,743 violations and closed to a few hundred.
The repair round on its extraction then added 2,905 hold buffers and 898 others, and the second detailed route, with three rounds that routed again the nets in and beside each violation, ended with 2,086 violations, mostly shorts on M6 and M7 over the store's groups 0 and 1 and in the channel under lanes 0 and 1 (x 100 to 200 um, y 100 to 200 um).
The extraction after it refused the layout::

   [ERROR RCX-0577] 477 faults of the layout; no parasitics are kept.

The database, DEF and netlist were written before the extraction, so the GDS was merged from that DEF with the stage's own command, and the whole sign-off ran on it.

What limits the top
-------------------

The links to the far lanes and groups need repeaters in the channel or a register stage, and the dispatch registers need to stand under their lanes.
A register placed under its lane moved the long wire onto the path from the beat buffer (run R23), so the dispatch path needs one more stage, which is an RTL change.
The hold misses between the top and the partitions come from the same long wires at FF, and their repair buffers crowd the channel where the detailed router already runs short of tracks.
None of these has been tried in a layout yet.

Whole sign-off
--------------

Two whole sign-off runs of the top (``make signoff-ctx_top``) were stopped by the kernel's out-of-memory killer, after about 8 and 7 minutes::

   Out of memory: Killed process 18809 (python3) total-vm:15763700kB, anon-rss:10374848kB

The first ran beside a CI rehearsal whose mutant proofs held two processes of 14.5 GB each, and the second ran alone at the command's default core count, so the top's own mutant proofs and the command's own process together passed the machine's 47 GB.
Before they stopped, the runs passed lock, size, placement, structure, design, bench, grid, macros, equivalence of the routed netlist and coverage.
The first also ran crossings and failed on 537 crossings with no entry, which are now listed (see the pending list for the one that the routed top predates).
Slack, electrical, clocks, routing, DRC, LVS, IR drop, power, gate simulation and mutants of the top have not run yet.
A third run with two cores, beside the CI rehearsal, passed lock, design, grid, placement and equivalence and failed LVS on the router's shorts before the same killer stopped it after 25 minutes::

   FAIL  lvs          6 of 7 items passed, 759 s
           fail shorts: 185 shorts: net2248 to net46453 to net47221 to net49352, _1048_ to net1432 to net2797, ...

A fourth run on one core, alone, reached the timing and electrical checks after 58 minutes and was stopped at the end of the working session, before routing, DRC, IR drop, power, gate simulation and mutants::

   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 54 pins over; worst load_slew77410/A 0.6181 ns (at most 0.32)
           fail port_buffers: 5 ports meet logic with no buffer or pad between: apb_paddr[2], apb_paddr[3], apb_paddr[4], cand_valid, presetn
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        34 of 42 items passed
           fail setup/func/SS: -0.17928 ns (at least 0), u_seq/g_dispatch[2].u_dispatch.out_data[37]$_DFFE_PP_/QN to u_lane2/disp_data[37]; 1190 of 36226 endpoints miss, by 34.69 ns in all
           fail hold/func/FF: -0.031042 ns (at least 0), cand_valid to u_seq/in_head[250]$_DFFE_PP_/D; 144 of 36236 endpoints miss, by 0.9281 ns in all
           fail min_period/func/SS: -0.000108 ns (at least 0), u_lane0/clk; 4 of 4 endpoints miss
   PASS  corners      11 of 11 items passed

Sign-off's own extraction read the routed top although the layout tool's refused it.
Setup misses by 179.3 ps at SS on the dispatch link into lane 2, hold by 33.1 ps at SS and 31.0 ps at FF on the candidate input, whose register sits on the common tree at the long insertion, and the lanes' clock pins miss their minimum pulse by 0.1 ps.
