R31 top sign-off on the routed top of run R30
=============================================

The whole sign-off run of the top was started at 16:44 on commit 479fdcc, with the GDS of run R30, as
``signoff run signoff/ctx_top.toml -j 2 --record --out build/signoff/ctx_top``.
It ran on two cores because each mutant proof of the top takes 14.5 GB, and earlier runs on more cores were stopped by the machine's memory (run R26).
Nothing else heavy ran beside it: a DRC-only run, a power and IR run and the flat timing ran while its mutant proofs left room, and the flat timing was stopped once when the free memory fell to 13 GB.

Checks of the whole run
-----------------------

These are the command's own lines, as printed (notes left out)::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  size         1 of 2 items passed, 40 s
           fail cells: 66350 cells (at most 66000), buffers and ties aside; 44000 planned
   PASS  structure    6 of 6 items passed, 55 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  grid         7 of 7 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  placement    4 of 4 items passed, 235 s
   PASS  crossings    7 of 7 items passed, 561 s
   PASS  lvs          7 of 7 items passed, 745 s
   PASS  rtl          6 of 6 items passed, 1953 s
   ERROR ir           0 of 1 items passed, 2679 s
           error run: the workload's power is not known (period/pclk: the workload test=workload runs pclk at 3.366 ns,
           and the mode func signs it off at 10 ns; pass the bench that period in power.workload)
   FAIL  power        3 of 4 items passed, 2679 s
   PASS  macros       11 of 11 items passed, 3041 s
   PASS  coverage     3 of 3 items passed, 3184 s
   OPEN  electrical   11 of 13 items passed, 3409 s
           fail slew/func/SS: 1 pins over; worst u_store/save_data[298] 0.3309 ns (at most 0.3198)
   PASS  parasitics   3 of 3 items passed, 3410 s
   OPEN  slack        38 of 42 items passed, 3413 s
           fail setup/func/SS: -0.051615 ns (at least 0), u_seq/u_eval.scan_ptr[3]$_SDFFE_PP0P_/QN to
             u_seq/u_eval.head_depth[2]$_DFF_P_/D; 891 of 37276 endpoints miss, by 17.11 ns in all
           fail output_setup/func/SS: -0.007693 ns (at least 0), u_seq/in_ready$_SDFF_PP0_/QN to cand_ready
           fail hold/func/FF: -0.000946 ns (at least 0), cand_data[63] to u_seq/in_head[63]$_DFFE_PP_/D;
             9 of 37286 endpoints miss
           fail hold/shift/FF: the same nine ends
   PASS  corners      11 of 11 items passed, 3413 s
   PASS  bench        13 of 13 items passed, 3658 s
   PASS  routing      6 of 6 items passed, 4122 s
   PASS  gatesim      18 of 18 items passed, 6432 s

Rebuilt, frozen and antenna are N/A (no view listed, nothing frozen, no antenna rules in the kit).
Compared with the runs of R26, LVS now passes (the router leaves no short), the busy crossing passes, the port buffers pass, the lanes' minimum pulse passes, setup is -51.6 ps instead of -179.3 ps and hold -0.9 ps instead of -31.0 ps.

The pending rows for the LVS shorts and the crossing had been removed before the run, since their causes had gone; both checks pass.
The rows for slack and electrical carried the R26 figures during the run and now carry these.
Size fails without a row: the synthesized top has 66,350 cells against at most 1.5 times the 44,000 that the locked limits plan, which is now listed (``ctx_top:size``).

Power and IR drop
-----------------

The workload ran ``pclk`` at four core periods, faster than the constraints' 10 ns, so power failed and IR drop could not run.
The bench now takes ``+pclk_ns``, and the configuration passes ``+pclk_ns=10`` to the workload (commit b8617a0).
A run of those two checks alone on the same layout, from a work tree of that commit (``--only power,ir -j 3``), passes::

   PASS  power        4 of 4 items passed, 552 s
   PASS  ir           2 of 2 items passed, 798 s
   figures: power_mw=55.226

The drop is 0.739% on VDD and 0.763% on VSS against the top's share of 2%.
With the lane's and the store's drops from their whole runs of R27, ``check_ir_sum.py`` with the top's folder given adds up to 1.287% on VDD and 1.535% on VSS, against 3%.
The power counts the partitions only as their Liberty views state, which the command notes.

DRC
---

At two cores the whole run's DRC went through its 360 windows at about one a minute.
A DRC-only run on the same GDS (``--only drc -j 10``) passes::

   PASS  drc          3 of 3 items passed, 1686 s
           note: the deck ran on 360 of the die's 1798 windows; --seed draws others
           note: 219654 markers lie in 15 rules that stock blocks break too, and are not judged

State at the end of the session
-------------------------------

At 20:30, after 3 hours 46 minutes, the whole run had gone through 207 of its 360 DRC windows and had not yet printed mutants, clocks or the constraint audits (sdc, constrained, exceptions); its mutant proofs had been running since 17:09.
The session had to land its work then, so the run was stopped: it has no verdict, wrote no ``report.json``, and its figures are not in ``runs/signoff.csv``.
The checks listed above are the ones that it finished.
On two cores a whole run of the top takes about five to six hours, most of it in DRC, so the next one has to start at the beginning of a session, with nothing else heavy beside it.
