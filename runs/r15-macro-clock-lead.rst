R15 partition clock trees and the macros' lead
==============================================

Every macro input needs 55 ps of hold after derate, so each macro's clock pins must come at least 30 ps at FF ahead of the registers that feed it.
The lead is judged against the earliest register that reaches the macro through at most four gates, with the macro's late arrival against that register's early one, and the clock tree stage stops below 30 ps.
Three ways to reach the lead were tried on the placed partitions, all with repair at SS and FF in one session.

.. table:: macro lead at FF after the clock tree stage

   ==== =============================================================== ========== ==================== =======================
   try  method                                                          level      lead at FF (ps)      result
   ==== =============================================================== ========== ==================== =======================
   1    macro pins off the net during the tree, then hung on tree nets  ctx_lane   -97 to -46           stage stopped
   2    a branch of its own from the clock pin, with repeaters          ctx_lane   32 to 49             met
   2    the same                                                        ctx_store  -63 to 35            stage stopped
   3    negative latency on the macro pins, built as skew by the        ctx_lane   47 to 53             met
        tree builder (-140 ps at SS)
   3    the same                                                        ctx_store  36 to 51             met
   ==== =============================================================== ========== ==================== =======================

The first try hung all eight register files on the one early net near the clock gates, whose long wires then slowed the gates' own branches.
The stage stopped as it must::

   Error: cts.tcl, 47 macro clocks under 30 ps ahead at FF: {g_slot\[0\].u_slot.u_ram0.u_macro} ... {g_slot\[3\].u_slot.u_ram1.u_macro}

The branch of the second try starts at the clock pin and reaches the lane's register files in three buffers.
At the store the west groups lie 400 um from the pin on the east end, and even with repeaters every 60 um the branch came 59 ps after the registers there, which the main tree reaches through its balanced levels in about the same time.
The third try has the tree builder make the register tree later instead, so every group gets the same lead wherever it lies.

.. table:: store lead against the latency given on the macro pins

   ============ ============= =================== ===================
   latency      lead at FF    insertion SS (ps)   insertion FF (ps)
   ============ ============= =================== ===================
   -80 ps       -10 to 6      376                 244
   -110 ps      24 to 32      387                 255
   -140 ps      36 to 51      405                 272
   -160 ps      51 to 62      427                 283
   ============ ============= =================== ===================

-140 ps is kept for both partitions.
At SS the lead is about 40 ps larger than at FF (53 ps to 100 ps on the routed lane), and it costs setup into the macros, which repair recovers at the clock tree stage (the lane went from -44.5 ps to +14.6 ps at SS).

Two other findings of these runs are kept in the flow:

- A skew limit on the tree builder (``-max_skew 20``) let setup repair rebuild the tree, and the lane's mean insertion at SS went from 330 ps to 523 ps. Built without a limit, with its buffers set dont_touch, the tree stays as built (midpoints within 8 ps at SS and 16 ps at FF).
- Placement estimates from the platform's wire values put the lane's mean insertion at FF near 200 ps before the macros were moved ahead. Estimates by the extraction rules (``set_extraction_rules_file``) give 194.4 ps at global route, and the routed tree, timed from its SPEF, has 194.4 ps too (297.8 ps against 298.2 ps at SS).

The macros' own clock nets agree less well.
At the clock tree stage the lane's register files led by 47 to 53 ps at FF, and after routing by 11 to 57 ps: the nets into slot 0 and slot 3 came up to 41 ps later than estimated, on the long branches of their upper tree nets.
A latency of -200 ps raised the lead at the clock tree stage to 90 to 95 ps, but the routed lead was still only 22 ps at one register file, and setup at SS ended 8.9 ps short, so -140 ps was restored.
The clock tree stage holds the 30 ps, and the routed stage reports the lead and lists the macros under it, while sign-off judges the hold that the lead serves.

.. table:: lane clock tree, as built at the clock tree stage

   ======== ============ ============ ============ ============ =============
   corner   earliest     latest       mean         skew         spread of
                                                                midpoints
   ======== ============ ============ ============ ============ =============
   SS       266.1        319.1        292.4        53.0         7.9
   FF       167.4        208.3        189.6        40.9         16.0
   ======== ============ ============ ============ ============ =============

Skew is the latest late arrival less the earliest early one, derates included, over the 7,611 register clock pins; the midpoint is the mean of a pin's early and late arrival.
Setup at SS was +14.61 ps and hold at FF +6.59 ps after repair, with 1,403 hold buffers.
