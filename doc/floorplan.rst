Floorplan
=========

Vinnytsia-CTX is laid out in three levels in ASAP7: four copies of the hardened lane ``ctx_lane``, one hardened store ``ctx_store``, and the top ``ctx_top``, which places them as blocks beside its own cells.
The die is 631.152 by 302.94 um.
The lanes stand in a row along the north and the store lies along the south, with one macro group under each lane.
Each store group has its own slices of the four lanes' save and restore links as pins over it, so the top carries each link bit from its lane across the 11.88 um channel to its group, spreading them over the store on M6.
All sizes below are in um, times in ps and loads in fF.
The block origins sit on multiples of 0.432 um in x, the common pitch of the placement sites (0.054) and of the M5 tracks (0.048), and on rows (0.27) in y, so that the blocks' pins and rows line up with the top's.

Top
---

.. table:: block positions in the top

   =========== ============= ====================== ====================
   instance    block         origin (x, y)          size
   =========== ============= ====================== ====================
   ``u_lane0`` ``ctx_lane``  99.36, 146.88          120.096 x 149.04
   ``u_lane1`` ``ctx_lane``  225.504, 146.88        120.096 x 149.04
   ``u_lane2`` ``ctx_lane``  351.648, 146.88        120.096 x 149.04
   ``u_lane3`` ``ctx_lane``  477.792, 146.88        120.096 x 149.04
   ``u_store`` ``ctx_store`` 113.616, 4.32          470.016 x 131.76
   =========== ============= ====================== ====================

Every block is placed in R0.
The lanes are 126.144 apart, which leaves gaps of 6.048 between them for the repeaters of the pixel bus.
The store is centred under the lane row.

The top's own cells fill the rest of the core, which is the die less 1.08 at each edge.

.. table:: areas of the top's own cells

   ============== ========================================== ===================================================
   area           extent                                     contents
   ============== ========================================== ===================================================
   west column    x below 99.36 (113.616 beside the store)   sequencer with its beat pool and evaluator, APB
                                                             registers, reset synchronizers, candidate capture
                                                             registers, first pixel stage
   channel        y from 136.08 to 146.88                    the sequencer's record register at the west end,
                                                             three decision stages, result registers of each
                                                             lane, ``cfg_`` and ``init_`` registers, repeaters
   east column    x above 597.888                            east buffer and port registers of the decision
                                                             path, second pixel stage
   ============== ========================================== ===================================================

The placer is held to these areas by timing alone, since the detailed placer treats every region as a fence.
The exceptions are the registers at the ports and on the decision path, which are placed by hand and set firm before placement, and soft blockages that keep the sequencer out of the channel and the east column during global placement.
The two stages of the reference-pixel bus are placed beside their pins and set firm before placement: bit i of the first stage stands in the row of ``pass_in[i]``, 2.16 from the west core edge, and bit i of the second stage in the row of ``pass_out[i]`` at the east edge.
Where two bits fall into one row, the second takes a column 1.62 further in.
The stage-to-stage wire then runs the whole width of the die and is repaired with buffers in the gaps between lanes.
The dispatch bus leaves the sequencer's bus register in the west column for lane 0's west edge and passes from lane to lane straight across the gaps on M4, so no dispatch wire crosses the channel.
The lanes stand at y = 146.88, a multiple of both the row height and 2.16, so that the lanes' M4 tracks, on which the bus pins lie, are also the top's.

The decision record runs from the sequencer's record register at the channel's west end (x = 99.36) through three stages at x = 240, 400 and 560 to the east buffer beside the ``dec_`` pins, and its credits and the CTU's end return through the same stages (:doc:`spec`, section Decision path).
Each stage puts bit i of the record into the same channel row, so that the wires between stages run along the channel, and takes every other row and four columns with a free spot between them.
Two full columns of flops at x = 240 left three shorts on M4 among the channel's wires, which the router could not clear.
Each port register stands in the row of its ``dec_`` pin at the east edge, as the pixel stages do, and the nine entries of the east buffer for that bit stand behind it towards the west, inside the east column.
The candidate capture registers and the ``cand_ready`` register stand in the rows of their ``cand_`` pins at the west edge.
A flop whose spot holds a tap or another flop takes the nearest free spot in its row, or in the nearest row with one.

