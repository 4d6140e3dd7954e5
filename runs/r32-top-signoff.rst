R32 top whole sign-off on the routed top of run R30
===================================================

The whole sign-off run of the top was started at 21:20 on commit f36aaa3, with the GDS of run R30 (the RTL as frozen), as
``signoff run signoff/ctx_top.toml -j 2 --record --out build/signoff/ctx_top``, at the start of the session.
It ran on two cores, since each mutant proof of the top takes 14.5 GB, and it ended at 02:00 after 4 hours 40 minutes with a verdict.
Other work ran beside it: flat timing one session at a time, trial routes of the top in scratch folders, and the layout and part of the sign-off of the fixed sequencer (run R34) in a separate work tree and build folder.
While the 8-thread layout runs went, its DRC windows slowed from about 1.3 a minute to about 0.55.
From about 21:50 to 22:32 the top bench in the work tree held the race case as it was being written, a new run and an optional argument that the listed runs do not use, so the power, coverage, bench and mutant runs of that time may have compiled it.
No other file that it reads changed until it had ended.

Checks of the whole run
-----------------------

These are the command's own lines, as printed, with notes and the pending rows' text left out::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 51 s
   OPEN  size         1 of 2 items passed, 57 s
           fail cells: 66350 cells (at most 66000), buffers and ties aside; 44000 planned
   PASS  structure    6 of 6 items passed, 67 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  lvs          7 of 7 items passed, 616 s
   PASS  crossings    7 of 7 items passed, 1830 s
   PASS  power        4 of 4 items passed, 1997 s
   PASS  parasitics   3 of 3 items passed, 2542 s
   OPEN  electrical   11 of 13 items passed, 2543 s
           fail slew/func/SS: 1 pins over; worst u_store/save_data[298] 0.3309 ns (at most 0.3198)
           fail slew/shift/SS: 1 pins over; worst u_store/save_data[298] 0.3309 ns (at most 0.3198)
   OPEN  slack        38 of 42 items passed, 2546 s
           fail setup/func/SS: -0.051615 ns (at least 0), u_seq/u_eval.scan_ptr[3]$_SDFFE_PP0P_/QN to u_seq/u_eval.head_depth[2]$_DFF_P_/D; 891 of 37276 endpoints 
           fail output_setup/func/SS: -0.007693 ns (at least 0), u_seq/in_ready$_SDFF_PP0_/QN to cand_ready; 1 of 644 endpoints miss, by 0.007693 ns in all
           fail hold/func/FF: -0.000946 ns (at least 0), cand_data[63] to u_seq/in_head[63]$_DFFE_PP_/D; 9 of 37286 endpoints miss, by 0.003705 ns in all
           fail hold/shift/FF: -0.000946 ns (at least 0), cand_data[63] to u_seq/in_head[63]$_DFFE_PP_/D; 9 of 37286 endpoints miss, by 0.003705 ns in all
   PASS  corners      11 of 11 items passed, 2546 s
   PASS  macros       11 of 11 items passed, 3147 s
   PASS  equiv        6 of 6 items passed, 3307 s
   PASS  ir           2 of 2 items passed, 3394 s
   PASS  rtl          6 of 6 items passed, 3468 s
   PASS  coverage     3 of 3 items passed, 4294 s
   PASS  bench        13 of 13 items passed, 4296 s
   PASS  routing      6 of 6 items passed, 5243 s
   PASS  gatesim      18 of 18 items passed, 6486 s
   PASS  exceptions   3 of 3 items passed, 14780 s
   FAIL  constrained  17 of 19 items passed, 14781 s
           fail endpoints/func: 10 endpoints are unconstrained: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
           fail endpoints/shift: 10 endpoints are unconstrained: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
   PASS  clocks       16 of 16 items passed, 14781 s
   PASS  sdc          23 of 23 items passed, 14782 s
   PASS  mutants      2 of 2 items passed, 15288 s
   PASS  drc          3 of 3 items passed, 16779 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_ctu_cycles: 75751 (at most 16384)
   SIGNOFF FAIL ctx_top (not signed off): 23 passed; failed: constrained; open: size, slack, electrical, goals

Rebuilt, frozen, antenna, levels, faults and record are N/A.
Power passes at 55.2 mW, and the IR drop check passes; with the whole run's report, ``make ir-sum`` adds up to 1.287% on VDD and 1.535% on VSS against 3%, so its pending row is removed.
DRC passes on its 360 windows, the mutants pass both bars, and clocks, sdc and exceptions pass.

The one unlisted failure is ``constrained``: ``scan_out[0]`` to ``scan_out[9]`` are unconstrained in both modes.
Their chains end inside the partitions, and the partitions' Liberty views give the partitions' ``scan_out`` pins no timing arc (the layout tool warns of it when it reads the views), so no path reaches those ports, although the top's constraints give them output delays.
The partitions' own constraints give their ``scan_out`` ports output delays too, so the views' writing drops the arc for another reason that is not found yet.
It is listed now (``ctx_top:constrained``); the fix is in the views, and it changes the partitions' timing models and so the top's timing.

The slack and electrical failures are those of run R31 on the same layout.
The fixed sequencer's layout (run R34) passes electrical and hold, and the pending row for R30's slew pin is removed.
The figures of this run are in ``runs/signoff.csv``.
