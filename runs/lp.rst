Release 1.3: power recovery at 117.5 MHz
========================================

Release 1.3 lays out the function of revision 1.1 afresh for at most 65.0 mW over the workload's peak window at the typical corner, with every other limit of 1.0 (:doc:`../doc/specification`, releases and power). ``make LP=1`` builds it in ``build/lp`` from the patched 1.1 copy with the release's own patch ``lp/rtl.patch``, and with the floorplan, pad ring, macro placement, keep-out, power grid, the 57 spare clusters, the eight scan chains with their order rules and the ADC hold scheme of 1.0.

Every power figure below is ``power_mw`` of a ``signoff run --only power`` (typical corner, the locked workload ``test=workload,cases=cases``, window 22,151.8 to 531,538.4 ns). The tables by unit are ``make power-units`` on that run, and the gating tables ``make gating-report``.

Where the power of 1.1 goes
---------------------------

The 1.1 layout as released (the whole sign-off of the 1.1 level at commit ``24c9d8f``) takes 73.05 mW.

.. list-table::
   :header-rows: 1

   * - group
     - 1.1 (mW)
   * - ``sequential_power_mw`` (flip-flops, clock pins included)
     - 36.87
   * - ``clock_power_mw`` (tree buffers and gates)
     - 15.19
   * - ``combinational_power_mw``
     - 12.67
   * - ``pad_power_mw``
     - 7.13
   * - ``macro_power_mw``
     - 1.18
   * - total
     - 73.05

.. list-table:: 1.1 by unit (mW; the clock tree is its own row)
   :header-rows: 1

   * - unit
     - flip-flops
     - behind a gate
     - sequential
     - combinational
     - total
   * - FIR
     - 2,939
     - 0
     - 14.27
     - 5.37
     - 20.02
   * - clock tree (1,626 cells)
     - 0
     - 0
     - 0
     - 0
     - 15.16
   * - CIC
     - 1,001
     - 0
     - 6.40
     - 2.90
     - 9.30
   * - pads
     - 0
     - 0
     - 0
     - 0.02
     - 7.15
   * - mixer and NCO
     - 441
     - 0
     - 2.81
     - 2.59
     - 5.40
   * - buffers (with six SRAMs, 0.78 mW)
     - 684
     - 300
     - 3.39
     - 0.25
     - 4.44
   * - links (upstream, downstream, turn tracker)
     - 1,002
     - 0
     - 3.37
     - 0.63
     - 4.00
   * - position
     - 434
     - 0
     - 1.89
     - 0.28
     - 2.18
   * - tune
     - 825
     - 761
     - 1.44
     - 0.26
     - 1.74
   * - registers
     - 320
     - 0
     - 1.61
     - 0.02
     - 1.63
   * - capture (ADC capture and FIFO)
     - 610
     - 0
     - 1.36
     - 0.25
     - 1.61
   * - spares
     - 57
     - 0
     - 0.29
     - 0.01
     - 0.29
   * - BIST
     - 556
     - 556
     - 0.00
     - 0.09
     - 0.09

In 1.1, 1,617 of the 8,881 flip-flops lie behind the twelve gates of 1.0, and 13.77 mW of the clock tree's 15.16 mW is the ``core_clk`` tree outside them. A flip-flop that is clocked every cycle but rarely loads costs 4.2 uW at the typical corner (the ``u_regs`` configuration registers, which never change in the window, read 5.06 uW each). The largest banks were ``u_fir.partial`` (1,600 flip-flops, 6.74 mW), ``u_fir.data_y`` (512, 2.20 mW), the command and capture FIFO rows (448 and 480, 0.97 and 0.89 mW), and the CIC's partial sums (784, 4.6 mW).

The share of window cycles in which each bank loads is read from the gated clocks of 1.3, which load exactly when the 1.1 code assigns (the enable duty column of the gating table below): the FIR partial sums 9.6% per element, its input rows 2.5% per row and its outputs 0.9% per stream, the CIC's first stage 80% and its second stage and held samples 40%, the mixer and NCO 40%, the position stage 1 to 11%, the FIFO rows 12.5% (capture) and 0% (commands), the register file and the BIST 0%, and the SRAM read registers 0.06 to 20% (the coefficient SRAM 49%). The FIR multiply-accumulate registers (``fetch_y``, ``product``, ``round_sum``) and the mixer products load in nearly every cycle and were left as they are.

The plan's estimate of about 22 mW in the clock pins of the 6,062 ungated ``core_clk`` sinks is near the measured saving of measure 1, 22.0 mW, but that saving splits into 13.6 mW of flip-flop power and 7.4 mW of clock tree, with 1.0 mW of logic. The table above set the order of the measures: the FIR, the CIC and the clock tree first, then the buffers, links, mixer, position and register file.

