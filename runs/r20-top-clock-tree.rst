R20 top clock tree
==================

The top was taken through its clock tree stage (``make cts-ctx_top``) for the first time, on commit 62a060b, whose floorplan has the 131.76 tall store and a die of 300.78.
The store's views now come from its routed database, so both partitions carry their own insertion in their views.

.. table:: partition views at SS

   =========== ============================= ============================= ===================
   view        max_clock_tree_path (ps)      min_clock_tree_path (ps)      clock pin load (fF)
   =========== ============================= ============================= ===================
   ctx_lane    316.4                         150.3                         3.2
   ctx_store   447.6                         244.9                         7.2
   =========== ============================= ============================= ===================

The top was synthesized and placed again for these views and this floorplan.
Placement ends at -172.86 ps (TNS -18,465.44 ps) on 85,075 cells of its own, where R18 ended at -6.15 ps, and all of its worst ends are inside the evaluator, whose registers stand in part along the strip north of the lanes and in the gaps between them (``u_eval.b_record`` to ``u_eval.free_mask``, 1,000 ps of data path).

Clock structure
---------------

The clock port drives a root buffer and two taps beside it.
One tap carries the top's 17,207 registers on ``clk``, and the other the five partition clock pins, and the tree builder builds a tree from each (``clock_tree_synthesis -clk_nets``), with ``pclk`` as a third.
Every register inside a partition then comes at its pin's arrival plus the insertion that its view gives, and the top's registers are lined up with them at SS.
The latest of the six sets the target, and delay cells (``BUFx2_ASAP7_75t_L``, about 18 ps each at SS) are added one at a time at each earlier tap until it comes within 8 ps.
The stage stops if a group ends more than 16 ps off the target after legalization.
The scripts are ``flow/ctx_top/clock_tree.tcl`` and ``flow/ctx_top/clock_groups.tcl``.

.. table:: tree as built (SS)

   =================== ============= ============== ================== =============
   branch              sinks         tree (ps)      delay cells        arrival (ps)
   =================== ============= ============== ================== =============
   top's registers     17,207        353 to 370     17                 697.9 (mean)
   partition pins      5             227 to 355     12 (0 at store)    251 to 389
   ``pclk``            87            76 to 78       none               74.3 (mean)
   =================== ============= ============== ================== =============

The tree has 528 cells, and the store's pin leads the lanes' by 124 to 138 ps, which is the difference of their views' insertion.

Paths that decided the structure
--------------------------------

The plan's trunk along the channel was tried first, with buffers placed from the port down the west column and east along the channel, and a tap beside each partition pin.
With BUFx16f every 60 um it reached the lanes' pins at 192 to 397 ps and the store's at 400 ps at SS, and neither BUFx24 every 80 or 100 um nor BUFx12f every 45 um came under 414 ps.
The tree builder's branch to the same pins runs through the gaps between the lanes and reached the store's pin at 251 ps, so the branch to the partitions is the builder's.
Since the store's registers come 448 ps after its pin, nothing inside the store is clocked before about 700 ps at SS.

In the first of these trunks, of BUFx24 cells 60 um to 150 um apart, lane 0's pin came at 206 ps and the store's at 446 ps, and the store's restore data then missed lane 0 by 548 ps, since it leaves the store 746 ps after the store's pin.
Lining up the insides of all five partitions with the top's registers left those links failing only by their wires (-32 ps to -198 ps before repair), and hold across the partitions' edges at -2.7 ps or better.

.. table:: timing after the tree, before repair (setup and hold at SS)

   ================================================ ========== ============== ===================
   structure                                        WNS (ps)   TNS (ps)       hold TNS at SS (ps)
   ================================================ ========== ============== ===================
   stock tree from the port, R18 placement (*)      -343.97    -135,837.60    n/a
   top at 361 ps, partitions as built               -341.18    -153,129.78    -77,351 (1,161 ends)
   all lined up at 698 ps                           -304.72    -107,096.46    -117,978 (1,100 ends)
   ================================================ ========== ============== ===================

The first row (*) is the stock stage on the R18 placement, read after ``repair_design``, where the tree builder took the lanes' insertion into one tree from the port and built 810 buffers with 1,612 ps to 2,016 ps of insertion, 404 ps of skew and a slew of 4,961 ps at a register.
That run ended in the stage's report, since ``report_tree`` knew only ``clk``, and repair had added 16,113 hold buffers.

