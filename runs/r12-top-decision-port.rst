R12 top, decision port
======================

``dec_ready`` enters at the east edge and reached the sequencer's CTU state in the west column through the evaluator's record buffer::

   Startpoint: dec_ready (input port clocked by clk)
   Endpoint: u_seq/ctu_running[0]$_SDFFE_PP0P_
                   -45.22   slack (VIOLATED)

It also ended at ``done_ptr``, ``ctu_cycles``, ``ctu_count``, ``ctu_open``, ``front_open`` and ``done_toggle`` in the registers, between -45 and -26 ps.

Fix.
``dec_ready`` now loads only the port register and a skid register of one record each.
The record buffer sees a ready that is a register (the skid register is empty), so the record offered while the port stalls goes to the skid register, and the port takes it next.
A record still reaches ``dec_data`` at the edge at which it left the buffer before.
The end of a CTU is registered at the port and seen by the CTU state one edge after the depth-0 record is taken.
The cycle counter has then counted that edge, so ``CTU_CYCLES`` takes the counter as it stands and keeps the definition of the design specification.

The same run carried three smaller changes of the sequencer.
The reader counts of a restore are added one cycle after its issue, and the table is kept out of the free search for that cycle.
A ``saved`` result finds its candidate record from a register of its slot rather than through its table.
The work terms of ``busy`` are registered, so ``busy`` falls one cycle after the work ends while it still rises with the depth-0 marker.

.. table:: before and after

   ===================================== ========= ============ ======== ==============
   netlist                               WNS (ps)  TNS (ps)     cells    failing ends
   ===================================== ========= ============ ======== ==============
   six-stage multiplier (R11)            -64.12    -3,401.10    64,028   156
   decision port registered              -18.93    -59.48       64,195   9
   ===================================== ========= ============ ======== ==============

No ``dec_ready`` path is among the failing ends.
The same logic with the port registers in a module of their own had placed at +26.22 ps, which shows a placement spread of about 45 ps between netlists that differ in little more than names.
The testbench passed, and its reference CTU took 75,497 cycles, as with R11.
