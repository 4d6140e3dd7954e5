R08 early sign-off of the placed levels
=======================================

``signoff run signoff/LEVEL.toml --early build/LEVEL/2_placed.def`` was run on each placed level.
With the configurations as committed, the lane and the store pass lock, placement (taps), exceptions and constrained, and fail sdc only on entries that the configurations lack::

   fail input_delay/func: cfg_hevc, disp_data[0], disp_data[10] and 197 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.505] ns as written at SS)
   fail driver/func: cfg_hevc, clk, disp_data[0] and 198 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
   note: [[timing.clock]] shift matches no mode

The top stops at once, since its configuration gives no views for the partitions::

   error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (ctx_lane) for instance (u_lane0)

The same runs on configurations with the entries below (kept outside the repository) end in ``SIGNOFF PARTIAL`` with every judged check passed, at all three levels.

.. table:: early sign-off with the added entries

   =========== ====== ========= =========== =========== ====== ================
   level       lock   placement exceptions  constrained sdc    timed endpoints
   =========== ====== ========= =========== =========== ====== ================
   ctx_lane    pass   pass      pass        pass        pass   32,714
   ctx_store   pass   pass      pass        pass        pass   60,766
   ctx_top     pass   pass      pass        pass        pass   71,375
   =========== ====== ========= =========== =========== ====== ================

The entries for a partition (``ctx_lane`` shown; the store's are the same with its name)::

   [files]
   synth = "build/ctx_lane/synth/ctx_lane.v"
   def = "build/ctx_lane/2_placed.def"

   [[mode]]
   name = "func"
   sdc = ["flow/sdc/ctx_lane.func.sdc"]

   [[mode]]
   name = "shift"
   sdc = ["flow/sdc/ctx_lane.shift.sdc"]

   [[timing.port]]
   name = "*"
   input_ns = [0.0, 0.505]
   output_ns = [0.0, 0.505]
   driver = "BUFx4_ASAP7_75t_L"
   load_ff = 3
   modes = ["func"]

   [[timing.port]]
   name = "*"
   input_ns = [0.0, 4.0]
   output_ns = [0.0, 4.0]
   driver = "BUFx4_ASAP7_75t_L"
   load_ff = 3
   modes = ["shift"]

The top takes the same ``[files]`` and modes with its own names, port entries of ``[0.0, 0.34]`` in func (the locked entries for ``cand_``, ``pass_``, ``dec_`` and ``apb_`` bind first) and ``[0.0, 4.0]`` in shift, both with the driver and a load of 5, and the partitions as macros::

   [[macro]]
   name = "ctx_lane"
   lef = "build/ctx_lane/views/ctx_lane.lef"
   lib = { slow = "build/ctx_lane/views/ctx_lane_ss.lib", typical = "build/ctx_lane/views/ctx_lane_tt.lib", fast = "build/ctx_lane/views/ctx_lane_ff.lib" }

The routed DEF and the GDS will replace the placed DEF once routing exists.
Two notes remain at the top: the partitions' ``scan_out`` pins have no arcs in their func views, and ``rst_n`` and ``presetn`` are held only by their bound of one core period.
