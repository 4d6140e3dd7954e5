Integration notes
=================

Vinnytsia-CTX is delivered as one hard block, ``ctx_top``, of 631.152 by 302.94 um in ASAP7.
An 8K30 encoder carries two of them, one in each encoder pipeline.
This chapter gives what the chip needs to place, connect, time, power and test the block.
The ports and registers are specified in :doc:`interface`, the function in :doc:`spec`, and the layout in :doc:`floorplan`.

Placement and pins
------------------

The block is placed in R0, so that its west edge faces motion estimation and its east edge the loop filter.
Candidates and the reference-pixel bus enter on the west edge, decisions and the pixel bus leave on the east edge, and APB, clocks, resets and scan sit on the north edge above the west column.
The pixel bus uses M6 pins at the same heights on both edges, so the chip can route it straight through.
The block's own routing reaches M7, and its supply straps lie on M6 and M7 over the whole die.
The chip's grid above must connect to the M7 straps at its own pitch.

Clocks and resets
-----------------

.. table:: clocks at the block's pins

   ========= ========== ========= =====================================================
   clock     func       shift     note
   ========= ========== ========= =====================================================
   ``clk``   841.7 ps   10 ns     the 8K30 pixel clock; every port but APB is on it
   ``pclk``  10 ns      10 ns     APB only, asynchronous to ``clk``
   ========= ========== ========= =====================================================

Both resets may be asserted at any time, asynchronously, and are released synchronously inside the block.
``rst_n`` must stay low for at least 8 ``clk`` cycles and ``presetn`` for at least 2 ``pclk`` cycles.
After a core reset, software must write the 512 initial context states again before the next CTU.
``pass_out`` keeps following ``pass_in`` through either reset.
``cand_ready`` clears at the first ``clk`` edge of a core reset and ``dec_valid`` at the fourth.
A beat taken at the first edge is dropped, and records taken before ``dec_valid`` clears are whole records.
At power-up both ports are unknown until they clear, so the neighbours must take no transfer before the fourth ``clk`` edge of the core reset.

Timing budgets
--------------

The budgets count from the mean clock arrival at the block's port registers.

.. table:: port budgets in func

   ========================== ======= ===================================
   ports                      clock   outside the block (input and output)
   ========================== ======= ===================================
   ``cand_``                  clk     460 ps
   ``pass_``                  clk     380 ps
   ``dec_``                   clk     340 ps
   ``apb_``                   pclk    4 ns
   ========================== ======= ===================================

``pass_out`` is ``pass_in`` two ``clk`` cycles later, with no reset and no enable.

Neighbour rules
---------------

The RDOQ stage must send a CTU as the depth-first walk that :doc:`interface` describes, and keep its three rules on the order of beats.
The block may hold ``cand_ready`` low for as long as it needs while those rules are kept, and it never deadlocks under them.
The decision port must be drained for the walk to go on.

Power
-----

The supply nets are ``VDD`` and ``VSS``.
Static IR drop is shared as 2.0% for the top level and 1.0% inside each partition, 3% in all, with 2.0 mW for each ``fakeregfile_128x64`` and 3.5 mW for each ``fakeram7_64x256``.
The memories' Liberty is typical only, so every power and timing figure that rests on them is an estimate.

Test
----

The block has twelve scan chains: chains 0 to 7 through the lanes (two a lane), 8 and 9 through the store, 10 through the top's ``clk`` registers and 11 through its ``pclk`` registers.
In shift, ``scan_en`` and ``test_mode`` are 1, and both clocks run at 100 MHz; ``test_mode`` opens every slot's clock gate.
The six reset synchronizer flops are not on any chain.
In func, ``scan_en`` and ``test_mode`` must be 0, and every ``scan_out`` is then low.

Hand-off views
--------------

``make`` builds from a clean checkout the gate netlist and SDC of each level, and LEF and Liberty (SS, TT and FF) of the two partitions.
The lane is routed, with its SPEF, GDS and views from the routed database; the store and the top stop at placement, since the store's global route overflows.
The block is not signed off, and the README gives its status.

Revisions
---------

B0 is a metal-only stepping of A0 that adds a sticky overrun flag at ``STATUS[2]`` and an earlier bin issue after a restore inside the lanes.
Its pins, outline, base layers and port timing are those of A0.
