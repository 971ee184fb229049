RTL freeze and the die
======================

The RTL was frozen at commit ``3ea7894``, which also sets the core size of this record. The chip's cell area was measured on the placed, scan-stitched database (``make place``, slow corner, 8 threads), and the core was sized for 53% utilization by the specification's definition.

::

   PASS utilization: 56.39% (cells 1040504 um2 + macros 1049080 um2 over 3705598 um2)   core 1,950 um
   PASS utilization: 53.01% (cells 1041634 um2 + macros 1049080 um2 over 3943950 um2)   core 2,010 um

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells plus macros
     - 2,090,714 um²
   * - core less keep-out at 53%
     - 3,944,743 um²
   * - core side
     - 2,008.7 um, set to 2,010 um
   * - die side and area
     - 2,770 um, 7,672,900 um²
   * - DR-7 minimum core (column and FFT pair)
     - 1,725.6 um
   * - north pad minimum core (DR-6)
     - 1,895 um
   * - west pad minimum die
     - 2,240 um

At 2,010 um every floorplan and scan check in CI passes. Placed setup at the slow corner with ideal clocks moved from met to WNS -0.708 ns, TNS -2.579 ns. The worst path is the half-cycle path from the falling-edge ``up_clk`` divider to the upstream word register's load enable: the divider's output also drives the long route to the ``up_clk`` pad at the east edge, with a 1.39 ns slew at the divider. Timing repair after the clock tree is expected to isolate that load; if it does not, the next step is a separate pad driver for the divider output.

Later RTL changes need a reason from a report, a review or a failing test, named in the commit.