Global placement put the evaluator's node contexts and record buffer into the east column (5,748 of its registers, and 5,600 on the first revised top of run R38), which would send a record from there to the channel's west end and back.
Kept out of the east column, the record buffer spread along the channel instead, out to x = 554.
Soft blockages therefore cover the east column and the gap east of the store, except the rows of the decision port and 10 um either side, where the port's own logic stands, and the channel east of the store's west edge.
They hold during global placement alone and go with the blockages over the strips, so repeaters, spare cells and the repair can still use those rows.
The sequencer then fills the west column, as the area table intends, and the record buffer stands within about 90 of the record register (run R39).

.. table:: spans of the decision path (um, Manhattan between cell origins, placed top of run R39)

   ===================================== ========================================= =========
   from                                  to                                        longest
   ===================================== ========================================= =========
   record buffer                         record register (x = 99.36)               88
   record register                       stage 1 (x = 240)                         142
   stage 1                               stage 2 (x = 400)                         161
   stage 2                               stage 3 (x = 560)                         162
   stage 3                               east buffer entries                       173
   stage 3                               port registers, a record going straight   175
   port's return register                stage 3                                   132
   stage 1                               credit count                              172
   ===================================== ========================================= =========

The stages split the 460 um from the channel's west end to x = 560 evenly, and the last span reaches down the east column to the pin rows.
With two stages the spans would be about 230 um along the channel and the last one over 250 um to the pin rows.

Lane
----

A lane is 120.096 by 149.04.
It is split into ``SLOTS`` columns of 30.024, one a slot.
Each column holds the slot's two ``fakeregfile_128x64`` (8.36 by 33.6) at its north end, the lower-numbered one (``u_ram0``) in MY on the west and ``u_ram1`` in R0 on the east, so that both pin edges face the 13.304 strip of the slot's logic between them.
Neighbouring columns put their macros back to back.
The macros' tops sit 0.15 below the north edge, on the row grid.
``lane_xfer`` is left to the placer, which draws it to the link pins on the south edge.
The bus register stands in a column at the middle of the lane, each bit in the row of its pins, and is set firm before placement, so that it draws no slot's beat buffers towards an edge.
The strips between a slot's macros hold no cells, since every net of the macros' pin edges passes through them.
With cells there and the bus register beside the west pins, global route overflowed on 791 edges under the macro row; with both changes it overflows on 202, about as before the bus.
The four rows along the south edge (1.08) carry no cells, so the pins there stay reachable.

Store
-----

The store is 470.016 by 131.76 and holds four groups of four ``fakeram7_64x256`` (33.25 by 46.8).
The groups share the width evenly, so group z is centred at x = 58.752 + 117.504 z in the store (rounded to the 0.432 grid), within 13 of the centre of lane z.
Its north pair stands at y = 83.7 with the west macro in MY and the east one in R0, and its south pair at y = 0 with R180 on the west and MX on the east.
All four pin edges face a vertical strip of 30.24 between the pairs.
The strip carries about 780 nets from the macros' pin edges to the band (the shared write word, the four read words, addresses and enables), and soft placement blockages keep the group's logic out of it.
The band of 36.9 between the north and south pairs holds that logic, and the gaps of about 21 between the groups take what the band cannot.
The four rows under the north edge carry no cells.

Macro placement rules
---------------------

Both macros have every signal pin on the west edge on M4, the horizontal layer, so they are placed only in R0, MY, MX or R180.
Every macro keeps a keep-out of 1.08 (20 sites) to its sides and 0.54 (two rows) above and below, where rows are cut.
Rows beside the lane's macros are under 14 long, so each still gets a tap at its ends.

Derivation of the main sizes
----------------------------

