Hand-off
========

Vidin-BPM is handed to chip integration as one flat block with its pad ring, signed off at the targets of the specification, in two revisions and two speed grades. Version 1.0 is the base layout. Revision 1.1 is a metal-only change of it that adds ``STATUS.adc_overrange`` and reads ``ID`` as 0x56420002 (:doc:`revision_1_1`). Both share every mask below Metal1, and only Metal1 to Metal5, their vias and the metal fill differ. Release 1.2 is the RTL of 1.1 laid out afresh for a 125 MHz core clock, with masks of its own in every layer (see Release 1.2 below). This note lists what the package holds, how each part was made and checked, and what an integrator needs from the design: clocks, modes and constraints, pads and board loads, the supply grid and its margins, the clock trees, the spare cells, the known limits of the verification, and how to rebuild every result.

Package
-------

``make views`` writes the package into ``build/views`` from the finished layout, and ``make check-views`` checks every view against the layout. The figures of this section come from the release run of version 1.0 (:doc:`../runs/release`).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
     - checked by
   * - GDS with seal ring and fill
     - ``vidin_bpm.gds``
     - ``make gds``: the kit's cell layouts merged into the routed DEF, metal fill placed in each free area, the kit's seal ring
     - sign-off ``drc`` (the kit's deck with density rules) and ``lvs``; ``check-views`` reads its top cell and extent
   * - LEF abstract
     - ``vidin_bpm.lef``
     - the router's abstract writer on the finished database, occupied layers bloated
     - ``check-views``: size equal to the die, pins equal to the layout's ports
   * - final netlist
     - ``vidin_bpm.v``
     - the finished database without fill, filler, corner and bond-pad cells
     - sign-off ``equiv`` (against the synthesized netlist) and ``rtl`` (against the RTL), ``gatesim`` (every bench run), and the own scan and BIST simulations
   * - SPEF, slow, typical and fast
     - ``vidin_bpm_slow.spef``, ``_typ``, ``_fast``
     - the finish stage's extraction with the platform's rules, capacitance scaled by 1.12, 1.00 and 0.88 as the timing stages take the corners; the pads' outer pin nets are left out
     - ``check-views``: one design, the same nets at every corner, the scale of each corner
   * - Liberty, slow, typical and fast
     - ``vidin_bpm_slow.lib``, ``_typ``, ``_fast``
     - the router's timing model writer, one session a corner with that corner's libraries and parasitics and the ``func`` constraints
     - ``check-views``: the cell, every port, timing arcs and setup checks
   * - constraints
     - ``func.sdc``, ``shift.sdc``, ``bist.sdc``, ``shared.sdc``
     - the project's constraints of each mode
     - sign-off ``sdc``, ``constrained``, ``exceptions`` and ``slack`` in each mode

The release GDS holds one top cell, ``vidin_bpm``, of 2,770 x 2,770 um with 57 layers in use (:doc:`reports/gds`). In the release run the sign-off's DRC with the kit's deck and its density rules found no violation, and LVS passed its 22 items: the GDS holds every shape of the routed database, its cells and macros equal their own layouts, no open, short or port fault was found, and the comparison of the top level matched 210,573 instances, 68,308 nets and 58 ports. The kit's SRAMs, pads, corner and filler cells are black boxes to both checks.

The other deliverables are committed in ``doc/`` with the generators that make them:

.. list-table::
   :header-rows: 1

   * - deliverable
     - document
     - made by
   * - GDS summary: top cell, extent, checksum and layer use
     - :doc:`reports/gds`
     - ``make gds-report``
   * - pad order, checked against the port groups of the interface
     - :doc:`pad_order`
     - ``make pad-order``, checked by ``make check-pad-order``
   * - IR drop at the peak workload, with power by unit and by macro and the drop map
     - :doc:`reports/ir_report`
     - ``make ir-report``
   * - electromigration of every supply layer and via level at the same current
     - :doc:`reports/em_report`
     - ``make em-report``
   * - scan and BIST simulations on the final netlist
     - :doc:`verification` (final netlist), log excerpts in ``doc/reports/scan_shift.txt`` and ``doc/reports/bist_netlist.txt``
     - ``make scan-shift`` and ``make bist-netlist`` with ``OWN_DEF=build/flow/final.def``
   * - sign-off report excerpt
     - :doc:`../runs/release`
     - ``make release``

Clocks and modes
----------------

The chip has three source clocks, each on its own pad, and one forwarded clock. Their domains meet only through synchronizers, Gray-coded FIFO pointers and FIFO data that the pointers qualify (:doc:`specification`).

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func`` and ``bist``
     - in ``shift``
     - source
   * - ``core_clk``
     - 8.5106 ns (117.5 MHz), setup uncertainty 0.2553 ns
     - 40 ns
     - pad
   * - ``adc_clk``
     - 21.2766 ns (47 MHz), both edges
     - 40 ns
     - pad, from the ADC
   * - ``dn_clk``
     - 20 ns (50 MHz)
     - 40 ns
     - pad, forwarded by the host
   * - ``up_clk``
     - 17.0212 ns, ``core_clk`` divided by two on its falling edges
     - timed as data on ``core_clk``
     - output pad, from the divider flip-flop

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - held pins
     - what it times
   * - ``func``
     - ``func.sdc`` and ``shared.sdc``
     - ``test_mode`` 0, ``scan_en`` 0
     - the mission mode at the port budgets of :doc:`interface`
   * - ``shift``
     - ``shift.sdc`` and ``shared.sdc``
     - ``test_mode`` 1, ``scan_en`` 1
     - scan shift at 25 MHz on each domain's own clock pad, inputs 1 to 10 ns, outputs -1 to 10 ns, 5 pF on every output
   * - ``bist``
     - ``bist.sdc``, which reads ``func.sdc``
     - as ``func``, and every macro's ``A_BIST_EN`` at 1
     - the memory test at the functional clocks

Hold uncertainty is 0.05 ns on every clock, and on-chip variation is 5% early and late. Every timing exception has its reason in the constraints, and :doc:`physical` (timing exceptions) lists them by class with their endpoints and the checks that cover those inside one clock. In short: the ADC buses' same-edge setup checks are cut because each value is captured on the opposite edge, the scan data pins have no setup check in ``func`` because ``scan_en`` is 0, the upstream word has a setup multicycle of 2 and a hold multicycle of 1 against ``up_clk``, and the clock crossings, the scan inputs and ``rst_n`` are bounded to 8.5 ns (8.0 ns in 1.2) with their hold checks cut.

Pads and board loads
--------------------

The ring holds 72 pads: 54 signal pads, five core supply pairs and four I/O supply pairs, in the order of :doc:`pad_order`. Inputs are ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The constraints take every input as driven by a ``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1

   * - pins
     - board side
   * - ``adca_*``, ``adcb_*``
     - valid from 1.0 ns to 4.8 ns after each ``adc_clk`` edge
   * - ``rev_marker``, ``pm_trig``
     - valid from 1.0 ns to 10.0 ns after the ``adc_clk`` rise
   * - ``dn_d[3:0]``
     - valid from 1.0 ns to 9.0 ns after the ``dn_clk`` rise
   * - ``up_d[10:0]``, ``up_clk``
     - 5 pF each; the board samples ``up_d`` on the ``up_clk`` rise with 6.8 ns of setup and 1.0 ns of hold
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - static in ``func``; ``rst_n`` asynchronous

The output pads drive the 5 pF within their delay tables but above the capacitance and slew limits of their Liberty views, and the sign-off judges those pins against the board load (``[[timing.macro_pin]]`` in ``signoff/vidin_bpm.toml``). Each supply pad keeps a 10 um gap to its neighbours, filled by an I/O filler, because some of the kit's supply pads break its rules where they abut another pad.

Supply grid and margins
-----------------------

The core supply enters at the ten core supply pads and reaches the cells through a ring and straps on TopMetal1 and TopMetal2, via stacks to the Metal1 rails, and Metal5 stripes over the SRAMs (:doc:`physical`, power grid). The grid was sized for 130 mA per rail, 1.25 times a peak estimated at 104 mA. The workload draws less, so the grid has margin on both limits.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - power over the peak window of the workload (typical corner)
     - 73.05 mW, of which the pads take 7.13 mW
     - planned 125 mW
   * - core current on each rail
     - 54.9 mA
     - grid sized for 130 mA
   * - static drop at the workload, VDD and VSS (sign-off ``ir``)
     - 3.21 mV (0.27%) and 3.43 mV (0.29%)
     - 1.6%
   * - static drop at 1.25 times, VDD and VSS (own check)
     - 4.01 mV and 4.29 mV
     - 24 mV (2% of 1.2 V)
   * - worst supply wire or via at 1.25 times (own check)
     - 31.0% of 70% of the LEF DC limit, a Metal1 rail of VSS
     - 100%

:doc:`reports/ir_report` gives the power by unit and by macro, the worst cells and the drop map, and :doc:`reports/em_report` the worst segment and via of every layer and via level, with the pad straps and the SRAM stripes. The drop is about a sixth of the limit, so an integrator can take the block's share of a chip-level drop budget as 4.3 mV at 1.25 times its peak.

Clock trees
-----------

:doc:`physical` (clock trees) gives the figures of each tree at both corners. In short, at the slow corner ``core_clk`` reaches its 7,697 sinks 1.83 to 2.18 ns after the pad (0.77 to 0.88 ns at the fast corner), ``adc_clk`` its 594 sinks in 1.43 to 1.59 ns, and ``dn_clk`` its 608 sinks in 1.24 to 1.26 ns. ``up_clk`` reaches its pad 7.37 ns after the launching ``core_clk`` fall at the slow corner, and the ``up_d`` pads lie from 1.27 ns before to 0.37 ns after it. An integrator that drives ``core_clk`` from another block must allow for the 1.8 to 2.2 ns of insertion. The ADC capture flip-flops see ``adc_clk`` 1.45 to 1.59 ns after the pad at the slow corner, and hold at the ADC pins is met by delay cells between the pads and the flip-flops.

Spare cells
-----------

Version 1.0 carries 627 spare cells (0.99% of the cells) and 171 tie cells in 57 clusters on a 201 um grid over the logic: NAND2, NOR2, AND2, XOR2, inverters, buffers, 2:1 multiplexers and one scan flip-flop a cluster on ``core_clk``. Their inputs are tied and their outputs open, and each is named ``spare_<kind>_<n>`` for an ECO script to find (:doc:`physical`, spare cells).

Revision 1.1 uses 12 of them: 7 in cluster 18 (one inverter, two NOR2, one NAND2, the AND2, the multiplexer and the scan flip-flop) and 5 in cluster 28 (one NOR2, one NAND2, one inverter, the AND2 and the multiplexer). 615 remain for a later change, 56 of them scan flip-flops. Cluster 18 still has a NAND2, an inverter, the XOR2 and the buffer, and cluster 28 a NAND2, a NOR2, an inverter, the XOR2, the buffer and its scan flip-flop. ``eco/eco1.tcl`` shows how a change is wired on spares, stitched into a chain and routed again.

Revision 1.1
------------

Revision 1.1 is built at commit ``c9cb156`` by ``make eco-gds`` on the routed 1.0 database, and ``make views`` has its counterpart ``make eco-views`` (``build/eco1/views``), checked by ``make check-views-eco1``. Later commits build no ECO (:doc:`revision_1_1`). Its ports, pins, pad order and constraints are those of 1.0, and so are the clock trees, since the used spare flip-flop was already a leaf of the ``core_clk`` tree.

The scan flip-flop of 1.1 (``spare_sdff_18``) stands in chain 1, between ``u_core.u_regs.data[27]`` and ``u_core.u_regs.address[4]``, so chain 1 holds 1,276 flip-flops in 1.1 and 1,275 in 1.0. A tester needs the 1.1 chain list, which the ECO writes as ``build/eco1/flow/scan_chains.txt``. The other seven chains are unchanged.

The GDS report gives two checksums for each stream. The MD5 of the file changes with every stream, because the GDS header holds the date of the stream and the fill is written in the order in which its tiles finish. The content checksum leaves out those dates and the order of cells and of the elements in each cell, so a rebuild of a release reproduces it. The released 1.0 stream, three earlier streams of the same layout and the stream of the whole run of commit ``4c06f83`` all give the content checksum ``1468ece2b47e77b3adc2d8a2c36fc813`` (:doc:`reports/gds`), while their MD5 sums differ. Revision 1.1 gives ``3cc0d349096b71c3696c6db6f14b9b5a`` in both of its streams, from the runs of commits ``e2115da`` and ``4c06f83`` (:doc:`reports/gds_1_1`).

Release 1.2
-----------

Release 1.2 is built by ``make GRADE=125 gds`` in ``build/g125``, and its package by ``make GRADE=125 views``, checked by ``make GRADE=125 check-views``. Its ports, pins, pad order, die, floorplan, supply grid, modes and constraint files are those of 1.0, and its registers and ``ID`` those of 1.1. You tell it from 1.1 by its marking alone. The figures of this section come from the whole run of commit ``24c9d8f`` (:doc:`../runs/release_1_2`).

.. list-table::
   :header-rows: 1

   * - item
     - 1.2
     - 1.0 and 1.1
   * - ``core_clk``
     - 8.0 ns (125 MHz), setup uncertainty 0.24 ns
     - 8.5106 ns, 0.2553 ns
   * - ``up_clk``
     - 16.0 ns, setup uncertainty 0.48 ns
     - 17.0212 ns, 0.5106 ns
   * - bound on crossings, scan inputs and ``rst_n``
     - 8.0 ns
     - 8.5 ns
   * - worst setup and hold slack at sign-off
     - 0.143 ns (an SRAM read register of RAW0, slow corner), 0.092 ns (fast corner)
     - 0.251 ns, 0.077 ns
   * - power over the peak window, typical corner
     - 76.75 mW, of which the pads take 7.39 mW
     - 73.05 mW
   * - static drop at the workload, VDD and VSS
     - 3.34 mV and 3.51 mV (0.29%)
     - 3.21 mV and 3.43 mV
   * - static drop at 1.25 times, VDD and VSS (own check)
     - 4.18 mV and 4.39 mV, against 24 mV
     - 4.01 mV and 4.29 mV
   * - worst supply wire or via at 1.25 times (own check)
     - 36.9% of 70% of the LEF DC limit, a Metal1 rail of VSS
     - 31.0%
   * - ``core_clk`` insertion at the slow and fast corners
     - 2.06 to 2.36 ns, 0.84 to 0.99 ns
     - 1.83 to 2.18 ns, 0.77 to 0.88 ns
   * - ``up_d`` at the pads against ``up_clk``, slow corner
     - -1.17 to -0.50 ns; setup and hold slack at the board 4.47 and 1.07 ns
     - -1.27 to +0.37 ns
   * - placed instances, spare cells
     - 67,783; 627 spare gates and 171 tie cells in 57 clusters, all unused
     - 67,754; 615 left after 1.1

The constraint files of the package are those of the repository with ``constraints/grade.tcl``, whose defaults the views step sets to 8.0 ns, so that a tool that reads ``func.sdc`` from the package gets the grade's clocks. In the repository the same files give 1.0's values unless ``CORE_PERIOD_NS`` and ``CROSSING_BOUND_NS`` are set, as the grade's sign-off configuration does in each mode. The Liberty views of 1.2 were written with the grade's clocks, one corner a session. The clock report of the grade's layout is ``doc/reports/clock_report_1_2.txt``. The scan chains are those of the grade's own tree stage, in ``build/g125/flow/5_cts_scan_chains.txt``, with the same order rules and 8,825 flip-flops (the sticky flip-flop of 1.1 is an ordinary register here).

Because the read data of a 512x64 SRAM leaves only about 0.8 ns at its read register at 125 MHz, the worst setup paths of 1.2 are the SRAM reads, 0.14 to 0.18 ns at sign-off. An integrator who adds delay on ``core_clk`` inside the block, or a later change near the SRAM column, must keep the read registers' clock from arriving earlier against the macros' clock.

Release 1.3
-----------

Release 1.3 is built by ``make LP=1 gds`` in ``build/lp``, and its package by ``make LP=1 views``, checked by ``make LP=1 check-views``. Its ports, pins, pad order, die, floorplan, supply grid, modes, clocks and constraint files are those of 1.0, and its registers and ``ID`` those of 1.1, cycle for cycle at the pins. You tell it from 1.1 by its marking alone. The figures of this section come from the whole run of the release commit (:doc:`../runs/release_1_3`).

.. list-table::
   :header-rows: 1

   * - item
     - 1.3
     - 1.1
   * - power over the peak window, typical corner
     - 47.68 mW, of which the pads take 7.13 mW
     - 73.05 mW, of which the pads take 7.13 mW
   * - static drop at the workload, VDD and VSS
     - 2.22 mV and 2.42 mV
     - 3.21 mV and 3.43 mV
   * - static drop at 1.25 times, VDD and VSS (own check)
     - 2.78 mV and 3.03 mV, against 24 mV
     - 4.01 mV and 4.29 mV
   * - worst supply wire or via at 1.25 times (own check)
     - 27.5% of 70% of the LEF DC limit
     - 31.0%
   * - worst setup and hold slack at sign-off
     - 0.175 ns, 0.101 ns
     - 0.251 ns, 0.077 ns
   * - flip-flops behind a clock gate
     - 7,916 of 8,892, behind 123 gates
     - 1,617 of 8,881, behind 12 gates
   * - placed instances, spare cells
     - 59,680; 627 spare gates and 171 tie cells in 57 clusters, all unused
     - 67,754; 615 left after 1.1

Clock gating and integration. The gates are ``sg13g2_slgcp_1`` cells inside the block, all on ``core_clk``, ``adc_clk`` and ``dn_clk`` as they enter from their pads, so nothing changes at the block's boundary: the clock pins, their insertion figures and the port budgets are checked by the sign-off as in 1.0. The supply current now follows the data. In the workload's peak window the core draws about 40 mW at the typical corner, but in a clock cycle in which many banks load together (a FIR output with a CIC output and a position record) the current is higher than the average, and in idle stretches lower. The grid is still sized for 125 mW, so the static drop stays small, but if you model the block's supply for noise, take the current per cycle from a simulation of your own traffic rather than from the average. Every gate is open while ``scan_en`` is high, so scan shift clocks every register as in 1.0; a tester that shifts with ``scan_en`` low would see the gated banks hold. In BIST mode the gates follow their functional enables, and the SRAM read registers load on every BIST read.

Release 1.4
-----------

Release 1.4 is commit ``c9cb156``. It is built by ``make COMPACT=1 gds`` in ``build/c``, and its package by ``make COMPACT=1 views``, checked by ``make COMPACT=1 check-views``. Its source, registers, ``ID``, ports, modes, clocks and constraint files are those of 1.3, cycle for cycle at the pins, on a die of 2,520 um square (6,350,400 um²). You tell it from 1.3 by its marking and its outline. The figures of this section come from the whole run of the release commit (:doc:`../runs/release_1_4`).

.. list-table::
   :header-rows: 1

   * - item
     - 1.4
     - 1.3
   * - die
     - 2,520 um square, core 1,759.68 x 1,757.70 um
     - 2,770 um square, core 2,009.76 x 2,007.18 um
   * - power over the peak window, typical corner
     - 49.71 mW, of which the pads take 7.12 mW
     - 47.68 mW, of which the pads take 7.13 mW
   * - static drop at the workload, VDD and VSS
     - 2.45 mV and 2.78 mV
     - 2.22 mV and 2.42 mV
   * - static drop at 1.25 times, VDD and VSS (own check)
     - 3.06 mV and 3.48 mV, against 24 mV
     - 2.78 mV and 3.03 mV, against 24 mV
   * - worst supply wire or via at 1.25 times (own check)
     - 37.3% of 70% of the LEF DC limit, on a Metal1 rail beside the ``up_clk`` divider in the east band
     - 27.5% of 70% of the LEF DC limit
   * - worst setup and hold slack at sign-off
     - 0.259 ns, 0.078 ns
     - 0.175 ns, 0.101 ns
   * - placed instances, spare cells
     - 59,867; 627 spare gates and 171 tie cells in 57 clusters, all unused
     - 59,680; the same spare cells

Packaging. The pad sides and the order of the signal pads on each side are those of 1.0 to 1.3, and so are the pad cells and the bond pads. The positions are new: the pad row runs from 320 to 2,200 um on each side (23 slots of 80 um, against 26), each core supply pair stands at the middle of the west, south and east sides and at one and two thirds of the north side, and the signal pads listed before a pair in 1.0 that do not fit before it continue after it (``adca_d9``; ``dn_d3`` and ``dn_clk``; ``up_d10`` and ``up_clk``). :doc:`pad_order_1_4` gives every pad's side, slot and position, which is the pad cell's lower or left edge from the die's corner along the side. Each bond pad (70 x 70 um) is centred 40 um past that position along the side and 105 um in from the die edge, as in 1.0. A lead frame or substrate of 1.0 to 1.3 therefore does not fit 1.4.

Integration. The clock pins, port budgets and board loads are those of 1.3, and the sign-off checks them as in 1.0. On the compact die the ADC capture clock arrives 1.66 to 1.72 ns after the pad at the slow corner (1.3: 1.28 to 1.70 ns), and the hold of the ADC buses keeps 0.575 ns at the slow corner, which binds (``doc/reports/clock_report_1_4.txt``). The ``up_clk`` divider stands in the east band beside its pad, so ``up_clk`` and ``up_d`` leave from the same corner of the logic. The grid's dense band covers the north-west of the logic, where the FIR sits; the current per strap is about that of 1.0.

Known limits of the verification
--------------------------------

* Three mutants survive that no test at the pins can reach, and the bench leaves a few states unread (:doc:`verification`, known limits).
* The netlist simulations of scan and BIST run without delays: they show the logic and the connections of the final netlist, and its timing is left to the sign-off's static timing. The scan capture is compared against an evaluation of the same netlist, not against the RTL, which the equivalence proof covers, and the 480 read-data registers of the SRAMs are not compared after a capture.
* The power and IR figures come from a simulation without cell delays, so glitch power is left out, and the workload's window holds the transforms for about 15% of its length, which the specification fixes.
* The kit's extra DRC rules are not run by the sign-off, as at a release of a design this size (``[decks] extra_rules = false``), and the DRC treats the kit's SRAMs and pads as black boxes. ``make kit-drc``, one of each level's own checks, runs the kit's maximal deck window by window and judges its filler spacing rules (``M1Fil.b`` to ``M5Fil.b``, ``TM1Fil.b``, ``TM2Fil.b``) and slit rules (``Slt.c.*``), and measures the recommended rule ``TM2.bR`` on the whole chip; it reads none of the deck's other rules (:doc:`../runs/kit_rules`). Since commit ``2aa3279`` every level draws its pad straps in two pieces, keeps its wide TopMetal2 lines 5 um apart and its fill boxes apart, and passes that check. The released GDS of 1.0 to 1.3 carry 60 um pad straps without slits and fill pairs closer than 0.42 um (the run of ``make drc-extra-lp`` on the 1.3 GDS found 106 filler pairs and the ten pad straps, 116 markers, :doc:`../runs/release_1_4`), and those of 1.0 to 1.4 and of the mended sources up to ``981350d`` a strap pair 4 um and the ring's nets 3 um apart on TopMetal2, against TM2.bR's 5 um; the layouts of ``981350d`` carry the fill pairs and pad straps too, on every level but the compact die (:doc:`../runs/kit_rules`).
* On the compact die the floorplan check holds a macro 300 um clear of the north core edge below a north signal pad, not the 400 um of 1.0: the column's top stands 319 um below the edge under ``core_clk``, ``rev_marker`` and ``pm_trig``, whose nets enter into the rows above it.
* In 1.0 the floorplan and scan check (``make check-floorplan``) ran on the placed layout only, because its chain tracer stopped at the inverters that timing repair puts on scan links. The check of 1.1, which the sources now hold, follows those inverters and runs on every routed layout.
* In 1.1, a clear of ``STATUS`` bit 14 that meets a set in the same cycle is shown by the bench only through ``marker_error``, which the same sample set raises (:doc:`verification`, known limits).

Open items
----------

No sign-off item is waived or left open in 1.0, 1.1, 1.2, 1.3 or 1.4. In the levels built from the mended sources, ``signoff/pending`` holds one item of the low-power and compact levels, which leaves the compact die ``SIGNOFF OPEN`` in the whole run of commit ``2aa3279`` and the low-power level in its run at ``2dbba46`` (:doc:`../runs/kit_rules`): the mutant check catches 25 of 30 against 26, because the check's proof leaves two equivalent changes undecided, which the project's unit proofs prove, and no test at the pins tells the other three survivors from the unchanged design (``make mutant-survivors``; :doc:`verification`, known limits). Those two levels are not signed off. The releases carry the defects that the mended sources fix (:doc:`../runs/pin_defects`, :doc:`../runs/stale_record`), and the layouts of the mended sources at ``a20de04`` and ``c2204cb`` carry the raw buffer's trigger on a stale record, which commit ``341fb42`` mends. On the compact die's layout, in the whole run of ``2aa3279``, power over the peak window is 49.73 mW against its 50.0 mW. Outside the sign-off, the released GDS of 1.0 to 1.4 break kit rules that the sign-off's DRC does not run: the pad straps without slits and the close fill pairs of 1.0 to 1.3 (the run on the 1.3 GDS found 106 filler pairs and the ten pad straps, 116 markers, :doc:`../runs/release_1_4`), and TM2.bR at the ring and the strap pairs of all five; the layouts since ``2aa3279`` keep all three (``make kit-drc``, :doc:`../runs/kit_rules`). CI was first timed alone at commit ``83be376``: 20.5 minutes (:doc:`../runs/pin_defects`).

Rebuilding
----------

Every result is made by ``make`` from a clean clone with the installed tools (``tools/README.rst``) and the kit, with ``PDK_ROOT`` and ``FLOW_HOME`` set. ``build/`` starts empty and may be a link to a cache folder. The flow repeats exactly at a fixed thread count, 8 unless you give ``THREADS``.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time at 8 threads
   * - ``bash .ci/run``
     - the test command of the repository, 31 steps over the four levels in three lanes side by side
     - 20.5 minutes alone and 18.2 minutes beside two sign-offs (commit ``83be376``, 30 of 30); 19.1 minutes beside two sign-offs at ``105ef4f`` (30 of 30); 17.3 minutes beside one sign-off at ``2dbba46`` (31 of 31)
   * - ``make gds``
     - synthesis, the layout stages and the GDS
     - about 10 minutes
   * - ``make signoff``
     - the 117.5 MHz, 125 MHz, low-power (after ``make lp-equiv``) and compact layouts, the whole sign-off of each with ``--record`` (``runs/signoff.csv`` holds the figures that the whole run of ``2aa3279`` recorded, with the low-power level's from its run at ``2dbba46``), and the project's own checks on each layout
     - 186 minutes for four levels at commit ``a20de04`` beside CI, 195 minutes at ``c2204cb`` beside CI and the extra DRC rules, 168 minutes at ``105ef4f`` beside CI, 195 minutes at ``f153866`` alone, and 141 minutes at ``2aa3279`` alone, on 15 cores, two sign-offs at a time
   * - ``make release-c``
     - the release bars on the 1.4 layout of a build that ``make signoff`` made
     - 50 minutes at 7 cores beside one sign-off (commit ``c9cb156``)
   * - ``make COMPACT=1 gds``, ``make COMPACT=1 views check-views``
     - the 1.4 layout and GDS in ``build/c``, and its package with the check
     - about 7 minutes
   * - ``make kit-drc``, ``make kit-drc-selftest``
     - the kit's maximal deck window by window and TM2.bR on the whole chip, judged on the filler spacing, slit and TM2.bR rules, on a level's final GDS (``GRADE=125``, ``LP=1``, ``COMPACT=1`` as for any target); the selftest on a small GDS that breaks three of them
     - under 3 minutes at 11 windows at a time on the 117.5 MHz GDS (commit ``2aa3279``); 13 s for the selftest
   * - ``make drc-extra-c``, ``make drc-extra-lp``
     - the kit's extra DRC rules on the 1.4 and the 1.3 GDS of a build that ``make signoff`` made
     - about 90 minutes at 4 cores beside other runs (77 minutes on the mended compact GDS at ``c2204cb``)
   * - ``make mutant-survivors``
     - the survivors of the low-power copy's mutant draw against the unchanged copy: unit proofs, the bench side by side, two controls; ends 11 passed, 1 failed (the listed miss of :doc:`verification`)
     - 19 minutes at 4 jobs beside other runs
   * - ``make release-lp``
     - the release bars on the 1.3 layout of a build that ``make signoff`` made
     - about 48 minutes at 8 cores
   * - ``make LP=1 gds``, ``make LP=1 views check-views``, ``make LP=1 lp-equiv``
     - the 1.3 layout and GDS in ``build/lp``, its package with the check, and its RTL against the sources
     - about 7 minutes, and 5 for ``lp-equiv``
   * - ``make release``
     - the same with the release bars, which allow no open item, compared with ``runs/signoff.csv``
     - about 75 minutes
   * - ``make release-125``
     - the release bars on the 1.2 layout of a build that ``make signoff`` made
     - about 42 minutes at 10 cores
   * - ``make GRADE=125 gds``, ``make GRADE=125 views check-views``
     - the 1.2 layout and GDS in ``build/g125``, and its package with the check
     - about 6 minutes
   * - ``make views check-views``
     - the package and its check
     - 1 minute after ``make gds``
   * - ``make reports``
     - the IR, EM and GDS reports from the sign-off's outputs, the clock, scan and exception reports and the pictures
     - about 10 minutes
   * - ``make pad-order``
     - the pad-order table
     - seconds
