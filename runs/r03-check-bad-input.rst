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
