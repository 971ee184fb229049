First placement
===============

The first placement of the full chip (commit ``1f68757``, die 2,710 um, core 1,950 um) ran from RTL to a placed, scan-stitched database in 24 s. Cells and macros fill 57.5% of the core outside the keep-out by the plan's definition. Setup in ``func`` at the slow corner with ideal clocks:

::

   wns max -6.854
   tns max -36.940

All of the failing paths ran from ``adca_d[0..5]`` and ``adca_d[7]`` into the scan data pin (SCD) of the first flip-flop of each chain. Once the chains are stitched, the timer checks the scan data pins even with ``scan_en`` held at 0 by case analysis, and these paths cross from ``adc_clk`` input delays into ``core_clk`` and ``dn_clk`` flip-flops, so they were timed as unrelated-clock paths.

In functional mode the scan data pins carry nothing, because ``scan_en`` is 0 and the flip-flops take D. The SDC now bounds these paths like the other crossings, only when the netlist has scan flip-flops, so that a synthesized netlist does not see a constraint that matches nothing. The equivalence proof with ``scan_en`` and ``test_mode`` held at 0 shows that the placed, stitched netlist equals the RTL, so nothing functional depends on them.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (commit ``80c77a3``)
   * - WNS (ns)
     - -6.854
     - 0.000
   * - TNS (ns)
     - -36.940
     - 0.000
   * - worst path without scan data
     - -0.008 (``u_up_link.packet``)
     - met

The early sign-off on the placed DEF passed ``sdc``, ``constrained`` and ``exceptions`` in all three modes. Hold, clock trees and routing were not run in this step.
