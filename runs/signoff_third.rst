Third whole sign-off
====================

The third whole sign-off ran ``make signoff`` in a clean checkout of commit ``459cdd1`` with an empty build folder, so the layout, its GDS and the run read one commit. The layout holds the routing and fill fixes of commit ``24c070b`` for the DRC markers of the second run. The sign-off command ran at 10 cores while other layouts were built beside it. DRC ended 55 minutes into the run and LVS, the last check, at 63 minutes.

::

   PASS  slack        63 of 63 items passed      setup 0.212 ns, hold 0.107 ns
   PASS  electrical   28 of 28 items passed
   PASS  ir           2 of 2 items passed        VDD 3.26 mV (0.27%), VSS 3.22 mV (0.27%)
   PASS  power        5 of 5 items passed        72.7 mW
   PASS  lvs          22 of 22 items passed
   FAIL  exceptions   3 of 4 items passed
           fail pending/*: nothing fails under the pending row vidin_bpm:exceptions: remove the row
   FAIL  drc          3 of 6 items passed
           fail pending/rule/M1.e: nothing fails under the pending row vidin_bpm:drc:rule/M1.e: remove the row
           fail pending/rule/M2Fil.h: nothing fails under the pending row ...
           fail pending/rule/M3Fil.h: nothing fails under the pending row ...
   SIGNOFF FAIL vidin_bpm (not signed off): 27 passed; failed: drc, exceptions

Every check passed on the layout itself. ``drc`` and ``exceptions`` failed only because ``signoff/pending`` still listed their rows, and the command fails a row under which nothing fails. The rows were removed after the run (the pending list is now empty).

.. list-table::
   :header-rows: 1

   * - item
     - second run (``95d02e3``)
     - third run (``459cdd1``)
   * - M1.e markers
     - 3
     - 0
   * - M2Fil.h and M3Fil.h windows under 25%
     - 5 and 2
     - 0
   * - exceptions without a reason
     - 2 (file edited during the run)
     - 0
   * - setup and hold slack (ns)
     - 0.246, 0.094
     - 0.212, 0.107
   * - IR drop, VDD
     - 3.46 mV
     - 3.26 mV

Cause of the M1.e markers
-------------------------

The three markers stood 0.1 um below TRK1's lower edge, where its pins face the channel between TRK0 and TRK1. At the macro's edge the GDS holds Metal1 wider than 0.3 um, and rule M1.e asks for 0.22 um from such a shape over a parallel run of more than 1 um. The macro's LEF gives that Metal1 only as an obstruction, and the router spaces its wires from an obstruction by the plain Metal1 spacing of 0.18 um (M1.b). Routed Metal1 at the pins therefore ran 0.20 um from the edge, legal for the router and 0.02 um short of the wide-metal rule. The routing stage now draws its own Metal1 obstruction 0.1 um outside each SRAM, which keeps routed Metal1 at least 0.28 um (the obstruction and the 0.18 um spacing) from the macro's metal, and no marker remains.

Cause of the density windows
----------------------------

Over the logic the router leaves Metal2 and Metal3 at 10 to 15%, and the old fill, placed in fixed tiles, could not use the narrow free areas between wires, so seven 800 x 800 um windows stayed at 24%. The fill step now places its boxes in each free area with an offset chosen for that area. The kit's density deck read 27.7% in the lowest window on the layout of commit ``24c070b``, and the sign-off's DRC found no density marker on this layout.

The run's own checks (floorplan and scan, scan shift, four-state outputs, BIST on the netlist, electromigration at 37.4% of what is allowed, IR at 1.25 times, and every selftest) passed on the same layout.
