R44 ECO stage of the top
========================

Cause
-----

Sign-off's slack check of the routed top (run R41) read -0.955 ps of setup at SS in ``func`` on nine candidate inputs, the worst ``cand_data[217]`` to ``u_seq/cand_beat[217]``.
The layout tool read the same paths at +0.06 to +3 ps, and 378 ends of the top sat under 8 ps of setup at SS, the worst of them candidate and pixel-bus inputs captured at their pins.

.. code-block:: text

   cand_data[217] (in)                                    1234.49
   hold38367/Y (BUFx4_ASAP7_75t_R)      39.84             1274.39
   ... four more hold buffers and the port buffer ...
   u_seq/cand_beat[217]$_DFF_P_/D                         1465.84
   data required time                                     1468.77
   slack (MET)                                               2.93

Each such input runs through the port buffer and four to seven hold buffers, because the port register hangs on an early tap of the tree.
Its clock arrives about 105 ps before the mean arrival that the input budget counts from at SS, and about 68 ps after it at FF, so the path must be at least 83 ps long at FF and at most about 235 ps at SS.
The routing stage's hold repair filled that window from the FF side with the setup margin at 0, so the paths ended within 3 ps of the SS bound.

Fix
---

A scripted ECO stage (``flow/eco.tcl``, ``make eco-ctx_top``) now follows the top's routing.
It reads the routed database with the extraction of both corners, takes every end under 8 ps of setup at SS, and resizes the hold and port buffers on its worst path one at a time.
A buffer may become any buffer of any threshold that is no wider, so no other cell moves, and a choice is kept only if the worst hold at FF through the buffer stays at 5 ps or its value before, whichever is less.
The nets whose pins changed are routed again, and the stage writes ``6_eco.odb``, its DEF, netlist and SPEF, which the GDS, sign-off, equivalence and the project's routed, spare, scan and flat checks now take.
Both margins cover the 1.0 ps of setup and 1.1 ps of hold by which sign-off read the routed top below the layout tool in run R41.

.. table:: the top before and after the ECO stage (layout tool, extracted, commit 770e205)

   ============================== ================= =================
   figure                         routed (R41)      ECO stage
   ============================== ================= =================
   setup at SS, ``clk``           +0.06 ps          +7.78 ps
   hold at FF, ``clk``            +6.74 ps          +6.29 ps
   hold at FF, ``pclk``           +8.64 ps          +8.64 ps
   hold at SS, ``clk``            +18.13 ps         +18.13 ps
   router violations              0                 0
   SLVT share                     12.53%            12.73%
   ============================== ================= =================

The stage resized 381 buffers (340 port buffers and 41 hold buffers, 323 of them to SLVT) and routed 759 nets again, in under a minute at 8 threads.
The pixel bus's stage-1 inputs took 207 of the changes and the candidate inputs 171.

Three forms were run on the routed database of run R41 before this one:

.. table:: forms of the ECO stage

   ======================================================= ====================================================
   form                                                    result
   ======================================================= ====================================================
   hold buffers only, to a narrower buffer of their own     310 changes, setup +0.18 ps; paths whose buffers
   threshold, scored by the worse of setup and hold         were already the narrowest kept their miss, and FF
                                                            hold fell to 4.61 ps on two of them
   as above, with port buffers, and hold never below 5 ps   369 changes, setup -0.11 ps on ``cand_data[26]``,
                                                            whose port buffer had no narrower cell
   any buffer of any threshold and any width                381 changes, but the wider cells moved their
                                                            neighbours, 5,360 nets were routed again, and
                                                            setup fell to -3.11 ps on a path the stage had not
                                                            touched
   no wider, any threshold (this stage)                     381 changes, 759 nets, setup +7.78 ps
   ======================================================= ====================================================

Rebuild
-------

The stamps of the layout stages now list the scripts that each stage sources, instead of the whole of ``flow/`` and ``tools/``, so that the new stage reran nothing before it.
The first build with the new stamps started from an empty folder at commit dba7e65 and took 15 minutes 48 seconds with two jobs at 8 threads.
Its DEF files of every level, the partitions' views and the top's routed DEF equal those of the runs R41 to R43 byte for byte.
The GDS files differ only in the time stamp in their headers, so the partitions' GDS files of runs R42 and R43 were kept, and the top's GDS was merged again from them.
The stamps carry the build folder's path, so a build made under another folder name reruns every layout stage when it is moved, with the same results.

Sign-off
--------

The sign-off figures of the ECO database are given in run R46.
