Release 1.2: the 125 MHz grade
==============================

Release 1.2 lays out the RTL of revision 1.1 afresh with ``core_clk`` at 8.0 ns (:doc:`../doc/specification`, speed grades). ``make GRADE=125`` builds it in ``build/g125`` from the patched 1.1 copy, with the floorplan, pad ring, macro placement, keep-out, power grid, the 57 spare clusters, the eight scan chains with their order rules, the clock gates and the ADC hold scheme of 1.0. None of them was changed, so no path or congestion report was needed to justify a change.

The first run took the 1.1 RTL unchanged through synthesis for 8.0 ns, placement, clock trees, routing and the finish stage, at 8 threads on commit ``9e13c60``. It closed at every stage after the clock trees, and no RTL change, ECO or second layout was needed. Its layout is byte for byte that of every later commit up to the whole run, since no flow input changed after it.

Synthesis
---------

Synthesis for 8.0 ns gave 55,623 cells by its own count, of which 8,825 are registers (the 1.1 copy at 8.5106 ns: 55,404 by the same count). Its layout estimate missed 8.0 ns by 0.11 ns, on the reset bound of the falling-edge ``up_clk`` divider, a path that the clock tree then moves (``build/g125/synth/synth.log``). It took 14 s.

First placement by path class
-----------------------------

``make GRADE=125 path-classes`` times the placed design at the slow corner, with ideal clocks and placement estimates, and sorts each endpoint within 0.5 ns of failing into the first class that it matches. Paths from an SRAM count as SRAM reads whatever they reach.

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - within 0.5 ns
     - worst (ns)
     - TNS (ns)
   * - BIST compare and log
     - 19
     - 248
     - -0.350
     - -2.493
   * - SRAM read registers and their fan-out
     - 0
     - 364
     - 0.153
     - 0
   * - FIR multiply-accumulate
     - 0
     - 11
     - 0.009
     - 0
   * - position dividers
     - 0
     - 5
     - 0.236
     - 0
   * - FFT butterfly and tune
     - 0
     - 2
     - 0.426
     - 0
   * - half-cycle paths (falling-edge ``up_clk`` divider)
     - 1
     - 16
     - -0.338
     - -0.338
   * - upstream pins
     - 0
     - 9
     - 0.266
     - 0
   * - CIC, mixer
     - 0
     - 9, 5
     - 0.245, 0.320
     - 0

The worst paths of the two failing classes::

   -0.350  u_core.u_mbist.read_invert_stage[2]$_DFF_PN0_/Q -> u_core.u_mbist.log_entry[297]$_DFFE_PP_/D
   -0.236  u_core.u_mbist.read_invert_stage[2]$_DFF_PN0_/Q -> u_core.u_mbist.log_entry[298]$_DFFE_PP_/D
   -0.210  u_core.u_mbist.read_invert_stage[2]$_DFF_PN0_/Q -> u_core.u_mbist.log_entry[217]$_DFFE_PP_/D
   -0.338  u_core.u_up_link.up_clk$_DFF_NN0_/Q -> u_core.u_up_link.up_word[9]$_DFFE_PN0P_/D
    0.128  u_core.u_up_link.up_clk$_DFF_NN0_/Q -> u_core.u_up_link.up_word[0]$_DFFE_PN0P_/D

In all, 20 endpoints failed, for a WNS of -0.350 ns and a TNS of -2.831 ns. The BIST class fails at the invert stage, which fans out to every bit of the 64-bit compare and so to every bit of the log entry. That is a fan-out that buffering and sizing mend, not a logic depth. The half-cycle path fails on one bit of the upstream word whose load enable sits far from the divider. The SRAM reads are the tightest class that passes, with about 0.15 ns.

What closed each class
----------------------

The clock tree stage repairs setup to the 0.15 ns margin of 1.0 at both corners and then hold. Before its repairs the built trees gave -1.384 ns of setup at the slow corner (TNS -77.1 ns), after them +0.163 ns (``build/g125/flow/5_cts_slack.rpt``). The repairs added 368 cells for slew and load, 33 for setup and 473 hold cells (1.0: 497, 39 and 441).