.. table:: main sizes

   ===================== =========== ================================================================================
   size                  value       derivation
   ===================== =========== ================================================================================
   slot column           30.024      2 x 8.36 (macros) + 13.304 (strip); 11.144 of the strip is placeable after keep-outs
   lane width            120.096     4 columns of 30.024, on the 0.432 grid
   lane height           149.04      552 rows: 1.08 of pin rows, 114.21 of logic below the macros, 33.6 + 0.15 of macros.
                                     The 548 rows of the core hold the routed lane at 62% (below)
   strip                 30.24       about 780 nets leave a strip at its band end, on about 48 vertical tracks a um (M3 and M5), half used
   group width           96.74       2 x 33.25 + 30.24
   store width           470.016     1,088 steps of 0.432. The routed store needs 461.26 at 56% (below), but at 460.512 the
                                     middle gap under the 136 link control pins shrank from 20.8 to 18.2 and the top's
                                     detailed route stopped with 1,129 violations in the channel (run R41), so the store keeps
                                     its former width, at 55.0% routed
   store height          131.76      2 x 46.8 + 36.9 (band) + 0.18 to the row grid + 1.08 (pin rows); with a band of 26.1 global route overflowed by 5,300
   channel               10.8        40 rows: the result registers, decision stages, repeaters and spare cells; the lanes' y is a multiple of 2.16
   die height            302.94      4.32 + 131.76 (store) + 10.8 + 149.04 (lanes) + 7.02
   west column           99.36       the sequencer with its 48-beat pool synthesizes to 16,205 um2 of cells; with about 20% of repair
                                     and clock cells, at 65% it needs about 29,900 um2, which 99.36 x 300.78 and the 14.256 beside the store give
   die width             631.152     99.36 (west) + 3 x 126.144 + 120.096 (lanes) + 33.264 (east)
   ===================== =========== ================================================================================

Partition outlines
~~~~~~~~~~~~~~~~~~

The lane's width is set by its slot columns and the store's height by its macro pairs and band, so each partition is sized in its other dimension.
The outline is chosen so that the routed cells and macros fill the target share of the core, which is the extent of the rows (the die less the four pin rows).
The cell area is that of the synthesized netlist at the cells' LEF sizes, together with what the flow adds to it.
That addition was measured on the lane and the store routed from the same netlists at their former outlines (run R37), by comparing each routed cell with the netlist.
Synthesis reports the same cell areas, but its totals (9,433.8 and 30,616.8 um2) count the macros by their Liberty areas, which are smaller than their outlines.

.. table:: partition outlines from the routed cell area (areas in um2)

   ============================================= ================== ==================
   item                                          ``ctx_lane``       ``ctx_store``
   ============================================= ================== ==================
   synthesized cells                             7,232.3            6,338.2
   flops swapped for their scan twins            +636.5             +953.4
   taps and end caps                             +77.9              +248.3
   spare clusters                                +203.4             +201.8
   clock tree                                    +103.5             +108.9
   hold buffers                                  +272.2             +628.3
   other repair and port buffers, less removals  +243.3             +378.9
   routed cells                                  8,769.1 (+21.3%)   8,857.7 (+39.8%)
   macros                                        2,247.2            24,897.6
   target                                        62%                56%
   core at the target                            17,768             60,277
   core                                          120.096 x 147.96   461.26 x 130.68 (470.016 x 130.68 built)
   outline                                       120.096 x 149.04   470.016 x 131.76
   ============================================= ================== ==================

Taps scale with the core rather than the cells, but they are too small a share for the difference to matter.
The store's addition is the larger because its registers are a larger share of its cells and its memory inputs need hold buffers.

.. table:: utilization (cells and macros over the core, without fill and decap cells)

   =========== ======== ============================================= ==============
   level       target   placed                                        routed
   =========== ======== ============================================= ==============
   ctx_lane    62%      59.5%                                         62.0%
   ctx_store   56%      54.8%                                         55.7%
   ctx_top     (blocks) 84.8%, of which 77 points are the blocks      82% (run R38)
   =========== ======== ============================================= ==============

A placed partition reads lower than the routed one by the clock tree and the repair that follow placement.
The store routed at its new outline with 250 um2 fewer hold buffers than at its former one, so it came in under its target (run R40).
The layout check holds each partition's die to its outline, and its utilization on a placed or a routed DEF from 4 points under its target to 1 point over it.

Pins
----

