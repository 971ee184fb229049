Release 1.0
===========

Version 1.0 is commit ``90067f6``. On a clean checkout of that commit with an empty build folder, ``make release`` built the layout and the GDS, ran the whole sign-off with the release bars (``--release``, which allows no open item, without ``--record``, so that its record check compares the run with ``runs/signoff.csv``), and ran the project's own checks on the same layout. The layout's DEF is byte for byte that of the fourth whole sign-off (commit ``d57a449``).

::

   PASS  slack        63 of 63 items passed      setup 0.251 ns, hold 0.077 ns
   PASS  electrical   28 of 28 items passed
   PASS  clocks       33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed        27 of 30, 20 of 20 in control
   PASS  coverage     3 of 3 items passed        99.0% lines, 98.0% branches
   PASS  power        5 of 5 items passed        73.05 mW over the peak window
   PASS  ir           2 of 2 items passed        VDD 3.21 mV (0.27%), VSS 3.43 mV (0.29%)
   PASS  drc          3 of 3 items passed        591 rules with density, no marker
   PASS  lvs          22 of 22 items passed      210,573 instances, 68,308 nets, 58 ports
   PASS  goals        3 of 3 items passed        die 7,672,900 um2
   PASS  record       20 of 20 items passed      every figure within 2% of runs/signoff.csv
   SIGNOFF PASS vidin_bpm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off command ran at 10 cores. DRC ended 42 minutes into the run and LVS, the last long check, at 60 minutes. The report holds ``"release": true`` and the verdict ``PASS``. After it, ``make release`` ran the project's own checks on the same layout, and all passed: floorplan and scan on the placed layout (16 of 16), pad order, scan shift and capture through the eight chains of the final netlist, four-state outputs after reset, BIST with twelve injected faults on the final netlist, electromigration (31.0% of what is allowed) and IR at 1.25 times, the views check, and six of six selftests. ``make release`` ended with exit 0.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed instances
     - 67,754, with 627 spare gates and 171 tie cells
   * - cell area and utilization
     - 1,099,764 um², 53.27% as the sign-off measures it
   * - wire length
     - 4.12 m
   * - worst setup and hold slack
     - 0.251 ns and 0.077 ns
   * - clock skew and port skew
     - 0.338 ns and 0.138 ns
   * - timed and excepted endpoints
     - 43,421 and 18,848 (:doc:`../doc/physical`, timing exceptions)
   * - power over the peak window, typical corner
     - 73.05 mW
   * - IR drop, worst rail
     - 3.43 mV (0.29%), 4.29 mV at 1.25 times (:doc:`../doc/reports/ir_report`)
   * - electromigration at 1.25 times
     - 31.0% of 70% of the LEF DC limit (:doc:`../doc/reports/em_report`)
   * - bench
     - record_cycles 110.0, worst latency 77.5 cycles, overlap window 22.15 to 531.54 us

First attempt
-------------

The first release run, on commit ``475ebf2``, passed every check but ``record`` (29 passed, 17 of 18 record items)::

   FAIL  record       17 of 18 items passed
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_overlap_end_ns, bench_overlap_start_ns
   SIGNOFF FAIL vidin_bpm (not signed off): 29 passed; failed: record

``runs/signoff.csv`` had been written by the fourth whole run, whose bench still ran the earlier workload, and the peak-window workload of commit ``7b5ed9a`` prints two new figures. The sign-off's bench check with ``--record`` on commit ``475ebf2`` added them (``bench_overlap_start_ns`` 22,151.8 and ``bench_overlap_end_ns`` 531,538) and updated ``bench_latency_cycles`` from 75.3 to 75.1, and the release run was made again on the commit that holds them. Every other figure of the first attempt lay within 2% of the file, and its own checks passed.
