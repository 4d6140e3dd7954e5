R33 flat timing with joined parasitics
======================================

Cause
-----

The flat timing of run R30's routed levels read -21.01 ps of hold at SS, from the lanes' result registers to the top's capture registers, where timing on the lane's view passed by 15 ps.
The same path, timed on the views in a session of its own, showed where the time went:

.. table:: ``u_lane0/res_rate[38]`` to ``u_seq/cap_rate[0][38]``, SS, min

   ============================================== ============ ============
   point                                          flat (ps)    view (ps)
   ============================================== ============ ============
   load at the lane's output inverter             0.69 fF      12.05 fF
   data at the lane's pin                         736.5        793.2
   slew into the top's first buffer               14.3         141.2
   slack                                          -21.01       +71.38
   ============================================== ============ ============

The top's part of that net holds 10.46 fF of wire.
The flat timer read each level's SPEF on its own, so the net had one network in the lane and another in the top, and it counted the wire of neither: 0.69 fF is the capacitance of the two pins.
Every net that crosses a partition's edge was timed without wire, which made hold too pessimistic and setup too optimistic on those nets.

Fix
---

``scripts/spef_stitch.py`` writes a copy of the top's SPEF in which each such net also holds its resistors, capacitors and pins inside the partitions, under their hierarchical names, and one copy of each partition's SPEF for each instance without those parts.
Coupling capacitance in the partitions' parts is grounded at its own node, as the timer does by default.
``scripts/flat_timing.py`` runs it once every level is routed, and the sessions read the copies.
On the routed levels of R30 it joined 2,710 partition parts into 2,484 top nets, 6,105.6 fF of wire in all, and found no net that passes through a partition from port to port.
It fails on a line that it can't read and on a partition pin whose port has no net in the partition's SPEF; both were seen on altered copies of the lane's SPEF::

   FAIL 4 partition pins in the top have no port net in their partition's SPEF, first ['u_lane0/res_rate[38]', ...]
   FAIL stitchbad/lane_garbage.spef:5000: unread name map line: garbage line here

Result
------

.. table:: flat timing of the routed levels of run R30 (ps)

   ====== ====== ======== ========== ====== ======== ==============
   mode   corner setup    TNS        hold   TNS      unconstrained
   ====== ====== ======== ========== ====== ======== ==============
   func   SS     -52.93   -5,170.74  -5.99  -32.18   0
   func   FF     +95.97   0          -2.88  -102.81  0
   shift  SS     +267.32  0          -0.55  -0.55    27,376
   shift  FF     +538.10  0          -2.68  -89.28   27,376
   ====== ====== ======== ========== ====== ======== ==============

Before the fix, func read -52.93 ps of setup and -21.01 ps of hold at SS, and -19.71 ps of hold at FF.
Setup is unchanged, since its worst paths stay inside the top.
Every remaining hold miss runs from a ``cand_data`` input to the top's ``in_next`` or ``ctu_lambda`` registers.
The input budget counts from a reference register that the constraints' mean-arrival rule picks, and in the flat session it picks among the registers of every level, whose clock reaches the pin at 671 ps at SS (early) where the top alone picks one at 698 ps.
The unconstrained ends in shift mode are the lanes' registers behind their slot clock gates, whose arc the flat timer turns off when the test enable is held at 1, as before.
