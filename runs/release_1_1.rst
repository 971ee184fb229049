Whole run of both revisions, and the release of 1.1
===================================================

``make signoff`` ran in a clean checkout of commit ``4c06f83`` with an empty build folder, at 10 cores and 8 threads. It rebuilt 1.0 and signed it, applied the change of 1.1 and signed it, and ran the project's own checks on both layouts. Both sign-offs ran with ``--record``. ``make release-eco1`` then ran the release bars on the 1.1 layout of the same build, with ``runs/signoff.csv`` as the commit holds it.

The rebuilt 1.0 ``final.def`` is byte for byte that of the 1.0 release (MD5 ``b816635b``), and the 1.1 ``final.def`` byte for byte that of the first whole sign-off of 1.1 (MD5 ``dd87e95f``). The 1.0 GDS gives the release's content checksum (:doc:`../doc/reports/gds`).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS vidin_bpm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vidin_bpm_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - worst setup, worst hold (ns)
     - 0.251, 0.077
     - 0.251, 0.077
   * - power over the peak window (mW)
     - 73.05
     - 73.05
   * - IR drop (mV)
     - 3.43
     - 3.43
   * - DRC, LVS
     - none, 22 of 22
     - none, 22 of 22
   * - mutants
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.0%, 98.0%
     - 99.0%, 98.0%
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 34

The 1.0 run renewed its ``power_mw`` in ``runs/signoff.csv`` from the 73.13 mW of the fourth whole sign-off to the 73.05 mW of the peak window, which the README gives. The 1.1 run wrote the figures that the commit held already.

The mutant of the tune engine's ``capture`` register without its reset survived in this 1.1 run and in 1.0, and was caught by ``test=stall`` in the first whole sign-off of 1.1. Its catch rests on the simulator's random start values, so 27 of 30 is the figure that 1.1 is given.

Own checks
----------

All passed on both layouts. On 1.1: the floorplan and scan check on the routed layout (16 of 16, chain 1 holds the used spare 604 flip-flops from the scan output) and its selftest, scan shift with chain 1 out after exactly 1,275 cycles for its 1,276 flip-flops (its head takes the falling edge, as in 1.0), capture with 8,345 bits compared and none wrong, no unknown control output in 6,000 samples, the four BIST runs and the chip bench's ``test=bist`` on the final netlist, the three simulation selftests, the views, the pad order, electromigration at 31.0% of what is allowed and IR at 3.43 mV (4.29 mV at 1.25 times). The excerpts are in ``doc/reports/scan_shift_1_1.txt`` and ``doc/reports/bist_netlist_1_1.txt``.

Release of 1.1
--------------

``make release-eco1`` ran after ``runs/signoff.csv`` was restored to the commit's, so that its record check compared the run with the figures that the commit holds. It ended ``SIGNOFF PASS`` under the release bars, with ``release`` true in its report:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 397 s
   PASS  mutants      2 of 2 items passed, 892 s
   PASS  lvs          22 of 22 items passed, 3006 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vidin_bpm_eco1: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules were not run, as the release bars allow at this size. Revision 1.1 is released as commit ``4c06f83``.
