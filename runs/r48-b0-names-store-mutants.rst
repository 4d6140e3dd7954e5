R48 B0 register names and the store's mutants by the top bench
==============================================================

B0 register names
-----------------

Sign-off's equivalence check of the B0 top failed in run R46 on ``apb_prdata[2]``, whose next state reads the overrun flag.
The nine spare flops that hold the flag kept their spare names (``spare_47_flop2`` and so on), and the check pairs registers by name, so it found no partner for them and left the flag free.
``flow/b0_eco.tcl`` now renames each flop of the gate list to the register of the patched RTL that it holds (``u_regs/overrun_sticky``, ``u_seq/count_high[0]`` and so on) after the spares are connected.
The same spares are taken, 64 nets are routed again, and the layout tool reads +7.70 ps of setup at SS and +6.33 ps of hold at FF, as in run R45.
The B0 configuration lists the nine flops under ``except`` of ``[frozen]`` by their A0 and B0 names, and its crossing entry names ``u_regs.overrun_toggle``.

.. code-block:: text

   PASS  design       14 of 14 items passed, 124 s
   PASS  crossings    7 of 7 items passed, 211 s
   PASS  frozen       8 of 8 items passed, 236 s
           note: clock_tree: frozen.except allows 18 changes
           note: placement: frozen.except allows 9 changes
   OPEN  equiv        5 of 6 items passed, 426 s
           fail registers: 1 of 32838 registers' next states differ from the synthesised netlist: u_regs.apb_prdata[2]
           note: 9 registers of the synthesised netlist have no partner: u_regs.overrun_seen, u_regs.overrun_sticky, ...
           note: 9 registers of the final netlist have no partner: u_regs.overrun_seen, u_regs.overrun_sticky, ...

The first frozen run listed only the A0 names and failed on the clock tree, which prints the renamed flops as nine added sinks.
With the names matched the nine registers still have no partner.
Seven of the nine hold the complement of their register (the four counter watchers, the toggle, the synchronizer's second stage and the sticky bit), because a spare scan flop has only an inverted output and each flop takes the output of the one before it.
To test this, a form of the gate list that stores every register in its own polarity was built on a scratch copy of the A0 database, with the gate limit raised for the trial only.
It takes 40 gates: an inverter ahead of each watcher flop and each synchronizer stage, one after each watcher flop for its edge term, one for the sticky bit, and the toggle's and sticky bit's next states in true form (``AND2`` and ``XNOR2`` in place of ``NAND2`` and ``XOR2``).
Sign-off's equivalence check, run alone on that layout with the same patched synthesis, passes every item in 82 s (its only failure was the pending row, under which nothing then failed).
So the polarity is the cause.
The trial form is over the statement of work's 30 gates and was not kept.
A form within 30 would need the true form of each counter's bit 15 and running flag from A0's own gates, in place of inverters of the spare mix.
In the A0 top only four of those eight signals drive an inverter whose output could be tapped (counter bits 2 and 3, running flags 0 and 3), so such a form is estimated at about 35 gates, and it has not been built.
The ``b0_equivalence`` and ``ctx_top-b0:equiv`` rows stay.

The project's equivalence job on the renamed B0 netlist (``make b0-equiv-ctx_top``) again ends undecided (exit 2).
Its hints are the patched synthesis's stages, whose last step runs out of budget with 135,010 points undecided, because the B0 layout is A0's with spare gates and not a layout of that synthesis.
It then finds no relation between the registers.

``make b0-final-ctx_top`` merged the B0 GDS again, and ``make xor-ctx_top`` against A0 shows no change below V0, as in run R45.

Store mutants by the top bench
------------------------------

Two phases were added to the ``race`` run of the top bench.
In ``meets`` lane 0 asks for a save one cycle after the store took a restore request for the same macro, and in ``waits`` lane 1 asks while a restore on its macro waits a cycle for its phase.
Each save must take a phase other than the pass's, or the pass reads no data where the save writes and a later record changes.
On hand-made copies with store mutant 2 and store mutant 19 the ``race`` run fails, and it passes on the RTL:

.. code-block:: text

   case meets: record 545 expected 672048d000000da8 (... tag 13 cost 3496) seen 672048d00000105f (... tag 13 cost 4191)
   case waits: record 464 expected 6334485000001774 (... tag 5 cost 6004) seen 633448400000178b (... tag 4 cost 6027)

Both meetings depend on the sequencer's timing, as the ``joins`` case does, so a later change of that timing can lose them.
The ``race`` run grows from 35 to 62 us of simulated time, and the twelve runs took 44 s in all.
A missing case file now fails the run, where the bench had kept the previous case's data.

The store's mutants were then measured through the sign-off command (``--only lock,design,bench,mutants``) at commit 580b874:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 429 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release

.. table:: store mutants caught

   ===================== ============ ============== =================
   bench                 run R43      this run       bar at a release
   ===================== ============ ============== =================
   top and store benches 29 of 30     29 of 30       n/a
   top bench alone       24 of 30     27 of 30       26 of 30 (85%)
   control, top alone    16 of 20     16 of 20       14 of 20 (70%)
   ===================== ============ ============== =================

The survivors by the top bench alone are mutants 8 and 32, which only the store's own bench catches, and 12, which no bench catches.
Mutant 32 only delays a save's grant when the other seven phases of its macro are taken, and no top traffic tried reached more than four taken phases.
The ``release_store_mutants`` row is removed.
The top's own mutants were not measured again after the new phases.

With the new phases, ``make function-ctx_top`` at commit 90e4675 reads 27 of 30 and 14 of 20 for the top's mutants, and 99.8% of lines and 99.7% of branches covered, and ``make function-ctx_lane`` passes.
The B0 patches still apply to the tree with the new phases, and the patched bench passes (``make b0-bench-ctx_top``, 16 of 16).
