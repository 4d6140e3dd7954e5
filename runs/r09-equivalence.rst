R09 equivalence of the placed levels
====================================

Each level's placed netlist, with its scan chains stitched, is proved equal to the level's RTL by ``make equiv-LEVEL``.
The check compares the functional mode, with ``scan_en`` held at 0 and ``scan_out`` left out of both designs, and takes the level below and the macros as black boxes compared at their pins.
Its setup is described in Tools, section Equivalence.

Results
-------

The three levels were run one after another with the tree of this record.
The target's time includes the synthesis that the new stages called for, and at the top a new floorplan and placement, since the sequencer's RTL had moved on since the last placement.

.. table:: equivalence of the placed levels

   =========== ========= ============== =========== ========== =========== =========
   level       result    compare points black boxes check (s)  memory (GB) make (s)
   =========== ========= ============== =========== ========== =========== =========
   ctx_lane    equal     1,370          8           17.9       2.0         26
   ctx_store   equal     4,760          16          5.6        0.9         10
   ctx_top     equal     2,064          5           14.9       1.7         62
   =========== ========= ============== =========== ========== =========== =========

The top that was placed before this run was also proved equal to the RTL that it was built from.
``test_mode`` was left free at every level, and no level needed it held.

A second pass followed the commits that add the clock tree and routing to the partitions.
The lane and the store (placed again for the new flow) proved equal in 22 s and 6 s.
The top's target now builds the partitions' routed views first, and on that tree it stopped at the store's clock tree check (41 macro clocks less than 30 ps ahead at the fast corner) before the equivalence step.
The top as placed, from the same RTL, proved equal in 13 s with ``make -o build/ctx_top/2_placed.odb equiv-ctx_top``.

Setup faults found on the way
-----------------------------

The first run on the lane gave no answer after 581 s.
The checker could read none of the synthesis stages, because they instantiate the register files and no module or library defined them, so it searched without hints.
Giving the macros' Liberty with the ports file of the reference was refused, since a module file may not name a library cell.
The job now reads the macros and, at the top, the partitions from their Liberty alone, and the lane passes in 18 s.

The top gave no answer after 799 s while the RTL's x values had to be matched exactly.
The sequencer reads past the ends of its arrays of 24 nodes, 12 slots and 3 front entries, where simulation gives x and synthesis any value.
The top's job now lets such an x take any value, and it passes in 15 s.

.. table:: setup faults

   =========== ============================ =================== ==============
   level       fault                        before              after
   =========== ============================ =================== ==============
   ctx_lane    stages unread (macros)       no answer, 581 s    equal, 18 s
   ctx_lane    ports file beside Liberty    refused             equal, 18 s
   ctx_top     RTL x matched exactly        no answer, 799 s    equal, 15 s
   =========== ============================ =================== ==============

Bad input
---------

One gate of the store's placed netlist (instance ``_048669_``, an AND2 of RVT) was changed to an OR2 of the same size in a copy, and the same job was run on that copy.
It failed with exit 1 after 21 s, with a difference at output ``save_grant[1]``, and its first suspect was the write enable of the RAM in ``g_group[0]`` (``g_macro[0].write_q``).
A level whose synthesis stages are missing fails before the check starts.

Not checked
-----------

The scan chains, the scan outputs and the test mode's behaviour are left to the scan tests.
At the top, glitches on the clocks and resets and the crossings between ``clk`` and ``pclk`` are not judged here, and are left to the sign-off crossing check.
The partitions' insides are proved at their own levels, and the top proves only its connections to their pins.
