R03 layout check on a bad input
===============================

``scripts/check_layout.py`` was run on a copy of the placed lane in which one register file was turned to R90 (``E`` in DEF).
It failed, as it must::

   FAIL ctx_lane: 74 cells inside a macro keep-out, such as PHY_EDGE_ROW_413_2_Left_761
   FAIL ctx_lane: 1 macros turned, such as g_slot[0].u_slot.u_ram0.u_macro (E)
   2 failures

The exit code was 1.
A path to a DEF that does not exist fails too (``missing ...``), so the check never passes on a layout it could not read.

The first runs on the real lane failed on the chains, because repair had put inverter pairs and buffers between a flop's output and the next scan input.
The check now follows buffers and inverters on the way, and the same lane passes.

The settings part fails the same way when a level's routing layers are set past its limit::

   $ make check-flow LAYERS_ctx_lane=M2-M6
   FAIL ctx_lane: routing layers M2-M6, top layer must be M5
   1 failures

On the real top, the check found 4,579 cells inside the partitions' keep-outs after the pixel stages had been placed before the taps (R06), which was a real fault of the flow.

The link alignment at the top fails when one lane is moved by a single M5 track (48 nm)::

   FAIL ctx_top: 548 cells inside a macro keep-out, such as PHY_EDGE_ROW_1000_4_Left_5725
   FAIL ctx_top: 269 link pins not above their store pins, such as u_lane2/restore_data[0]
   2 failures

On the real top all 1,076 link pins lie straight above their store pins.
