R54 B0 top proved equal to its patched RTL in two steps
=======================================================

The project's equivalence job compares the B0 top's netlist with the patched RTL directly and stays undecided (runs R50 and R52).
Its hints are the stages of the patched synthesis, and the B0 layout is not made from that synthesis but from A0's with spare cells, so the hints relate nothing.
The proof is therefore split at the patched synthesis netlist, which no layout takes, with the tools of commit 861427e and the make targets of commit 779bd57.

.. table:: the two steps (equivalence tool, four threads)

   ======================================= ================================== ======================= ============
   step                                    golden against candidate           result                  wall time
   ======================================= ================================== ======================= ============
   ``make b0-equiv-synth-ctx_top``         patched RTL, patched synthesis     equal, exit 0           23 s
   ``make b0-equiv-pair-ctx_top``          patched synthesis, B0 netlist      equal, exit 0           5 s
   ======================================= ================================== ======================= ============

The first step is the job that proves each A0 level, run on the synthesized netlist with that synthesis's own stages as hints.
The synthesized netlist keeps the RTL's scan outputs, so they stay on the reference too, and 656 outputs, 2,328 box pins and 32,823 registers are compared.

The second step compares register by register (the tool's strict claim), with ``scan_en`` held at 0.
The B0 netlist is written from the ECO database without scan outputs, as for every level, and the synthesized netlist's scan outputs are made internal to match.
The 512 spare flops that B0 leaves unused have no partner, and their outputs reach only the scan input of the next flop on a chain, so they are taken out and those nets tied low.
The eight spare flops that the flag uses carry the patched RTL's register names and pair with them.
644 outputs, 2,328 box pins and 32,823 registers are compared.

The equivalence tool's claim for this step is strict, register by register, with ``scan_en`` held at 0, glitches on clocks and resets not looked for, the five blocks compared at their pins, and 155,239 instances of the candidate dropped.

The 155,239 dropped instances are exactly the fill and decap cells of the B0 netlist, counted by cell name.

Bad inputs
----------

The second step was run on a copy of the B0 netlist with the flag's OR2 spare gate (``spare_61_or0``, which drives ``b0_pending_next``) turned into an AND2.
It ended undecided (exit 2), naming the data input of ``u_regs.overrun_pending`` as differing, so the step does not pass.
The input preparation stops with exit 1 on a golden without scan outputs and on a netlist without unused spare flops.

What stays open
---------------

The direct job (``make b0-equiv-ctx_top``) is still undecided and stays in the pending list beside these results.
Both steps hold ``scan_en`` at 0 and leave glitches on clocks and resets to the crossing check, as the A0 jobs do.