.. table:: pin plan

   =========== ======= ========== ===================================================================
   level       edge    layer      ports
   =========== ======= ========== ===================================================================
   ctx_lane    south   M5         links in the middle, results and chain 0 at 3 to 28,
                                  clock, reset, ``cfg_hevc``, ``cfg_lane``, scan control and chain 1 at 92 to 117
   ctx_lane    west    M4         ``disp_valid``, ``disp_data``, ``disp_credit``, from south to north at a pitch of
                                  0.288, centred on the logic below the macros
   ctx_lane    east    M4         ``disp_out_valid``, ``disp_out_data``, ``disp_credit_in``, each at the height of its
                                  west partner
   ctx_store   north   M5         each group's link slices over that group, the lanes' link control in the middle,
                                  ``init_`` and chain 0 at 1 to 13,
                                  clock, reset, scan control and chain 1 at 449 to 460
   ctx_top     west    M6         ``pass_in``, bit i at y = 150.96 + 0.256 i
   ctx_top     west    M4         ``cand_``, y from 10 to 120
   ctx_top     east    M6         ``pass_out``, at the same heights as ``pass_in``
   ctx_top     east    M4         ``dec_``, y from 10 to 120
   ctx_top     north   M5         APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``, scan, x from 2 to 41
   =========== ======= ========== ===================================================================

The link pins of a lane are listed in one order (request, table, valid, the 128 data bits of the restore link, then request, table, grant, valid and data of the save link), 269 pins at a pitch of 0.192 (four M5 tracks), centred on the lane's centre.
The store places over group g the 32-bit slices of group g of the restore and save links of lanes 0 to 3 from west to east, 256 pins at a pitch of 0.336, centred on the group.
The window is 86 wide, so the link wires come down over the macros on M5 rather than through the strip.
The four lanes' requests, tables, valids and grants (48 pins at 0.192) sit over the middle of the store, in the gap between groups 1 and 2, since they serve the store's shared control and the gap is free of macros.
No link bit then crosses another group inside the store, where only the band carries horizontal wires.
At the top a quarter of the link bits drop nearly straight through the channel, and the rest run along it or over the store on M6 to their group, with the longest (lane 0 to group 3) about 370 long.

Power
-----

.. table:: power grid

   ========== ============ ========= ========= ======= ======== ================================
   level      layer        width     spacing   pitch   offset   use
   ========== ============ ========= ========= ======= ======== ================================
   partition  M1, M2       0.018               0.54    0        rails
   partition  M5           0.12      0.072     2.7     1.5      straps and supply pins
   top        M1, M2       0.018               0.54    0        rails
   top        M5           0.12      0.072     5.4     1.5      straps of the top's own rows
   top        M6           0.288     0.096     5.4     1.0      straps over the whole die
   top        M7           0.544     0.128     10.8    2.0      straps over the whole die, pins
   ========== ============ ========= ========= ======= ======== ================================

In the partitions the M5 straps run on over the macros and drop onto their M4 supply pins.
At the top the M6 straps drop onto the partitions' M5 pins, and the top's own rails reach M6 through short M5 straps that stop at the partitions, since M2 and M6 run alike.
The vias between M6 and M7 use a cut pitch of 0.078, because the default arrays stand 34 nm apart against the 45 nm rule.
Partitions route on M2 to M5 and the top on M2 to M7.

Clocks
------

``clk`` enters at the north-west and drives a root buffer with two taps beside it.
One tap feeds the partitions' clock pins, which sit on the lanes' south edges (x from 92 to 117 in each lane) and at the east end of the store's north edge, through a tree of the builder's own that runs through the gaps between the lanes.
The other feeds a tree over all of the top's own registers.
Every register inside a partition comes at its pin's arrival plus the insertion of its view (316 at SS in the lane, 448 in the store), and the top's registers and the six branches are lined up at the latest of them, about 698 at SS, with delay cells added at the earlier taps (``flow/ctx_top/clock_tree.tcl``).
The store's pin therefore leads the lanes' by the difference of their views.
``pclk`` is a small tree of its own in the west column.
The top's clock nets are routed on M4 to M7, because the trees are balanced on M5's resistance, and with leaves on M2 and M3 the arrivals of the top's registers spread by 113 at global route instead of 23 after the tree (run R26).

