R05 top, regions for the sequencer
==================================

The plan puts the sequencer, the APB registers and the synchronizers in the west column, and the decision output and the second pixel stage in the east.
Four ways of holding them there were tried on the same floorplan.

.. table:: region trials

   ================================================= ========= ============== ===============================================
   trial                                             WNS (ps)  TNS (ps)       outcome
   ================================================= ========= ============== ===============================================
   regions by name on a flat netlist                 -544.02   -1,367,193.66  only registers carry module names, and the
                                                                              scan swap dropped them from their groups
   modules kept, regions on every cell of a module   -840.26   -120,528.77    the decision register went east, but the
                                                                              port's driver stayed west with its module
   regions on registers only                         (none)    (none)         detailed placement stopped (DPL-0036)
   the same, regions inclusive                       (none)    (none)         detailed placement stopped (DPL-0036)
   no regions                                        -248.78   -411,922.13    taken
   ================================================= ========= ============== ===============================================

The detailed placer treats every region as a fence::

   [ERROR DPL-0036] Detailed placement failed, 56013 sites short: fixed cells, blockages and regions leave too few where these cells may stand.

Cause.
A fence that holds the registers keeps their logic out, and one that holds whole modules keeps port logic away from its port.

Fix.
The regions were dropped.
The synthesis keeps ``ctu_seq``, ``apb_regs`` and ``pass_pipe`` as modules, so every cell of the top carries its unit's name in reports, and the scan swap now keeps a flop's group, place and status.
Only the pixel stages are placed by hand (R06).
The numbers of the trials are not comparable with each other in full, since the sequencer's RTL changed twice between them (42,400 to 73,600 cells).
