R16 lane routed
===============

The lane was taken from its placement through the clock tree, global route, detailed route and the GDS merge with ``make final-ctx_lane``, and its views were written from the routed database.
Timing after routing is read from the stage's own extraction, read back as SPEF for SS and FF, which is also what the views use.

.. table:: lane by stage (setup at SS, hold at FF, after the stage's repair)

   ============== ========= ========= ========== ============== ============ ====================
   stage          WNS (ps)  TNS (ps)  hold (ps)  overflow       violations   area (um2), use
   ============== ========= ========= ========== ============== ============ ====================
   placement      +35.88    0         -8.09      0.0986 (gpl)   n/a          9,714, 55.5%
   clock tree     +14.61    0         +6.59      n/a            n/a          9,907, 57%
   global route   +0.26     0         +14.99     0              n/a          10,032, 57%
   detailed route +5.14     0         +12.37     0              0            10,034, 57%
   ============== ========= ========= ========== ============== ============ ====================

Global route ends with 43 gcell edges over the adjusted capacity of 0.25, each with free tracks left, so nothing overflows.
The detailed router closed in one run, and the repair round on extracted wires (two buffers on the scan enable tree, 32 hold buffers) routed again without violations.
The GDS holds 228 cells under ``ctx_lane``, every standard cell as an instance of the kit's layout, and the register files as empty cells that sign-off takes as black boxes.

Cause and fix of the deciding runs
----------------------------------

The first routed reports read +16 ps to +21 ps of setup and a clock 60 ps faster than at global route.
The layout tool's extraction reaches the timer only through SPEF, so those reports had timed the routed lane without any wire.
The routing stage now writes the extraction as ``5_route.spef``, reads it back for each corner and times and repairs from it, and the views read the same file.

The first sign-off run on the routed lane passed slack (setup +11.19 ps, hold +12.87 ps), clocks, routing, placement, macros and grid, and failed electrical::

   fail slew/func/SS: 34 pins over; worst g_slot[2].u_slot.u_bin.item_info[257]$_DFFE_PP_/SE 0.478 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: restore_valid, save_grant, scan_out[0]

The scan enable is held at 0 by the constraints, which keeps its net from repair.
The clock tree stage now gives a buffer to every port whose net holds only logic gates (the three above), and lifts the case analysis for one round of repair before the constraints are read again.
That round found nothing on estimated wires, and the second run still failed 35 pins at SS (0.448 ns), behind an INVx1 that drives 15 scan enables over 80 um.
The routing stage's repair on extracted wires now does the same, which resized two cells and added two buffers there.

``signoff run signoff/ctx_lane.toml --only slack,electrical,clocks,routing,placement,macros,grid`` on the committed configuration, which now names the routed DEF and the GDS:

.. table:: lane sign-off runs

   ============== ==================== ==================== ====================
   check          first routed run     port buffers added   scan enable repaired
   ============== ==================== ==================== ====================
   placement      pass                 pass                 pass
   grid           pass                 pass                 pass
   macros         pass                 pass                 pass
   electrical     fail (34 + 3 pins,   fail (35 pins at SS) pass
                  3 bare ports)
   slack          pass                 pass                 pass
   routing        pass                 pass                 pass
   clocks         pass                 pass                 pass
   setup (ps)     +11.19               +9.00                +9.00
   hold (ps)      +12.87               +12.17               +12.17
   ============== ==================== ==================== ====================

The last run ends ``SIGNOFF PARTIAL`` with all seven checks passed, in 403 s.
Its figures: setup +9.00 ps at SS (TT +99.7 ps, FF +145.1 ps), hold +12.17 ps at FF (SS +16.5 ps), mean clock arrival 297.8 ps at SS, 231.5 ps at TT and 195.5 ps at FF, clock skew 31.5 ps, clock slew 26 ps at TT, port skew 22.1 ps, 375,361 um of signal wire with 605,967 vias, 58,463 placed cells and 57.3% use.
The layout's own report read +5.14 ps and +12.37 ps, within 4 ps of sign-off.

The GDS merge clears every cell that the DEF reader drew from LEF before it reads the kit's layouts, and stops when a cell is still empty and is not one of the macros allowed as black boxes.
Run on the routed lane with the SLVT layouts left out, it failed as it must, and wrote no GDS::

   black box: fakeregfile_128x64
   cells without a layout: AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL ... XOR2x2_ASAP7_75t_SL

Its exit code was 1.

Stage times
-----------

.. table:: lane stage times at 8 threads

   ============== =========
   stage          wall (s)
   ============== =========
   synthesis      9
   floorplan      2
   placement      13
   clock tree     31
   global route   12
   detailed route 116
   GDS merge      36
   views (3)      8
   ============== =========

The lane takes about 3.5 minutes from its netlist to detailed routing, so CI runs ``route-ctx_lane``.
The GDS merge and views add 44 s, and sign-off with the layout checks took about 7 minutes.

Left open
---------

Two register files in slot 0 and two in slot 3 lead their registers by 11 ps to 28 ps at FF after routing, against 47 ps to 53 ps at the clock tree stage (R15).
Hold into them is met at every corner.
The layout tool's detailed router, not KLayout's deck, is the only DRC that has run on the lane, and LVS has not run.