The plan hung the top's port registers on early taps with latency caps of about 260 in the west column and 340 in the east, because a balanced ``cand_ready`` would miss its budget counted from the clock port.
The port budgets count from the mean arrival of the top's registers, and sign-off holds the registers on port paths within 5% of the period of that mean, so an early tap fails as soon as the top is lined up with the partitions.
The port registers therefore stay on the common tree, within 6 of the top's mean at both corners, and the cost is the derate on the long insertion, up to about 100 at SS on the input ports (run R20).
A plain trunk along the channel, which the plan gave, reached the store's pin at 400 at best, against 251 for the builder's branch through the gaps, and was dropped.

Partition clock trees
~~~~~~~~~~~~~~~~~~~~~

Each partition's tree is built from its clock pin after placement, with wires estimated by the extraction rules, and its buffers are held fixed through every later repair.
The macros get their lead from the tree builder: their clock pins carry a latency of -140 at SS while the tree is built, and the builder turns it into skew, mostly by making the register tree later.
The lead is judged at FF against the earliest register that reaches each macro through at most four gates, as the macro's late arrival against that register's early one.
The clock tree stage stops when a macro leads by less than 30, and the routed stage lists those under 30.

.. table:: macro lead at FF on the store's placement against the latency given at SS

   ============ =============
   latency      lead at FF
   ============ =============
   -80          -10 to 6
   -110         24 to 32
   -140         36 to 51
   -160         51 to 62
   ============ =============

A branch of its own from the clock pin reached the lane's register files 32 ahead, but came 59 late at the store's west groups, which lie 400 from the pin, so both partitions take the builder's lead.
At SS the lead is about 40 larger than at FF, and costs setup into the macros there.

.. table:: partition clock trees as built (mean insertion, skew between the earliest early and the latest late arrival)

   =========== ============= ============ ========= ============ ========= ============
   level       stage         insertion SS skew SS   insertion FF skew FF   macro lead
   =========== ============= ============ ========= ============ ========= ============
   ctx_lane    routed        297.8        76.1      194.4        50.6      11.0 to 56.9
   ctx_store   clock tree    405.0        72.0      272.2        59.4      36.1 to 50.9
   =========== ============= ============ ========= ============ ========= ============

The midpoints of the routed lane's register arrivals spread by 33.2 at SS and 23.4 at FF.
Routing made the clock nets of slots 0 and 3 up to 41 later than estimated, so four of the lane's register files lead by less than 30 there, with hold met.
The two insertion delays differ by 107 at SS, inside the 163.3 that the port budgets leave for the latency difference between blocks and the top's trunk.

Scan
----

Every flop is swapped for its scan twin after the floorplan, and chains are stitched by location after global placement.
A partition has two chains on ``clk``: chain 0 through the western half of its flops and chain 1 through the eastern half, each a serpentine through columns 10 wide that starts at the end nearer its scan input.
The top has chain 10 through its ``clk`` flops and chain 11 through its ``pclk`` flops, and passes chains 0 to 9 through the lanes and the store.
Each scan output is driven through an AND with ``scan_en``, so it is low in ``func``.

Spare cells
-----------

Spare cells are placed after global placement, before the chains are stitched, as clusters of 27 cells named ``spare_<cluster>_<cell>``.
A cluster holds four ``SDFHx1`` scan flops and 23 RVT gates: two ``INVx1``, ``BUFx2``, two each of ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XNOR2x1`` and ``AO21x1``, and one each of ``NAND3x1``, ``NOR3x1``, ``AND4x1``, ``OR4x1``, ``XOR2x1``, ``OA21x2``, ``AO22x1`` and ``AO222x2``.
The gates' inputs are tied to the cluster's ``TIELOx1``, and the gates are held from repair.
The flops have their data input tied low, their clock on the level's clock net and their scan enable on ``scan_en``, so the tree builder hangs them on existing leaves and the stitch puts them on the chains.
At the top, clusters in the west column and the channel put two of their four flops on ``pclk``.

The mix follows the two B0 gate lists in the specification.
The kit has no multiplexer cell, so a four-way select of the restored slot's word is built from ``AO222`` and ``AO21``.

