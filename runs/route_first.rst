First routing of the frozen die
===============================

The first routed layouts came from the clock tree, routing and finish stages on the 1,950 um trial core, and then on the frozen 2,010 um core. Both failed on the supply grid, not on signals.

.. list-table::
   :header-rows: 1

   * - run
     - router violations
     - cause
   * - 1,950 um core
     - 1,123
     - 486 TopVia2 cut faults and 63 VDD-VSS shorts at the pad straps, 59 Metal4 shorts at the FFT0 and TRK3 edge, the rest on the same shapes
   * - 2,010 um core
     - stopped
     - ``DRT-0073``: no access point for FFT1's ``A_BIST_ADDR[4]``

The report lines that pointed at the causes:

::

   violation type: Short   srcs: net:VDD net:VSS
     bbox = (1638.8000, 1820.1400) - (1640.0300, 1820.1400) on Layer Metal4
   violation type: Short   srcs: net:VDD net:VSS
     bbox = (327.1600, 1408.7800) - (378.1600, 1414.7800) on Layer TopMetal2
   violation type: Cut Short   srcs: net:VDD
     bbox = (328.7500, 1329.5100) - (328.8300, 1330.2700) on Layer TopVia2
   [ERROR DRT-0073] No access point for u_core.u_tune.u_fft1.u_macro/A_BIST_ADDR[4]

Diagnosis and fixes, all in one run:

* FFT0 abutted TRK3 back to back, and both macros carry their Metal4 supply pins to that edge, so VDD of one met VSS of the other along y = 1,820.14 um. FFT0 now stands 4.2 um above the column; the FFT channel is the slack that pays for it.
* A core TopMetal2 strap of one net runs out over the ring to its own ring side, and crossed the other net's 60 um pad strap on the same layer. The pad step now cuts such straps back 3 um short of the pad strap, and removes the other net's ring vias under it. The strap keeps its connection at its far end.
* The pad straps' via arrays were laid over the grid's own TopVia2 arrays between the same strap and ring, so cuts overlapped. The pad step now replaces the net's own TopVia2 arrays in that area.
* A Metal1-to-TopMetal1 via stack on the row beside FFT1's pin edge shut in a Metal2 pin. Rows now end 2 um from macro edges.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (commit ``07be392``)
   * - router violations with fillers
     - 1,123
     - 0
   * - antenna violations
     - 3
     - 0
   * - setup WNS, slow, extracted
     - 0.000 ns
     - 0.000 ns
   * - hold WNS, slow and fast, extracted
     - -0.525 and -0.344 ns
     - -0.066 and -0.008 ns

The remaining hold misses are at the SRAMs' ``A_BIST_DIN`` pins of TRK0 and TRK1. The whole flow from RTL to the routed database takes about 3 minutes at 8 threads.
