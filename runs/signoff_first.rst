First whole sign-off
====================

The whole sign-off ran on the routed layout of the frozen die (commit ``07be392`` and the clock-tree, routing and GDS stages of that hour) in 51.5 minutes at 12 cores. A first attempt stopped in every layout check, because the kit's default LEF list has neither the I/O cells nor the bond pad:

::

   ERROR placement    error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell
                      referenced (bondpad_70x70) for instance (IO_BOND_u_pad_adc_clk)

With the platform's LEF list in the configuration, the run gave ``SIGNOFF FAIL``: 24 checks passed, and crossings, routing, drc, slack, electrical and record failed.

::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  lvs
   PASS  power        5 of 5 items passed       power_mw=71.375
   PASS  ir           2 of 2 items passed       VDD 3.01 mV, VSS 3.05 mV (0.25%)
   FAIL  routing      fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 360.000 um ...
   FAIL  crossings    fail unlisted/func: 1149 crossings with no [[crossing]] entry
   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 12 pins over; worst u_pad_up_clk/pad 5000 fF (at most 2095)
   FAIL  slack        fail hold/func/fast_1p32V_m40C: -0.026732 ns ... to u_core.u_buffers.u_trk0.u_macro/A_BIST_DIN[61]
                      fail hold/shift/slow_1p08V_125C: -0.37752 ns (at least 0), adca_d[0] to u_core.u_cic.half_later_back[2][0]$_DFFE_PP_/SCD
   FAIL  drc          fail rule/NW.b1: 260 ...; rule/M1.e: 8 ...; rule/metal1_filler_Offgrid: 368 ...; topmetal2_filler_Offgrid: 724 ...

Diagnosis and what followed:

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - fix
   * - routing ``top_layer``
     - the 54 signal ports' terminals sat on their bond pads' TopMetal2
     - terminals moved to the same bond pads' Metal5 in the floorplan stage
   * - crossings
     - the configuration listed none; the sign-off drafted four entries
     - listed with their schemes and reasons: FIFO pointers and toggles, the reset requests, FIFO words qualified by the synchronized pointers
   * - electrical
     - the board's 5 pF on the upstream pads' outside pins lies above the pad's Liberty limits
     - the outside pins listed under ``[[timing.macro_pin]]``, within the pad's tables
   * - hold at ``A_BIST_DIN``
     - 4 endpoints short by up to 27 ps at the fast corner
     - open; a larger hold margin toward the SRAMs in the tree stage
   * - hold in ``shift``
     - chain 0's head flip-flop sits beside the ``adca_d[0]`` pad, so the scan-in path is shorter than the clock's 2.6 ns insertion
     - open; shift-mode hold repair in the tree stage
   * - drc, fill off grid
     - the tiled fill started its pattern at each tile's corner, not on the 5 nm grid
     - the pattern now starts at the origin
   * - drc, NW.b1 and M1.e
     - cells in rows that ended 2 um from the SRAM edges put their wells and Metal1 rails too close to the macros' own
     - rows now end 6 um from macro edges

The project's own checks on the same run's currents and voltages:

::

   VSS PASS: 3.050 mV at the workload, 3.813 mV at 1.25 times, limit 24.000 mV (2% of 1.2 V)
   electromigration PASS: the worst stands at 36.1% of what is allowed

The grid was sized for 125 mW and 24 mV. At the measured 71 mW it drops 3.8 mV at 1.25 times the workload, a sixth of the budget, and its worst Metal1 rail segment carries 36% of the current allowed.