Measures
--------

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - power (mW)
     - gain (mW)
   * - base
     - the 1.1 copy laid out afresh by the release's flow (flow of ``c62ab90``), with no patch
     - 74.04
     - (1.1 as released: 73.05)
   * - measure 1
     - register-bank clock gating: 99 new gates over the FIR, CIC, mixer and NCO, position, turn tracker, FIFO rows, links, record buffers and register file (``lp/rtl.patch`` of ``43a7ba8`` without its SRAM wrapper hunks)
     - 52.09
     - 21.95
   * - measure 2
     - read registers of the nine SRAM wrappers load only after a read, BIST reads included, each behind a gate (the whole patch of ``43a7ba8``)
     - 48.36
     - 3.73
   * - 57 spare clusters
     - the tree stage keeps the 57 spare clusters of 1.0 (the first two runs had 49, from the release's smaller cell count)
     - 47.91
     - (0.45, layout difference)
   * - measure 5
     - power recovery by sizing on the global routes at the 0.15 ns setup margin, 1,572 cells resized (flow of ``c394b1e``)
     - 47.68
     - 0.23

Measure 3, held operands at the FIR multipliers and position dividers, was not built. The FIR's 4.36 mW of logic in 1.3 is driven by ``fetch_y`` and ``fetch_coef``, which change in the 97% of cycles in which the lanes are busy, so holding them in the idle cycles would save a few percent of it at most; the position stage's whole logic takes 0.27 mW. Measure 4, the clock tree, needed no change of its own: the placer puts each gate beside its bank, every gate drives a tree that the tree builder built (no gate needed the stage's own split), and the gated sinks arrive within -0.054 to +0.044 ns of the free sinks' mean, so no bank spreads far enough to call for a cloned gate. The tree has 2,086 cells against 1,624 in 1.0, and 306 mm of routed wire against 213 mm (``core_clk`` 255.9 mm, ``adc_clk`` 24.9 mm, ``dn_clk`` 25.1 mm, against 185, 15 and 13 mm), because every gate starts a subtree of its own. Behind the gates most of it is still, and the tree draws 6.60 mW against 15.15 mW.

The first two measure runs (measure 1 and measure 2) were laid out while the unit proofs of DR-24 were still being written, after each unit's own side-by-side simulation against its 1.1 unit and the locked bench. The layout that ``make signoff`` signs is built only after ``make lp-equiv`` passes.

1.3 beside 1.1
--------------

The final run is that of measure 5, ``build/lp`` at commit ``c394b1e``'s flow, whose ``final.def`` (MD5 ``daeb81b5``) the whole run of ``0b9578a`` rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - 1.1
     - 1.3
   * - sequential
     - 36.87
     - 21.20
   * - clock
     - 15.19
     - 6.95
   * - combinational
     - 12.67
     - 11.22
   * - pad
     - 7.13
     - 7.13
   * - macro
     - 1.18
     - 1.19
   * - total
     - 73.05
     - 47.68

.. list-table:: by unit (mW)
   :header-rows: 1

   * - unit
     - 1.1
     - 1.3
   * - FIR
     - 20.02
     - 14.64
   * - clock tree
     - 15.16
     - 6.62
   * - CIC
     - 9.30
     - 7.34
   * - pads
     - 7.15
     - 7.15
   * - mixer and NCO
     - 5.40
     - 4.52
   * - buffers
     - 4.44
     - 1.89
   * - links
     - 4.00
     - 1.74
   * - position
     - 2.18
     - 0.57
   * - tune
     - 1.74
     - 1.46
   * - registers
     - 1.63
     - 0.15
   * - capture
     - 1.61
     - 1.19
   * - spares
     - 0.29
     - 0.29
   * - BIST
     - 0.09
     - 0.08

The FIR keeps most of its power: its partial sums now load in 9.6% of cycles, but without the hold multiplexers their D pins follow the adders in every cycle (3.07 uW per flip-flop against 4.21), and ``product``, ``round_sum`` and ``fetch_y`` load every cycle (2.66 mW together).

Gating
------

.. list-table:: flip-flops behind a gate, 1.3
   :header-rows: 1

   * - unit
     - flip-flops
     - gated
     - gates
     - enable duty (weighted by flip-flops)
   * - FIR
     - 2,940
     - 2,414
     - 60
     - 0.082
   * - CIC
     - 1,001
     - 976
     - 5
     - 0.505
   * - links
     - 1,002
     - 888
     - 13
     - 0.106
   * - tune
     - 827
     - 825
     - 5
     - 0.267
   * - buffers
     - 690
     - 684
     - 15
     - 0.201
   * - capture
     - 610
     - 480
     - 8
     - 0.125
   * - BIST
     - 556
     - 556
     - 1
     - 0.000
   * - mixer and NCO
     - 441
     - 363
     - 7
     - 0.409
   * - position
     - 434
     - 426
     - 4
     - 0.078
   * - registers
     - 322
     - 304
     - 5
     - 0.000
   * - total
     - 8,892
     - 7,916
     - 123
     - 0.175

Left on the free clock: the synchronizer and reset synchronizer stages, the port registers (ADC, marker and trigger captures, ``dn_d`` capture, ``up_word``), the falling-edge flip-flops and the ``up_clk`` divider, the spare flip-flops, the banks that load in nearly every cycle, and control registers of under 16 bits. The full table with each gate's sinks and duty is in :doc:`../doc/reports/gating_1_3` (an excerpt).

Timing by path class
--------------------

``scripts/path_classes.tcl`` on the 1.3 layout, slow corner, placement estimates:

.. list-table::
   :header-rows: 1

   * - class
     - placement: failing, near, worst (ns)
     - after the tree: failing, near, worst (ns)
   * - BIST compare and log
     - 0, 0, -
     - 0, 0, -
   * - SRAM read and fan-out
     - 0, 0, -
     - 0, 0, -
   * - FIR multiply-accumulate
     - 0, 5, 0.375
     - 0, 0, -
   * - FFT butterfly and tune
     - 0, 5, 0.412
     - 0, 0, -
   * - half-cycle paths
     - 0, 17, 0.273
     - 0, 3, 0.446
   * - mixer (``valid_sine`` to the products)
     - 2, 11, -0.198
     - 0, 4, 0.421

No gate enable is near failing: the worst enables had 2.66 ns (the upstream packet register, a half-cycle path from ``up_clk``) and 5.4 ns or more elsewhere in synthesis's estimate. After the tree stage the slow corner's setup slack is 0.236 ns and hold 0.108 ns; the finish stage reads 0.382 and 0.323 ns, and the sign-off 0.175 ns of setup and 0.101 ns of hold (whole run of ``0b9578a``). The first 1.3 layout (measure 2) passed ``signoff run --only clocks,slack,electrical``: 33, 63 and 28 items, setup 0.112 ns and hold 0.093 ns.

Clock gates after the tree (DR-22)
----------------------------------

``make LP=1 gate-report`` on ``5_cts`` of the whole run of commit ``0b9578a`` (typical corner, placement estimates) finds 123 gates with 7,925 sinks and at most eight loads on any gate output, so the stage's own split was never used. The output slews are 27 to 109 ps and the worst slew in any gated branch 134 ps, against 150 ps. Gated sinks arrive -0.054 to +0.044 ns from the mean of the free sinks of their clock (``doc/reports/gates_1_3.txt``). The smallest gates (16 flip-flops, in the NCO and register file) drive four leaf buffers each.

Hold and tree cells
-------------------

.. list-table::
   :header-rows: 1

   * - 
     - 1.0
     - 1.3
   * - hold cells added by the tree stage's repair
     - 441
     - 599 (58 by the setup repair's own pass)
   * - hold cells in the final layout
     - 808
     - 1,056
   * - power of the hold cells
     - 0.11 mW
     - 0.14 mW
   * - clock tree cells
     - 1,624
     - 2,086

The banks behind gates arrive close to the free sinks, so most of the added hold cells sit on scan links between gated and free flip-flops; together they draw 0.03 mW more than in 1.0.

What failed on the way
----------------------

- Synthesis's clock gating was tried first and gated nothing: it takes no enable in a module that holds a register with both a synchronous clear and an enable, and the chip is one flat module (tools/README, the low-power release). The gates are therefore instantiated in the RTL.
- The first mutant run on the patched copy caught 23 of 30: the FIR's row gates had turned three unpacked arrays into memories with several write clocks, which the sign-off's prover could not model, so it set no equivalent mutant aside. Declaring them packed gave 26 of 30 and 19 of 20.
- The first floorplan and scan check on the routed 1.3 layout failed all 123 gates: it followed the ``scan_en`` tree through buffers only, and the routing stage had put inverter pairs into it. It now follows inverters and checks the parity.
- The scan shift selftest's broken scan enable went unseen by the pattern in chain 7: the flip-flop it picked, a gated command FIFO row, takes its D from a flip-flop of the same chain, and the shifted pattern came out right by chance (the capture compare still failed). The selftest now picks a flip-flop whose D does not come from its own chain through buffers alone.
- The first measure runs had 49 spare clusters, because the spare count follows the placed cells, which the gating reduced from 63,554 to 55,170. The release now keeps 1.0's 57 clusters.
- Power recovery at the tree stage resized nothing, since the setup repair just before it sizes every cell for slack and area. It runs on the global routes instead.
