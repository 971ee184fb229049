Fourth whole sign-off
=====================

The fourth whole sign-off ran ``make signoff`` in a clean checkout of commit ``d57a449`` with an empty build folder, at 10 cores, with ``--record``. Its layout adds the spare cells, the chain order taken against the built trees and the 0.15 ns setup margin of the tree and routing repairs to the layout of the third run. It ended ``SIGNOFF PASS``, the first whole run of the chip to do so.

::

   PASS  slack        63 of 63 items passed      setup 0.251 ns, hold 0.077 ns
   PASS  electrical   28 of 28 items passed
   PASS  clocks       33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  power        5 of 5 items passed        73.1 mW
   PASS  ir           2 of 2 items passed        3.37 mV (0.28%)
   PASS  drc          3 of 3 items passed
   PASS  lvs          22 of 22 items passed
   PASS  goals        3 of 3 items passed        die 7,672,900 um2
   SIGNOFF PASS vidin_bpm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ended 42 minutes into the run and LVS, the last check, at 51 minutes. The run's figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - third run (``459cdd1``)
     - fourth run (``d57a449``)
   * - placed instances
     - 67,393
     - 67,754
   * - cell area
     - 1,094,176 um²
     - 1,099,764 um²
   * - utilization as sign-off measures it
     - 53.13%
     - 53.27%
   * - setup slack, worst of all modes and corners
     - 0.212 ns
     - 0.251 ns
   * - hold slack
     - 0.107 ns
     - 0.077 ns
   * - wire length
     - 4.06 m
     - 4.12 m
   * - power at the workload
     - 72.7 mW
     - 73.1 mW

The spare cells and the new chain order alone had cost setup slack. A trial with both (build ``build2``, 4 threads) missed by 0.018 ns at the slow corner on a BIST log path across the SRAM column, ``u_mbist.read_macro[11]`` to ``u_mbist.log_entry[44]``, where sign-off's extraction read the path 0.08 ns slower than the flow's. The repairs after the tree and on the extracted routes then aimed for 0.15 ns instead of 0, and the flow's finish read 0.247 ns and sign-off 0.251 ns. Hold slack fell from 0.107 to 0.077 ns, measured after the 0.05 ns hold uncertainty.

The project's own checks ran on the same layout after the command: floorplan and scan on the placed layout, pad order, scan shift and capture through the eight chains of the final netlist, four-state outputs after reset, BIST on the final netlist, electromigration and IR at 1.25 times, the views, and every selftest. The sign-off's bench in this run was the earlier ``test=workload`` (parts one after another); the peak-window workload of commit ``7b5ed9a`` is signed in the release run.