Each level gets as many clusters as a share of its cell area at global placement needs (2.4% in the lane and at the top, 3.1% in the store), or as many as keep every point of its rows within 40 of a cluster, whichever is more.
The margin over 2% covers the cell area that the tree and repair add later (5% in the lane, 12% in the store, whose memory inputs take over 3,000 hold buffers) and, in the store, the clusters without flops in the gaps between groups, whose rows are under 20 long. With 2.4% the store's routed share was 1.73% (run R25).
The grid keeps 10 from macros and blocks, because clusters in the lane's strips between register files left router violations at the strips' corners.
Clusters needed only for the 40 reach go into the free rows that remain (the channel, the gaps between lanes and the strips along the top's edges).

.. table:: spare clusters at placement (run R22)

   =========== ============= ================ ================ ========== ============
   level       cell area     clusters (area)  clusters (reach) clusters   spare share
   =========== ============= ================ ================ ========== ============
   ctx_lane    7,345.9       45               13               45         2.40%
   ctx_store   7,444.9       46               39               46         2.43%
   ctx_top     12,068.6      74               59               74         2.29%
   =========== ============= ================ ================ ========== ============

``scripts/check_spares.py`` holds a placed or routed DEF to the share, the 40 reach (rows sampled every 2), the ties and the flops' clocks and chains.
After routing, the lane's spares are 2.22% of its cell area (168 flops, farthest row point 32.8 from a cluster) and the store's 2.42% with the 3.1% share (60 clusters, 136 flops, 30.6), from ``make spares-routed-LEVEL`` on the builds of runs R24 and R25.

The B0 overrun flag (:doc:`spec`, section B0 changes) takes its 26 gates from six clusters of the top, ``spare_35``, ``spare_38``, ``spare_48``, ``spare_60``, ``spare_61`` and ``spare_62``, all in the west column between x = 50 and 91, beside the sequencer's CTU counters and the APB registers.
``flow/b0_eco.tcl`` gives each gate of ``eco/b0_top_gates.v`` the unused spare of its cell that lies nearest its connections, by the sum of Manhattan distances to its A0 pins and to the other gates.
A flop takes only a spare whose clock comes from the gate's clock port through buffers and an even number of inverters, so never a gated leaf.
The counter terms, the pending set and the toggle gather in ``spare_61`` and its neighbours around the counters, the synchronizer's second stage, the seen copy and its return in ``spare_35``, and the sticky bit and the read of ``STATUS[2]`` in ``spare_38`` near the read data register.
``make b0-eco-ctx_top`` builds the B0 top this way, routes only the changed nets again, and stops if any cell differs from A0 in place, orientation or master, or if the list has more than 30 gates.
The eight flops are renamed to the registers of the patched RTL that they hold (``u_regs/overrun_sticky_n``, for example), so that the equivalence checks pair them by name, and the table gives each gate by that name.
The farthest connection in the table is the Manhattan distance from the gate to the farthest A0 pin or gate that it connects to.
The longest are the toggle's reset input from the APB reset synchronizer (81.0) and the change of the seen copy to the sticky bit's next state (71.1, on ``pclk``).
Counter 2's next state comes latest, so counters 2 and 3 reach the pending flop through one ``AO22`` and the ``OR2``, and the two others through the ``AO222``.
The layout tool reads +9.33 ps of setup at SS and +14.56 ps of hold at FF through the new gates.

.. table:: B0 overrun gates on the top's spares

   =========================== ======== ========= ================ ===================
   gate                        cell     cluster   spare            farthest connection
   =========================== ======== ========= ================ ===================
   u_near0                     AND4x1   spare_61  spare_61_and40   5.72
   u_near1                     AND4x1   spare_60  spare_60_and40   23.95
   u_near2                     AND4x1   spare_62  spare_62_and40   24.57
   u_near3                     AND4x1   spare_48  spare_48_and40   31.54
   u_kept                      NOR2x1   spare_61  spare_61_nor1    1.70
   u_due01                     AO222x2  spare_61  spare_61_ao2220  23.95
   u_due23                     AO22x1   spare_61  spare_61_ao220   23.71
   u_pending_next              OR2x2    spare_61  spare_61_or0     2.51
   u_regs/overrun_pending      SDFHx1   spare_61  spare_61_flop0   2.51
   u_match                     XOR2x1   spare_61  spare_61_xor0    15.66
   u_hold                      AND2x2   spare_61  spare_61_and0    17.50
   u_toggle_flip               XOR2x1   spare_48  spare_48_xor0    17.50
   u_toggle_next               NOR2x1   spare_48  spare_48_nor1    81.03
   u_regs/overrun_toggle       SDFHx1   spare_61  spare_61_flop2   15.96
   u_regs/overrun_sync_n       SDFHx1   spare_61  spare_61_flop1   33.16
   u_regs/overrun_sync         SDFHx1   spare_35  spare_35_flop3   33.16
   u_regs/overrun_seen_n       SDFHx1   spare_35  spare_35_flop1   1.92
   u_regs/overrun_return       SDFHx1   spare_35  spare_35_flop0   20.63
   u_regs/overrun_return_n     SDFHx1   spare_48  spare_48_flop0   20.63
   u_set_n                     XOR2x1   spare_35  spare_35_xor0    71.06
   u_status_read               AND4x1   spare_38  spare_38_and40   12.47
   u_clear_n                   NAND3x1  spare_38  spare_38_nand30  38.45
   u_keep_n                    NAND2x1  spare_38  spare_38_nand0   2.46
   u_sticky_next               AO21x1   spare_38  spare_38_ao211   71.06
   u_regs/overrun_sticky_n     SDFHx1   spare_38  spare_38_flop3   2.46
   u_read                      OR2x2    spare_38  spare_38_or0     14.31
   =========================== ======== ========= ================ ===================

Constraints
-----------

The constraints stand in ``flow/sdc/LEVEL.MODE.sdc``, one file a level and mode.
Every level uses a setup uncertainty of 25 and a hold uncertainty of 8, and derates of 5% early and late on cells and nets.
Both macros have a typical Liberty only, so their delays carry 10% either way, and their setup and hold checks grow by 10%.
Inputs, clocks included, are driven by ``BUFx4_ASAP7_75t_L``.
Outputs carry 3 at the partitions (12 of channel wire and one input pin) and 5 at the top.
The partitions' views are written without the driving cell, so that its delay does not enter their arcs.
They are also written with ``scan_en`` free, so that each chain output keeps its arc from ``clk`` for the top's shift mode. In ``func`` the top holds those partition outputs at 0, as the partitions' gates do.

Top port budgets
~~~~~~~~~~~~~~~~

The budgets count from the mean clock arrival at the registers.

.. table:: top port budgets in func

   ================================ ======= ========== ========== ==========
   ports                            clock   input max  output max min
   ================================ ======= ========== ========== ==========
   ``cand_``                        clk     460        460        0
   ``pass_``                        clk     380        380        0
   ``dec_``                         clk     340        340        0
   ``apb_``                         pclk    4000       4000       0
   ``scan_in``, ``scan_out`` 0-10   clk     420        420        0
   ``scan_in``, ``scan_out`` 11     pclk    5000       5000       0
   ================================ ======= ========== ========== ==========

In ``shift`` every port has 4000 on its clock, and chain 11 runs on ``pclk``.
In ``func`` the scan ports are idle, since ``scan_en`` is 0 there, and they keep half a period so that every port has a delay in both modes.
``rst_n`` and ``presetn`` assert asynchronously, so each keeps only a bound of 841.7, without clock latency and without a hold check.
The crossings between ``clk`` and ``pclk`` have the same bound in both directions.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is driven or captured by a register, and the register at the far end is in the channel or in the other partition.
A port path across the channel therefore has two halves inside blocks, the channel wire, the latency difference between the two blocks and the uncertainty.

.. table:: budget of one cycle across the channel

   ========================================= ========
   part                                      ps
   ========================================= ========
   period                                    841.7
   uncertainty                               25
   inside the driving block                  311.7
   inside the capturing block                311.7
   channel wire (11.88 on M5, one buffer)    30
   latency difference between blocks         163.3
   ========================================= ========

Each partition port therefore gets 505 (60% of the period) as its outside delay, in both directions, with a minimum of 0.
The 163.3 left for the latency difference covers the difference between a lane's and the store's insertion delay and the top's trunk to the two pins.
In ``shift`` every partition port has 4000.
