R45 B0 stepping
===============

B0 adds the statement of work's two changes to A0 as patches in ``eco/``, which ``make b0-src`` applies to a copy of the frozen RTL and benches.
The top's overrun flag is built and laid out on the A0 top's spare cells.
The lane's early bin issue is built as a patch and fails the bench, so it stays out of B0, and B0's lane and store are A0's.

Overrun flag
------------

``eco/b0_top.patch`` adds the flag at ``STATUS[2]`` (specification, B0 changes) and a bench phase in the ``packed`` run that holds ``dec_ready`` low over two CTUs.
The phase reads the flag clear up to a count of 32,760, set from 32,792, clear after a write of 1 and while the count runs on, and set again by the second CTU.

.. code-block:: text

   make b0-bench-ctx_top (patched tree)     bench 16 of 16 items, SIGNOFF PARTIAL
   the same phase on the A0 RTL             overrun: STATUS[2] clear at a count of 32799
   a patch that watches bit 14              overrun: STATUS[2] set at a count of 32368

``eco/b0_top_gates.v`` is the gate list of the patch in 28 spare cells, nine of them flops, named by the pins of the A0 routed top that it taps and drives.
A proof in Yosys (``sat -prove``, the flops cut at their pins) showed it equal to the terms that the patch adds, and the same proof found a model on a reference with one term dropped.

Layout
------

``flow/b0_eco.tcl`` (``make b0-eco-ctx_top``) reads the A0 top's ECO database, gives each gate the unused spare of its cell nearest its connections, detaches the spare's ties, connects the nets and routes only the changed nets again.
It stops when the list has more than 30 gates, when a line of it can't be parsed, when a pin that is not a spare's changes net, or when any instance differs from A0 in place, orientation or master; each stop was seen once on a bad input (a limit of 27, an ``assign`` line, a cell moved by one site).

.. table:: the B0 top against A0 (layout tool, extracted, 8 threads, commit eb62490)

   ============================== ================= =================
   figure                         A0 (ECO stage)    B0
   ============================== ================= =================
   setup at SS, ``clk``           +7.78 ps          +7.70 ps
   hold at FF, ``clk``            +6.29 ps          +6.33 ps
   hold at FF, ``pclk``           +8.64 ps          +8.64 ps
   nets routed again              n/a               64
   router violations              0                 0
   worst through the new gates    n/a               setup +369.95 ps, hold +12.61 ps
   ============================== ================= =================

Sign-off's ``frozen`` check against the A0 DEF passed 7 of 7 items, with no cell added, removed, resized or moved.
Its ``lock`` check reads N/A from the patched copy, which has no locked limits beside it, so the lock is checked by the A0 runs alone.

XOR
---

``make xor-ctx_top`` compared the A0 and B0 GDS of the top layer by layer in 771 s:

.. code-block:: text

   metal and via layers changed: 20/0 M2 (884), 21/0 V1 (245), 25/0 V2 (359), 30/0 M3 (832), 35/0 V3 (199),
     40/0 M4 (535), 45/0 V4 (153), 50/0 M5 (454), 55/0 V5 (95), 60/0 M6 (183), 65/0 V6 (28), 70/0 M7 (42)
   XOR PASS: every layer below V0 matches

V0 and M1 did not change either.
The script was seen to fail on a copy of the top's GDS with one cell moved by a site and another swapped for a larger one (well, fin, gate, active, select, LIG, LISD and the cells' boundary named, exit 1), and on a missing or truncated file.
The lane and the store do not change in B0, and their XOR is not run.

What failed or was not run
--------------------------

- The project's equivalence job on the B0 netlist against the patched RTL ended undecided (exit 2) in every form tried: with A0's synthesis stages as hints (388 s), with those of a synthesis of the patched RTL (337 s, one point undecided, ``apb_prdata[2]``), with the spare flops renamed to their RTL registers, and with the resets named (out of its 1,800 s budget). It is listed.
- The lane's early issue (``eco/b0_lane.patch``, a block compare in 26 spare gates) fails the top bench in 11 of its 12 runs, because a ``BEAT`` reaches the slot's buffer on the same gated clock that holds an early bin, and is lost (``corners``: record 2 cost 25,215 against 25,596; ``workload``: no beat or record for 60,000 cycles). It is listed, with the forms tried, in the specification and the pending list.
- No whole sign-off run of B0, and no simulation of the B0 netlist outside sign-off's checks.
