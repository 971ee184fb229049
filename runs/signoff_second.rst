Second whole sign-off
=====================

The second whole sign-off ran on the layout built from commit ``95d02e3`` (rows 6 um clear of the SRAM edges, signal terminals on Metal5, shift-mode hold repair in the tree stage, fill on the 5 nm grid), with ``--record``, at 12 cores. Its timing checks read the constraints of commit ``ef734a8``, which adds the setup cut into scan data pins from flip-flops in ``func``.

::

   PASS  crossings    8 of 8 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed       VDD 3.46 mV (0.29%), VSS 3.25 mV (0.27%)
   PASS  power        5 of 5 items passed       72.9 mW
   PASS  rtl          7 of 7 items passed
   FAIL  exceptions   fail reasons: 2 of 24 exceptions have no reason ... at constraints/func.sdc:93, :95
   FAIL  drc          fail rule/M1.e: 3 ... at (1551.82, 1156.02), (1606.43, 1156.02), (2278.11, 1156.02)
                      fail rule/M2Fil.h: 5 ... coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00
                      fail rule/M3Fil.h: 2 ...

.. list-table::
   :header-rows: 1

   * - check
     - first whole run
     - second whole run
   * - crossings
     - 1,149 unlisted
     - pass
   * - routing
     - 54 nets above Metal5
     - pass
   * - electrical
     - 12 pad pins over the pad's limits
     - pass
   * - slack
     - 7 hold items, worst -0.378 ns
     - pass
   * - drc markers
     - 1,840
     - 10
   * - exceptions
     - pass
     - fail, see below

Diagnosis:

* The exceptions check failed on two ``rst_n`` exceptions at lines 93 and 95. The run's timing checks had read ``constraints/func.sdc`` with the new scan data cut, which moved those lines down by six; the file was then edited back in the working tree while the run went on, and the exceptions check looked for the reasons at the new line numbers in the old file. Commit ``ef734a8`` holds the file that the timing checks read, with every reason in place. The check has not yet run on it.
* The three M1.e markers stand at y = 1,156.02 um, 0.1 um below TRK1's lower edge, which faces the TRK0-TRK1 pin channel. Rows end 6 um from the edge, so a routed Metal1 shape at a pin is the likely cause; it is not yet found.
* M2Fil.h and M3Fil.h are density windows over the logic, where the router leaves little Metal2 and Metal3 and the tiled fill does not make up the 25%.

The DRC took 43 minutes of the run's time, and LVS passed. The whole run took 52 minutes and ended ``SIGNOFF FAIL`` with 27 checks passed and drc and exceptions failed. Its figures are in ``runs/signoff.csv``: setup slack 0.246 ns, hold slack 0.09 ns, 72.9 mW.