.. list-table::
   :header-rows: 1

   * - class
     - placed, ideal clocks
     - after the tree stage
     - routed (flow's extraction, nominal RC)
     - cause and fix
   * - BIST compare and log
     - -0.350
     - none within 0.5 ns
     - none within 0.5 ns
     - fan-out of the invert stage: buffered and sized by the repair
   * - SRAM read and fan-out
     - 0.153
     - 0.187
     - 0.185
     - the macro's clock-to-output; sizing of the read register's input
   * - FIR multiply-accumulate
     - 0.009
     - 0.322
     - 0.256
     - sizing
   * - position dividers
     - 0.236
     - 0.367
     - above 0.5
     - sizing
   * - FFT butterfly and tune
     - 0.426
     - above 0.5
     - above 0.5
     - sizing
   * - half-cycle paths
     - -0.338
     - 0.338
     - above 0.5
     - the tree stage raises the falling-edge branch of ``core_clk`` (0.516 ns of 0.532 ns made up), and the repair buffers the load enable
   * - upstream pins
     - 0.266
     - above 0.5
     - above 0.5
     - propagated clocks on both sides

The routed layout has no router or antenna violation, and the finish stage reads a worst slow-corner setup of 0.160 ns and a worst fast-corner hold of 0.125 ns (``build/g125/flow/7_finish_slack.rpt``). The whole flow from synthesis took about 3 minutes.

Timing at sign-off
------------------

The sign-off's timing, clock, electrical, crossing and constraint checks on that layout (``signoff run --only sdc,slack,clocks,electrical,constrained,exceptions,crossings``) all passed: slack 63 of 63, clocks 33 of 33, electrical 28 of 28, crossings 8 of 8, ``sdc`` 34 of 34 with the 8.0 ns clock and a longest bound of 8.0 ns in every mode. The worst setup slack was 0.143 ns and the worst hold slack 0.092 ns.

The worst setup paths are the SRAM read registers, as the plan expected::

   0.1433  u_core.u_buffers.u_raw0.u_macro -> u_core.u_buffers.u_raw0.dout[31]$_DFF_P_
   0.1542  u_core.u_buffers.u_raw1.u_macro -> u_core.u_buffers.u_raw1.dout[29]$_DFF_P_
   0.1634  u_core.u_buffers.u_trk0.u_macro -> u_core.u_buffers.u_trk0.dout[27]$_DFF_P_
   0.2089  adca_d[4] -> u_core.u_fir.partial[0][46]$_DFFE_PP_

On the worst one the macro's clock pin is reached at 2.356 ns through its clock gate, its read data takes 6.798 ns, and the read register's clock comes at 1.984 ns with the early derate. The read register is thus clocked about 0.37 ns before the macro, which is what the read path loses. It is the largest remaining margin to win, by moving the macros' gates up their trees, if a later grade needs it.

Since nothing failed, no ECO stage was run on the routed database.

1.0 and 1.1 after the change
----------------------------

The constraints now read the period and the crossing bound from ``constraints/grade.tcl``, whose defaults are the values of 1.0, and the uncertainties follow the period (3% for ``core_clk``, 6% for ``up_clk``, rounded to 0.1 ps, which gives 1.0's 0.2553 and 0.5106 ns exactly). Synthesis and every layout stage of 1.0 ran again because the constraint files changed. From a clean worktree of commit ``9e13c60`` (``make finish eco-layout``, 2 minutes 48 seconds at 8 threads):

.. list-table::
   :header-rows: 1

   * - layout
     - MD5 of ``final.def``
     - released
   * - 1.0, ``build/flow/final.def``
     - ``b816635bff16e6bfa6d6bcedecf9661a``
     - the same (1.0 release)
   * - 1.1, ``build/eco1/flow/final.def``
     - ``dd87e95f1a2864528bc0ab3e416a5868``
     - the same (1.1 release)
