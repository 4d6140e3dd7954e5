R06 top, pixel stages beside their pins
=======================================

Without regions the placer put both stages of the reference-pixel bus in the west column, next to the sequencer, and each ``pass_out`` bit ran 530 um from its register to the east edge::

   Startpoint: u_pass/stage2[42]$_DFF_P_
   Endpoint: pass_out[42] (output port clocked by clk)
   u_pass/stage2[42]$_DFF_P_/QN at (35.7, 157.1)  66.90
   u_pass/rebuffer7348/Y at (572.2, 149.6)        615.79
   -179.94   slack (VIOLATED)

Fix.
``flow/ctx_top/fixed_cells.tcl`` places bit i of the first stage in the row of ``pass_in[i]`` 2.16 from the west core edge and bit i of the second stage in the row of ``pass_out[i]`` at the east edge, and sets them firm.
The first try placed them before the taps, and tapcell then left every row with a placed cell uncut (ODB-0386), so the partitions lost their keep-outs; the layout check caught it with 4,579 cells inside the keep-outs.
They are now placed after the taps.

.. table:: before and after

   ============================================ ========= ============== ============ ==============
   run                                          WNS (ps)  TNS (ps)       pass_ fails  keep-out cells
   ============================================ ========= ============== ============ ==============
   stages free                                  -342.82   -496,123.79    13           0
   stages firm, placed before the taps          -457.52   -1,587,586.32  0            4,579
   stages firm, placed after the taps           -401.09   -938,873.01    0            0
   ============================================ ========= ============== ============ ==============

The sequencer's RTL and the top's constraints changed between these runs too, so only the last two columns compare directly.
The port paths of the bus now meet their 380 ps.
The stage-to-stage wire then crossed the die in one cycle and missed by up to 119 ps, because timing repair buffered it in too few places.
``repair_design -max_wire_length 120`` buffers every wire over 120 um, which puts repeaters in the gaps between the lanes and over the channel.
On the same floorplan database it cleared every ``u_pass`` end (WNS -410.67 ps against -401.09, within the noise of the evaluator's paths), so the flow now uses it at every level.
