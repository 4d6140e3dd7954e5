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
``cand_ready`` clears at the first or second ``clk`` edge after ``rst_n`` falls, and ``dec_valid`` three edges after it.
A beat taken at the edge at which ``cand_ready`` clears is dropped, and records taken before ``dec_valid`` clears are whole records.
At power-up both ports are unknown until they clear, so the neighbours must take no transfer at or before the fifth ``clk`` edge of the core reset.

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
The cycle budget assumes that each run of two or more uncoded groups of a transform block is sent in packed beats; sent one group a beat, the reference CTU takes 20,333 cycles (run R49).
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

Each revision is handed off as one folder a level, ``build/handoff/REV/LEVEL/``, where REV is ``a0`` or ``b0``.
Every file is taken from the level's final database, which is ``5_route`` for the partitions and for the top until its ECO stage is in the flow (``FINAL_STAGE_LEVEL``, then ``6_eco`` at the top).

.. table:: hand-off files of one level

   ====================== ==========================================================================
   file                   contents
   ====================== ==========================================================================
   ``LEVEL.gds``          merged layout (``6_final.gds``), the top's with the partitions' own
   ``LEVEL.lef``          abstract with pins and obstructions
   ``LEVEL_ss.lib``       timing model at SS, and likewise ``_tt.lib`` and ``_ff.lib``
   ``LEVEL.v``            routed netlist
   ``LEVEL.spef``         parasitics of the routed database
   ``LEVEL.func.sdc``     constraints of the functional mode, and ``LEVEL.shift.sdc`` of scan shift
   ``manifest.txt``       sha256 and size in bytes of every file above
   ====================== ==========================================================================

``make handoff`` builds the A0 folders of all three levels, and ``make handoff-LEVEL`` one of them.
``make REVISION=b0 handoff`` builds B0's from the databases in ``build/b0/LEVEL/``, which must hold each level's final database, netlist, SPEF and GDS, and the partitions' views.
The block is not signed off, and the README gives its status.

LEF and Liberty are written by the layout tool from the final database and its SPEF, in one session a corner, since a session with several corners gives the fast model the slow clock-to-output.
The partitions' views are those that the top is built on (``make views-LEVEL``).
The top's own (``make views-ctx_top``) are written the same way, from a copy of its functional SDC without ``set_driving_cell``, because the timing model would otherwise count the driver's delay into every arc.

The flow's SDCs source the sign-off command's helper, ``/opt/signoff/sdc.tcl``, which counts the port budgets from the register clock pin nearest the mean clock arrival.
The hand-off SDC stands alone.
It is read on the final database with the SPEF at SS, TT and FF, each helper call is replaced by the ``-reference_pin`` that it picks there, and ``set_propagated_clock [all_clocks]`` takes the place of the ``source`` line.
A second session then reads the hand-off SDC without the helper, and the file is kept only if ``write_sdc`` gives exactly the same constraints in both sessions.
Sign-off picks the pin again in each corner's session, so its budgets can count from another register of the same clock.
In A0 the pins of the hand-off SDCs lie within 0.15 ps of the mean arrival at SS, TT and FF at every level.

GDS XOR
-------

B0 changes metal and vias only, so every layer below V0 must be the same as in A0.
``make xor-LEVEL`` compares ``build/LEVEL/6_final.gds`` with ``build/b0/LEVEL/6_final.gds`` layer by layer with KLayout (``scripts/xor_gds.py``, hierarchical).
It prints the XOR shape count of every layer and datatype, and writes the same table to ``build/xor/LEVEL.txt``.
The target fails if a layer below V0 differs, if a layer is in one file only, or if either file is missing or can't be read.
Layers below V0 are the front end, LIG and LISD, SDT, the threshold implants, the cell boundaries and the die area, and layers that the kit's layer map does not name are held to the same rule.
V0 and every metal and via above it may change, and those that do are listed with their counts.
Labels are not compared.
At the top it takes 5 minutes and 1.5 GB when the files match, and 7 minutes and 1.6 GB when they differ.

Revisions
---------

B0 is a metal-only stepping of A0 that adds a sticky overrun flag at ``STATUS[2]``.
Its pins, outline, base layers and port timing are those of A0, and its lanes and store are A0's.
The earlier bin issue after a restore, which the statement of work also asks of B0, is not in it, because its patch fails the bench (specification, B0 changes).

Software reads ``STATUS[2]`` as 1 once a CTU's cycle count has passed 32,768, or has reached 32,765 to 32,768, and clears it by writing 1 to that bit, as for ``ctu_done``.
The flag stays set until it is cleared, and a CTU that passes 32,768 again after the clear sets it again.
The flag crosses from the core as ``ctu_done`` does, so CTUs that pass 32,768 a few cycles apart never cancel each other's set.
``presetn`` clears it, a core reset leaves it, and on A0 the bit reads 0.