The plan hangs the port registers on early taps.
The port budgets count from the mean arrival of the top's registers, and sign-off holds the registers on port paths within 5% of the period of that mean at every corner, so a port register on an early tap fails as soon as the rest of the top is lined up with the partitions.
The port registers therefore stay on the one tree, and their mean arrival is within 6 ps of the top's at both corners.
The cost is the derate on a long insertion: the reference register of the port budgets is taken late and the capturing register early, with no credit for the path they share, so an input port loses up to about 100 ps at SS::

   u_seq/u_eval.b_body[0]$_DFFE_PP_/CLK       749.87  (reference of the input delay, late)
   u_seq/in_head[63]$_DFFE_PP_/CLK           1492.69  (capture, early, 651.0 in its own cycle)
   -74.83   slack (VIOLATED)  cand_valid to u_seq/in_head[63]

Hold at the input ports fails by the same derate and takes most of the stage's hold buffers (``u_pass/stage1``, ``u_seq/in_head`` and ``u_seq/in_next``).

Result
------

.. table:: clock arrivals after repair (ps)

   ============ ======== ======= ============= ============= =========== =========
   group        corner   pins    earliest      latest        mean        spread
   ============ ======== ======= ============= ============= =========== =========
   lane edges   SS       502     645.4         753.4         697.8       13.1
   store edges  SS       47      647.1         747.0         697.9       4.7
   west ports   SS       1,237   646.1         751.9         698.1       9.3
   east ports   SS       675     644.9         750.9         698.8       9.8
   all ``clk``  SS       17,207  644.2         755.3         697.9       16.9
   all ``clk``  FF       17,207  395.8         478.5         436.1       27.0
   ``pclk``     SS       87      68.0          80.9          74.3        2.0
   ============ ======== ======= ============= ============= =========== =========

Earliest and latest include the derates, and spread is that of the midpoints of each pin's early and late arrival.

.. table:: partition pins after repair (ps)

   ========= ======== ======== ============== ============
   pin       SS       FF       inside at SS   top at SS
   ========= ======== ======== ============== ============
   u_lane0   389.0    268.7    705.4          697.9
   u_lane1   375.0    253.2    691.4          697.9
   u_lane2   389.2    257.4    705.6          697.9
   u_lane3   384.0    260.4    700.5          697.9
   u_store   250.8    179.8    698.4          697.9
   ========= ======== ======== ============== ============

.. table:: worst slack between the top's registers and each partition after repair (ps)

   ========= ========== ========== =========== ===========
   block     setup in   hold in    setup out   hold out
   ========= ========== ========== =========== ===========
   u_lane0   257.7      22.9       93.9        18.6
   u_lane1   105.0      120.5      85.9        53.7
   u_lane2   -1.7       143.9      49.0        143.5
   u_lane3   -81.1      144.4      40.4        196.5
   u_store   -35.5      32.0       none        none
   ========= ========== ========== =========== ===========

Repair after the tree took setup at SS from -294.60 ps to -121.26 ps (TNS -97,157.78 ps to -34,982.52 ps) and added 5,274 hold buffers, and hold ends at +1.67 ps at FF and +8.88 ps at SS.
A second call of setup repair and one with the tool's reach setting on left the worst slack where it was (-121.40 ps and -122.70 ps).
The ends that stay are the evaluator's (-121 ps), the candidate inputs (-75 ps to -100 ps), the pixel bus from stage 1 to stage 2 (-115 ps, thirteen BUFx2 and a BUFx3 over 570 um), the store's restore data into lane 3 (-92 ps) and lane 3's dispatch data (-69 ps), whose registers stand in the west column 450 um from its pins.
None of them is a matter of the clock tree.

The run used ``flow/setup.tcl`` with one change, which reads each corner's view of the partitions for that corner.
As committed, the fast corner reads the slow views, whose hold arc at a lane's ``disp_valid`` is 191 ps against 138 ps in the fast view, and whose clock-to-output at ``disp_ready`` is 378 ps against 229 ps.

Left open
---------

The plan's latency caps of about 260 ps and 340 ps for the port registers are not met, and the clock section of the floorplan document still gives them.
The tree builder took 19 s of the stage's 63 s at 8 threads.
Sign-off has not been run on the top after the tree.
