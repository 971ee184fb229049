Physical design
===============

Vidin-BPM is laid out as one flat block inside a ring of 72 pads. The core holds the standard cells, a column of six 512 x 64 SRAMs on its east side with the two FFT memories on top, the COEF memory in the middle of the logic, and a keep-out at its northeast corner. The layout stages are Tcl scripts in ``flow/`` that use OpenROAD's commands. Each stage reads the database of the stage before and writes its own ``.odb`` and ``.def`` into the results folder. The make targets ``floorplan``, ``scan_swap``, ``pdn``, ``place``, ``cts``, ``route``, ``finish`` and ``gds`` run them in that order, and ``tools/`` tells which tool runs each step.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - writes
   * - floorplan
     - ``flow/floorplan.tcl``
     - ``1_floorplan``, with die, rows, tracks, pad ring, macros and blockages
   * - scan swap
     - ``flow/scan_swap.tcl``
     - ``2_scan_swap``, with every flip-flop replaced by its scan twin
   * - power grid
     - ``flow/pdn.tcl``
     - ``3_pdn``, with ring, straps, rails, SRAM grid, pad straps and supply pins
   * - placement
     - ``flow/place.tcl``
     - ``4_place``, with placed cells, scan chains, the ``scan_en`` tree and timing reports
   * - clock trees
     - ``flow/cts.tcl``, ``flow/spares.tcl``
     - ``5_cts``, with the spare cells, the three trees, the chains reordered against the trees and the setup and hold repairs
   * - routing
     - ``flow/route.tcl``
     - ``6_route``, routed with antenna repair, repaired again on extracted wires, with filler cells
   * - finish
     - ``flow/finish.tcl``
     - ``7_finish`` and ``final.def``, with the router's checks, extraction and timing of both corners and both modes
   * - GDS
     - ``flow/gds.py``
     - ``final.gds``, merged with the kit's cells, with metal fill and the seal ring
   * - views
     - ``flow/views.tcl``
     - the hand-off views (``make views``), checked against the layout by ``make check-views``

The stages take their inputs from the environment: ``NETLIST`` (the synthesized netlist), ``SDC_FILE`` (the ``func`` constraints), ``RESULTS_DIR``, ``NUM_CORES``, ``PDK_ROOT`` and ``FLOW_HOME`` (the kit and the OpenROAD platform). Sizes and names that several stages share are in ``flow/settings.tcl``.

To draw a layout, you run ``scripts/plot_layout.tcl`` in OpenROAD with ``QT_QPA_PLATFORM=offscreen``, ``LAYOUT_DEF`` and ``LAYOUT_PNG`` set. It writes an 800 pixel wide picture, or a close look at ``LAYOUT_AREA`` (x0 y0 x1 y1 in um).

Floorplan
---------

Die and core
~~~~~~~~~~~~

The die was fixed at RTL freeze from 53% core utilization, as the specification defines it: the cell area of the placed scan netlist before the clock tree and timing repair, plus the macro area, over the core area less the keep-out. The cell area is measured on the placement stage's database, so it also holds the buffers of the electrical repair (slew, capacitance and fanout) that follows placement, about 1% of the cell area. ``scripts/check_floorplan.tcl`` measures it this way in CI.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - placed scan netlist, standard cells (scan flip-flops, ``scan_en`` tree, ties, electrical repair)
     - 1,041,634 um²
   * - macros, six 512 x 64 and three 256 x 32
     - 1,049,080 um²
   * - free core area at 53%
     - 3,945,000 um²
   * - keep-out
     - 90,000 um²
   * - core area and side
     - 4,035,000 um², 2,008.7 um, rounded up to 2,010 um
   * - die side
     - 2,770 um (core plus 380 um on each side)
   * - die area
     - 7,672,900 um²
   * - utilization as built
     - 53.0%

.. list-table::
   :header-rows: 1

   * - bound
     - value
     - margin at 2,010 um
   * - smallest core that holds the SRAM column and the FFT pair (design review DR-7)
     - 1,729.8 um
     - 280 um
   * - smallest core that keeps the north signal pads west of the macros (DR-6)
     - 1,895 um
     - 115 um
   * - smallest die for the 20 pads of the west side
     - 2,240 um
     - 530 um

The sizes as built follow the sites and rows:

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - core origin
     - (380.16, 381.78) um, the margin rounded up to the 0.48 um site and the 3.78 um row
   * - core as built
     - 2,009.76 x 2,007.18 um, whole sites across and whole rows up
   * - pad row
     - 140 um in from the die edge, behind the bond pads and the seal ring

``CORE_SIDE_UM`` in ``flow/settings.tcl`` holds the frozen side. The die never grows after RTL freeze.

Pads
~~~~

Every side holds 26 slots of one pad width (80 um) along its 2,130 um pad row. Pads fill the slots from the corner in the order below, and a supply pair starts at its fraction of the side or at the first free slot after the pads before it. A pair at the end of a side sits against the far corner. Some supply pads of the kit break its rules where they abut another pad, so every supply pad keeps a 10 um gap to its neighbours, filled with an I/O filler. Corner cells close the ring, and I/O fillers fill the free slots.

.. list-table::
   :header-rows: 1

   * - side
     - order
     - core supply pair
     - I/O supply pair
   * - west, from the south
     - ``adc_clk``, ``adca_d[0..13]``, ``adca_or``
     - in the middle, after ``adca_d[9]``
     - north end
   * - south, from the west
     - ``adcb_d[0..7]``, core pair, ``adcb_d[8..13]``, ``adcb_or``
     - in the middle
     - east end
   * - north, from the west
     - ``rst_n``, ``test_mode``, ``scan_en``, ``dn_d[0..3]``, ``dn_clk``, core pair, ``core_clk``, ``rev_marker``, ``pm_trig``
     - at one third and at two thirds
     - east end
   * - east, from the south
     - ``up_d[0..10]``, ``up_clk``
     - in the middle, after ``up_clk``
     - north end

The full table of every pad's side, position, cell, signal and direction is in :doc:`pad_order`, which ``make pad-order`` writes from the placed layout.

The script finds a signal pad through the net of its port and a supply pad by its master and side name, and places a 70 um bond pad on the outer pin of each pad. The ports get their terminals on the pads' outer pins.

Macros
~~~~~~

The six 512 x 64 SRAMs form a column at the east side in three back-to-back pairs. All pins of these macros lie on one edge, so the lower macro of each pair is mirrored (FS) and both face a shared pin channel. FFT0 is mirrored too and sits back to back on the top of the column, 4.2 um above it, because both macros carry Metal4 supply pins to that edge and would join VDD to VSS if they abutted. FFT1 faces FFT0 across its channel. Both FFT macros stand against the keep-out's halo. The positions below are those of the frozen die.

.. list-table::
   :header-rows: 1

   * - macro
     - lower left (um)
     - orientation
   * - RAW0
     - 1,505.28, 422.10
     - FS
   * - RAW1
     - 1,505.28, 683.44
     - N
   * - TRK0
     - 1,505.28, 894.78
     - FS
   * - TRK1
     - 1,505.28, 1,156.12
     - N
   * - TRK2
     - 1,505.28, 1,367.46
     - FS
   * - TRK3
     - 1,505.28, 1,628.80
     - N
   * - FFT0
     - 1,632.96, 1,824.34
     - FS
   * - FFT1
     - 1,632.96, 1,993.12
     - N
   * - COEF
     - 714.24, 1,325.94
     - N

.. list-table::
   :header-rows: 1

   * - spacing
     - value
   * - pin channel inside each pair
     - 70 um
   * - gap between pairs
     - 20 um
   * - column above the south core edge
     - 40 um
   * - band between the column and the east core edge, for the upstream output stage
     - 100 um
   * - channel between FFT0 and FFT1
     - 50 um
   * - halo on every macro side that faces logic
     - 40 um

The column, the 4.2 um gap and the FFT pair need 1,729.8 um of core height, and the column and the band need 884.5 um of core width. The floorplan stage stops with an error when the core it is given is smaller, when the column would reach the keep-out, or when a side's pads do not fit its row.

Blockages, rows and tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - blockage
     - extent
     - kind
   * - keep-out
     - 300 x 300 um at the northeast core corner
     - placement, and routing on Metal1 to Metal5
   * - macro halo
     - 40 um on each macro side that faces logic
     - placement
   * - channels
     - between facing macros
     - soft placement, so that global placement leaves them free and repair buffers may still go there

The rows are cut under the macros, end 6 um from every macro edge and stop at the keep-out, so no Metal1 rail runs there and no cell's well comes within the kit's well spacing of a macro's. Tracks on Metal1 to Metal5 have a pitch of 0.48 um in x and 0.42 um in y from the die origin, on the cells' grid. Signals route on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry only the supply.

Power grid
----------

The core supply enters at the ten core supply pads. A strap across the die margin joins each pad to its own ring on TopMetal1 and TopMetal2. Straps on both top metals cross the core, via stacks take them down to the Metal1 rails of the rows, and Metal5 stripes over the SRAMs join the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) to TopMetal1. The logic region has no straps on Metal2 to Metal5. The straps also cross the keep-out on the top metals.

.. list-table::
   :header-rows: 1

   * - part
     - layer
     - width (um)
     - pitch (um)
   * - ring, VDD outside VSS, 5 um apart, 2 um outside the core
     - TopMetal1 on the west and east sides, TopMetal2 on the south and north sides
     - 24
     - \-
   * - pad straps, inset 10 um from the pad's edges, each in two pieces 5 um apart
     - TopMetal2, or TopMetal1 for a VSS pad on the south and north sides
     - 2 x 27.5
     - one a pad
   * - vertical straps, VDD and VSS 5 um apart
     - TopMetal1
     - 6
     - 120, 80 in the dense band
   * - horizontal straps, VDD and VSS 5 um apart
     - TopMetal2
     - 6
     - 120, 80 in the dense band
   * - rails
     - Metal1
     - 0.44
     - 3.78 (rows)
   * - SRAM stripes, VDD and VSS alternating
     - Metal5
     - 4
     - 20 for each net

The dense band covers COEF and the core centre with 200 um to spare on each side, which is 484 to 1,555 um in x and 1,096 to 1,615 um in y at the present core. The FIR gathers around COEF and the logic is densest there.

The spacings and the pieces keep the kit's rules that the sign-off's DRC does not run on a die of this size (``make kit-drc``; :doc:`../runs/kit_rules`): TM2.bR asks for 5 um between TopMetal2 lines where one is wider than 5 um over a parallel run of more than 50 um, and Slt.c.TM1 and Slt.c.TM2 for a slit in top metal wider than 30 um. The layouts of the releases 1.0 to 1.4 and of the mended sources up to commit ``981350d`` have the ring's nets 3 um and a strap pair 4 um apart, and those of 1.0 to 1.3 and of the three other levels of the mended sources draw each pad strap in one piece of 60 um.

The ring's own pad connection stubs reach every pad of the ring, signal pads included, and leave straps short of the ring, so the power grid stage draws the ten pad straps itself with arrays of the strap-crossing via. The four supply nets get their pins on the outer pins of their own pads, where sign-off feeds them.

Sizing
~~~~~~

The grid is sized for 130 mA per rail, which is 1.25 times the peak current, at a static drop of 24 mV (2% of 1.2 V). The budget is 12 mV for the ring and the top straps, 4 mV for the via stacks and rails, 4 mV for the Metal5 grid over the SRAMs, and 4 mV of margin. Resistances are the technology LEF's, and currents stay at 70% of its DC limits.

.. list-table::
   :header-rows: 1

   * - layer
     - resistance
     - LEF limit
     - 70% of it
   * - Metal1
     - 0.135 ohm/sq
     - 1 mA/um
     - 0.7 mA/um
   * - Metal2 to Metal5
     - 0.103 ohm/sq
     - 2 mA/um
     - 1.4 mA/um
   * - TopMetal1
     - 0.021 ohm/sq
     - 15 mA/um
     - 10.5 mA/um
   * - TopMetal2
     - 0.0145 ohm/sq
     - 16 mA/um
     - 11.2 mA/um
   * - Via1 to Via4
     - 20 ohm a cut
     - 0.4 mA a cut
     - 0.28 mA a cut
   * - TopVia1
     - 4 ohm a cut
     - 1.4 mA a cut
     - 0.98 mA a cut
   * - TopVia2
     - 2.2 ohm a cut
     - 10 mA a cut
     - 7 mA a cut

The estimates below are upper bounds by hand.

* Ring. The straps draw 130 mA evenly from the ring's 7,800 um, 16.7 uA/um. The longest stretch between two pads of one net is about 1,950 um, fed at both ends, and its middle drops by i·r·s²/8. With 0.74 mohm/um (the mean of TopMetal1 and TopMetal2 at 24 um) that is 5.9 mV. The straps that run alongside the ring carry part of this current, which the estimate leaves out.
* Top straps. An array of straps acts as a sheet of Rsq · pitch / width, 0.42 ohm/sq on TopMetal1 and 0.29 ohm/sq on TopMetal2 at the 120 um pitch. A square sheet fed at its edges, with the current spread evenly, drops 0.0737 · I · R at its centre. That is 3.4 mV with the mean of the two sheets, and less in the dense band.
* Rails and stacks. With all 130 mA in the 1.08 mm² of cells, a rail carries 0.45 uA for each um of its length. Stacks feed it every 120 um at most, so the rail drops 0.25 mV in mid-span. A stack has 14 cuts on each of Via1 to Via4 and 6 TopVia1 cuts, 6.4 ohm, and carries 55 uA, which drops 0.35 mV.
* SRAM grid. A 512 x 64 macro written every core cycle takes about 80 pJ an access, 7.8 mA, and 10 mA is used. About ten VDD stripes share it, and each reaches a TopMetal1 strap within 60 um, which drops 0.1 mV.

.. list-table::
   :header-rows: 1

   * - part
     - budget (mV)
     - estimate (mV)
   * - ring
     - 12
     - 5.9
   * - top straps
     - (with the ring)
     - 3.4
   * - via stacks and rails
     - 4
     - 0.6
   * - Metal5 over the SRAMs
     - 4
     - 0.1
   * - margin
     - 4
     - \-
   * - total
     - 24
     - 10.0

.. list-table::
   :header-rows: 1

   * - item
     - worst current
     - limit at 70%
   * - ring side, at most half the rail
     - 65 mA
     - 252 mA
   * - pad strap, one of five pads a net
     - 26 mA
     - 630 mA
   * - top strap where it leaves the ring
     - 3 mA
     - 63 mA
   * - Metal1 rail
     - 27 uA
     - 308 uA
   * - Via1 cut
     - 3.9 uA
     - 280 uA
   * - Metal5 stripe over an SRAM
     - 1 mA
     - 5.6 mA

The placed layout was also analysed for static drop with every net toggling at a rate of 0.2 at the slow corner, which draws about 98 mA on VDD. Half of the cells see 2.5 mV or less, and 99.9% see 7.4 mV or less, on either net. The worst cells, up to 18.4 mV, sit around the tune estimator's clock gate, which drives its whole gated clock net until the clock tree is built. You should look at that spot again after the clock tree. On the routed layout, sign-off's ``ir`` check with the workload's own power reads 3.3 mV on each rail, and the hand-off's IR report (:doc:`reports/ir_report`) gives the drop at 1.25 times with its map.

Placement
---------

Global placement is driven by timing at a target density of 0.60. The chains are stitched after it, tie cells are given to their loads, ``scan_en`` gets its buffer tree, and ``repair_design`` and detailed placement follow. The stage writes its timing at the slow corner, with ideal clocks and wires estimated from the placement, into the results folder.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``4_place_checks.rpt``
     - the ten worst setup paths of each path group, with slews, loads and fanouts
   * - ``4_place_wns.rpt``, ``4_place_tns.rpt``
     - worst and total negative setup slack
   * - ``4_place_func_wns.rpt``, ``4_place_func_tns.rpt``, ``4_place_func_ends.rpt``
     - the same, and the worst endpoints, without the scan data pins
   * - ``4_place_area.rpt``
     - cell area and utilization
   * - ``scan_chains.rpt``, ``scan_chains.txt``
     - the scan chains, see below

The ``func`` mode holds ``scan_en`` at 0, but the setup checks on the scan data pins stay. The paths from the ``adca_d`` pads to the chains' first flip-flops then cross from ``adc_clk`` to the chain's clock and miss by several ns. They take no data outside the shift mode, so the second set of reports leaves them out.

Scan chains
-----------

The scan swap stage replaces each flip-flop with the kit cell of the same name behind an extra "s" that has the same pins plus ``SCD`` and ``SCE`` (``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1``). It ties every ``SCE`` to the core-side net of the ``scan_en`` pad.

The placement stage stitches the chains of the specification after global placement. It splits the ``core_clk`` flip-flops into six bands by height, and each chain walks its band from west to east in 60 um columns, up one column and down the next. Falling-edge flip-flops come first in each chain. The first stage of a synchronizer (a flip-flop that feeds only its own clock's second stage and takes its data from a constant, a pad or another clock) is always followed by its second stage, so no chain ends on it. The stage then traces every chain back from its scan-out multiplexer to its ``adca_d`` pad, and stops with an error if a chain breaks, changes clock or misses a flip-flop.

``scan_en`` is buffered as a tree of up to eight loads a buffer, built by splitting the loads in halves by place. ``scan_chains.rpt`` in the results folder lists each chain's clock, length, head and tail, and ``scan_chains.txt`` gives every chain's flip-flops in shift order, one line each. The clock tree stage reorders the chains (see below) and writes the final order to ``5_cts_scan_chains.txt``, which the tester and the scan simulation of the final netlist use.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - scan in
     - scan out
     - length with the present netlist
   * - 0 to 5
     - ``core_clk``
     - ``adca_d[0..5]``
     - ``up_d[0..5]``
     - 1,268 to 1,275
   * - 6
     - ``adc_clk``
     - ``adca_d[6]``
     - ``up_d[6]``
     - 594
   * - 7
     - ``dn_clk``
     - ``adca_d[7]``
     - ``up_d[7]``
     - 608

Spare cells
-----------

The chip carries spare gates, so that a later logic fix can be made in the metal layers alone. ``flow/spares.tcl`` adds them in the clock tree stage, just before the trees are built. They stand in clusters of eleven gates and three tie cells, each cluster in one row at a point of a regular grid over the logic area. Grid points that fall on an SRAM with its halo, a blockage, the keep-out or a channel between SRAMs are dropped, and a point on a macro moves by whole rows up to a third of the grid step. The number of clusters is chosen so that the spare gates come to about 1% of the placed standard cells.

On the layout of commit ``d57a449`` the placed design holds 63,554 standard cells. The script asked for 58 clusters and placed 57 on a grid of 10 by 10 points at a pitch of 201 um.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - count
     - area (um²)
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 114 each
     - 827 each
   * - AND2, XOR2
     - ``sg13g2_and2_1``, ``sg13g2_xor2_1``
     - 1 each
     - 57 each
     - 517, 827
   * - inverter, buffer
     - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - 2, 1
     - 114, 57
     - 827, 517
   * - 2:1 multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - 57
     - 1,034
   * - scan flip-flop
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 57
     - 3,620
   * - tie cells
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2 and 1
     - 171
     - 1,241
   * - total
     -
     - 14
     - 627 gates (0.99%) and 171 tie cells
     - 10,239

Every input of a spare is tied and every output is left open. NAND2 and AND2 inputs and the flip-flops' ``RESET_B`` are tied high, and all other inputs low, the flip-flops' ``D``, ``SCD`` and ``SCE`` among them. A tie cell drives at most eight inputs of its own cluster. The spare flip-flop is the scan flip-flop of the chains, with its ``CLK`` on ``core_clk``, so the tree builder balances it with the other registers. It joins no scan chain, and the scan checks list it as a spare. Spares pass every sign-off check like the other cells.

Each spare is named ``spare_<kind>_<n>`` (``spare_nand2_12``, ``spare_sdff_3``), and the tie cells ``spare_tie_<n>`` drive the nets ``spare_low_<n>`` and ``spare_high_<n>``. To use a spare, you find the kind you need (``get_cells spare_nand2_*``), take the one nearest the fix, move its inputs from the tie nets to the nets of the fix, connect its output, and route the changed nets again. A spare flip-flop that must run on another clock has its ``CLK`` moved to a leaf of that clock's tree.

Clock trees
-----------

The chip has three source clocks, each entering at its own pad: ``core_clk`` (8.5106 ns), ``adc_clk`` (21.2766 ns) and ``dn_clk`` (20 ns). The clock tree stage builds one tree for each, from the pad's core-side pin to every flip-flop and macro clock pin of its domain, with clusters of at most eight sinks (the Liberty fanout limit) and a skew target of 0.15 ns. The falling-edge branches are then raised to the mean latency of their clock. ``up_clk`` has no tree. It is a generated clock at its output pad, ``core_clk`` divided by two on its falling edges, forwarded from the divider flip-flop ``u_core.u_up_link.up_clk`` through three repair cells and the pad.

After the trees, the stage reorders the scan chains (below), then repairs electrical limits, setup with 0.15 ns in hand (``SETUP_MARGIN`` in ``flow/settings.tcl``) and hold with 0.1 ns in hand, at the slow and fast corners of the ``func`` and ``shift`` modes together. The routing stage repairs again on the extracted wires, setup with the same margin and hold with 0.05 ns. The setup margin covers the difference between the flow's extraction and sign-off's, which reached 0.08 ns on the BIST log paths across the SRAM column.

To report the trees of a routed layout, you run ``make clock-report``. The router runs ``scripts/clock_report.tcl`` on ``7_finish.odb`` with the finish stage's extraction (capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one), and writes ``build/own/clock_report.txt``. Insertion delays and skews are taken without the derates, so that they describe the tree alone. The figures below are from the layout of commit ``d57a449``. The release run rebuilt that layout byte for byte, and its clock, scan and exception reports gave the same tables.

.. list-table:: Tree cells
   :header-rows: 1

   * - clock
     - buffers (um²)
     - inverters (um²)
     - clock gates
     - sinks
     - levels from the pad
   * - ``core_clk``
     - 1,069 (18,262)
     - 352 (4,991)
     - 12 ``sg13g2_slgcp_1`` (370 um²)
     - 7,697
     - 9 to 14
   * - ``adc_clk``
     - 95 (2,928)
     - 15 (383)
     - none
     - 594
     - 3 to 7
   * - ``dn_clk``
     - 16 (704)
     - 79 (1,450)
     - none
     - 608
     - 7

.. list-table:: Insertion delay and skew (ns), the same in every mode
   :header-rows: 1

   * - clock
     - corner
     - smallest
     - largest
     - global skew
     - port registers, ``func``
     - port skew, ``func``
     - port skew, ``shift``
   * - ``core_clk``
     - slow
     - 1.833
     - 2.182
     - 0.348
     - 11
     - 0.136
     - 0.182
   * - ``core_clk``
     - fast
     - 0.770
     - 0.877
     - 0.107
     - 11
     - 0.020
     - 0.059
   * - ``adc_clk``
     - slow
     - 1.427
     - 1.587
     - 0.160
     - 62
     - 0.138
     - 0.074
   * - ``adc_clk``
     - fast
     - 0.578
     - 0.653
     - 0.076
     - 62
     - 0.066
     - 0.030
   * - ``dn_clk``
     - slow
     - 1.243
     - 1.259
     - 0.016
     - 4
     - 0.002
     - 0.008
   * - ``dn_clk``
     - fast
     - 0.517
     - 0.522
     - 0.005
     - 4
     - 0.000
     - 0.002

The port registers are the flip-flops that the timer checks against a data pad: the ADC, marker, trigger and ``dn_d`` captures and the ``up_d`` word register in ``func``, and the chain heads and tails in ``shift``. Of the 7,697 ``core_clk`` sinks, 1,635 lie behind the twelve clock gates (the buffers with 300 sinks, the BIST with 556, the tune estimator with 761, and one gate in front of each of the nine macros), and 6,062 are ungated. A gate's clock pin is reached 0.9 to 2.0 ns after the pad at the slow corner, and the tree below it brings its sinks within the spread of the ungated ones (1.85 to 2.16 ns behind the gates against 1.83 to 2.18 ns ungated).

Clock gating in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 puts 111 more ``sg13g2_slgcp_1`` gates into the RTL through ``clock_gate``, so that 123 gates clock 7,916 of its 8,892 flip-flops and all nine macros. Each gate serves one register bank of 16 to 384 flip-flops that shares one load condition, and its enable is exactly the condition under which the 1.1 code assigns the bank. The registers keep their 1.1 names, code and resets.

.. list-table::
   :header-rows: 1

   * - unit
     - gated banks
     - gates
     - enable duty in the peak window
   * - FIR
     - each 40-bit partial sum, each 128-bit input row, the coefficient window, each output stream, the token fields
     - 60
     - 0.9% to 11.9%
   * - CIC
     - held samples, first-stage sums, halfband outputs, second-stage sums, outputs
     - 5
     - 20% to 80%
   * - mixer and NCO
     - samples, in-phase terms, outputs, phase, sine and cosine tables
     - 7
     - 40% to 60%
   * - position
     - CORDIC stages, sums, dividers, output record
     - 4
     - 1% to 11%
   * - links and turn tracker
     - downstream body and packet, command FIFO rows, upstream record and packet, turn word
     - 13
     - 0% to 51%
   * - capture
     - the eight rows of the ADC FIFO (in ``adc_clk``)
     - 8
     - 12.5%
   * - buffers and SRAM wrappers
     - record and sample registers, and the read register of each SRAM, which loads only in the cycle after a read (BIST reads included)
     - 9 new
     - 0.06% to 49%
   * - register file
     - configuration, command, response, result and pulse registers
     - 5
     - 0%

The synchronizer and reset synchronizer stages, the port registers, the falling-edge flip-flops, the ``up_clk`` divider, the spare flip-flops and the banks that load in nearly every cycle (the FIR's products and sums, the mixer's products) stay on the free clock. Every gate's ``SCE`` is on ``scan_en``: the RTL wires it, the scan stage puts any gate found by its master on that net before the ``scan_en`` tree is built, and the floorplan and scan check fails on a gate off that tree. So every gate is open in ``shift``, and the eight chains shift through every gated bank.

The placer puts each gate beside its bank. Every gate with more than eight sinks gets a subtree from the tree builder, and the tree stage would split a gate output that it left with more than eight loads (DR-22). ``make LP=1 gate-report`` gives each gate's sinks, loads, output and branch slew at the typical corner, and its sinks' arrival against the free sinks' mean: on the 1.3 layout at most eight loads, at most 109 ps at a gate output and 134 ps in any branch, and -0.054 to +0.044 ns against the free sinks (the tree stage of the whole run of commit ``0b9578a``). A gate's enable path is about 1 ns shorter than the same path to its flip-flops, because the gate's clock pin is higher in the tree; the worst enable in synthesis's estimate kept 2.66 ns. The sign-off's gating checks pass in every mode and corner.

Gating adds 462 tree cells and 93 mm of clock wire against 1.0 (2,086 cells and 306 mm in all), and 248 hold cells, mostly on scan links between gated and free flip-flops (1,056 in all, 0.14 mW). The tree then draws 6.60 mW against 15.15 mW, since most of it is still behind closed gates. How each measure was judged, with its run, is in :doc:`../runs/lp`.

ADC capture
~~~~~~~~~~~

The ADC launches each value at least 1.0 ns after its clock edge. At the fast corner the ``adc_clk`` insertion at the 62 capture flip-flops is 0.59 to 0.65 ns, below the input delay, and hold needs no added delay. At the slow corner it is 1.45 to 1.59 ns, 0.45 to 0.59 ns longer, so the repair puts delay cells between the pads and the flip-flops: 87 cells in front of 52 of the 62 (``sg13g2_dlygate4sd1_1`` to ``sd3_1`` and small buffers). The worst hold path of each edge shows where the delay stands (ns from the capture edge, with the derates).

.. list-table::
   :header-rows: 1

   * - corner, edge
     - input delay and board driver
     - pad
     - hold cells
     - other
     - arrival
     - clock insertion
     - required
     - slack
   * - slow, rise
     - 1.218
     - 0.247
     - 2, 0.398
     - 0.034
     - 1.896
     - 1.599
     - 1.408
     - 0.489
   * - slow, fall
     - 1.218
     - 0.203
     - 2, 0.585
     - 0.026
     - 2.032
     - 1.665
     - 1.471
     - 0.561
   * - fast, rise
     - 1.091
     - 0.082
     - 2, 0.153
     - 0.026
     - 1.352
     - 0.654
     - 0.604
     - 0.748
   * - fast, fall
     - 1.091
     - 0.061
     - 1, 0.050
     - 0.166
     - 1.368
     - 0.686
     - 0.604
     - 0.763

The worst setup slack of the bus is 4.04 ns at the slow corner and 4.74 ns at the fast one on either capture edge, and ``bist`` equals ``func``.

Upstream link
~~~~~~~~~~~~~

The word register launches ``up_d`` on a ``core_clk`` rise, and the divider launches ``up_clk`` on a ``core_clk`` fall. From the launching edges to the pads, ``up_clk`` takes 7.37 ns at the slow corner and 2.94 ns at the fast one, and the ``up_d`` pads 6.10 to 7.74 ns and 2.31 to 3.05 ns. The skew of ``up_d`` against ``up_clk`` at the pads is therefore -1.27 to +0.37 ns (slow) and -0.64 to +0.11 ns (fast), most of it the 5 pF board load on each pad. A word is launched 12.77 ns before the ``up_clk`` rise that samples it, and the ``up_d`` ports meet the 6.8 ns setup and 1.0 ns hold window at the board with 4.32 and 1.26 ns to spare at the slow corner (5.05 and 2.31 ns at the fast one).

Scan chain order and hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage stitches each chain in 60 um columns before any tree exists. Once the tree is built, neighbouring flip-flops of a chain often hang on different leaves or behind different clock gates, and at the fast corner the capture clock of a link then comes 0.12 to 0.17 ns after the launch clock. A link of 20 to 50 um misses the hold margin and collects hold cells. No link needs nanoseconds of delay. The 0.42 ns of ``func`` setup that the constraints' scan data cut once recovered came from an older flow whose repairs lengthened those links against the cut itself.

The tree stage therefore reorders every chain after the tree is built and before any repair. Within each run of one clock edge it takes the next flip-flop from the next six of the walk: the nearest one whose early clock arrival is at most 30 ps later than that of the last one. Heads, tails, clocks, lengths and synchronizer pairs stay as stitched, and the stage traces every chain again from its scan-out multiplexer. ``make scan-report`` reads the databases before repair, after the tree stage and after routing (``build/own/scan_report``). The reorder was measured on one build with and without it (build ``build3``, flow of commit ``d841ed2``, 4 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - column walk
     - reordered
   * - flip-flop links under the 0.1 ns hold margin before repair (fast)
     - 35
     - 5
   * - hold cells in the routed layout, area
     - 1,221, 14,256 um²
     - 1,086, 12,672 um²
   * - of these on scan links (links padded)
     - 210 (125)
     - 89 (46)
   * - slowest of the ten longest links, slow and fast
     - 1.623, 0.552 ns
     - 0.777, 0.279 ns
   * - sum of link spans, links over 500 um
     - 252,400 um, 5
     - 310,100 um, 18

On the layout of commit ``d57a449``, which also has the spares and the setup margin, the figures are these:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst ``shift`` hold before repair, any path (slow, fast)
     - -0.614 ns, -0.277 ns, both on ``u_mbist.bist_din[49]`` to RAW1's ``A_BIST_DIN[49]``: launch latency 1.976 ns and capture 2.248 ns at the slow corner (0.272 ns skew, 0.543 ns of data delay)
   * - worst hold on a flip-flop link before repair (slow, fast)
     - +0.366 ns (0.335 ns skew), +0.049 ns (0.223 ns skew)
   * - endpoints under the 0.1 ns margin before repair, fast corner
     - 45 scan links and 496 functional endpoints
   * - cells added in the tree stage: electrical repair, setup repair, hold repair
     - 497 (4,730 um²), 39 (-2,312 um², cells sized down), 441 (5,830 um²)
   * - hold cells in the routed layout
     - 808, 9,361 um²: 570 bound by the fast corner of both modes, 119 that feed no endpoint directly, 58 bound at the slow corner, 44 on scan links and 9 at scan inputs
   * - ten longest links (Q to the next ``SCD``)
     - 712 to 1,244 um of wire with 0 to 2 repeaters, 0.03 to 1.77 ns at the slow corner, with 17 ns or more of ``shift`` setup slack
   * - worst ``shift`` hold after routing (slow, fast)
     - 0.300 ns, 0.112 ns

Hold repair is bound by functional paths at the fast corner, where the tree's local skew sets it, in ``func`` and ``shift`` alike. The setup cut into the scan data pins in ``func`` stays, because ``scan_en`` is 0 there.

Routing, fill and GDS
---------------------

Signals route on Metal1 to Metal5 with no capacity taken off any layer, antennas are repaired with diodes and routed again up to three times, and the routing stage draws a Metal1 obstruction 0.1 um outside each SRAM. The macros' LEF gives their edge metal only as an obstruction, which the router spaces at the plain Metal1 spacing of 0.18 um, while the wide metal at the macro edge needs 0.22 um (rule M1.e). Filler cells without decap fill the rows, since the kit's decap cells break rule M1.b. ``flow/gds.py`` merges the kit's cell layouts into the routed DEF, places metal fill in each free area with an offset chosen for that area (the density rules ask 25% of Metal2 and Metal3 in every 800 um window, and the router leaves 10 to 15% over the logic), and adds the kit's seal ring. Where two free areas come close, boxes of the same pass that stand closer than the pattern's spacing are dropped, one of each pair, so that the fill keeps the kit's filler spacing (``M1Fil.b`` to ``M5Fil.b``, 0.42 um).

Timing exceptions
-----------------

Every exception in the constraints has its reason written above it. ``make exception-report`` counts, for each one, the endpoints that it covers in each mode: an endpoint is covered if at least one setup or hold path matches the exception's ``-from``, ``-through`` and ``-to``, counted before any exception cuts a path, which is how sign-off counts its ``excepted_endpoints``. A case analysis counts the endpoints that lose a check when the constant is applied. The report also fails if any ``SCE`` pin is not held at 0 by ``scan_en`` in ``func`` and ``bist``, the premise of the scan data cut. The counts are from the layout of commit ``d57a449``, and the sites are the lines of the constraints since commit ``9c5fd93``, which reads the period and the bound from ``constraints/grade.tcl``. The grade's whole run gives the same 24 exceptions and 18,850 excepted endpoints as 1.1.

.. list-table::
   :header-rows: 1

   * - class
     - site
     - modes
     - endpoints
     - reason
   * - false path, setup, inside ``adc_clk``
     - ``func.sdc:49``, ``:51``
     - func, bist
     - 30 and 31
     - A value launched on one edge of ``adc_clk`` is captured on the next opposite edge, so the setup check to the next same edge times the wrong value. The hold check stays.
   * - false path, setup, inside each clock
     - ``func.sdc:72``
     - func, bist
     - 8,816
     - With ``scan_en`` at 0 every scan flip-flop takes ``D``, so no path into a scan data pin carries data. The ``shift`` mode times these paths.
   * - multicycle, setup 2 and hold 1 (``-start``)
     - ``func.sdc:94``, ``:96``
     - func, bist
     - 11
     - The upstream word register loads only on the ``core_clk`` rises at which ``up_clk`` is high, so a new word reaches ``up_d`` 1.5 core periods before the ``up_clk`` rise that samples it (DR-1).
   * - max delay 8.5 ns (8.0 ns in 1.2) with a hold false path, between clocks
     - ``shared.sdc:17`` to ``:31``
     - all three
     - 85, 8 (4 in shift), 62 and 4
     - The source clocks have no fixed phase. Every crossing is a synchronizer, a Gray-coded pointer or FIFO data qualified by the pointers, so its delay is bounded to one core period and its hold check is cut.
   * - max delay 8.5 ns (8.0 ns in 1.2) with a hold false path, scan inputs
     - ``func.sdc:60`` to ``:66``
     - func, bist
     - 6 and 1
     - The scan inputs on ``adca_d[5:0]`` and ``adca_d[7]`` reach the chain heads in ``core_clk`` and ``dn_clk`` across clocks.
   * - max delay 8.5 ns (8.0 ns in 1.2) with a hold false path, ``rst_n``
     - ``func.sdc:100``, ``:102``
     - func, bist
     - 19
     - The chip reset is asserted asynchronously and released through the reset synchronizers.
   * - case analysis
     - ``func.sdc:32``, ``:34``, ``shift.sdc:11``, ``:13``, ``bist.sdc:7``
     - each mode
     - 1, 8,837 and 9
     - ``test_mode`` and ``scan_en`` select the mode, and ``A_BIST_EN`` hands the macros to the BIST. No case analysis removes a timed check.

The sign-off's 18,848 excepted endpoints are the sum of these rows over the three modes: a pair of commands counts its endpoints twice, and ``bist`` repeats ``func``. Distinct endpoints covered are 9,069 in ``func``, 155 in ``shift`` and 9,069 in ``bist``. Its 43,421 timed endpoints are those with a setup check left, over the three modes (11,537, 20,347 and 11,537). The scan data cut takes the only setup check of 8,816 ``SCD`` pins in ``func`` and ``bist``, which ``shift`` times. Apart from them, 30 endpoints have no hold check in ``func`` and ``bist`` and 19 in ``shift``: the first stages of synchronizers, four reset-synchronizer pins in the ADC domain and the chain heads' scan data pins.

Each exception inside one clock is covered as follows, and each was seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - exception
     - covered by
     - bad input and result
   * - upstream multicycle pair (DR-1)
     - the bench's window check in ``tb/up_monitor.sv``: ``up_d`` stable from 6.8 ns before to 1.0 ns after each ``up_clk`` rise, in every run
     - the word register loaded on the other phase of ``up_clk``: all nine runs fail
   * - ADC same-edge setup cuts
     - the bench's comparison of turn records with the model, with the pins driven at 1.0 to 4.8 ns and their complement before that
     - channels 0 and 2 captured on the rise, or 1 and 3 on the fall: all nine runs failed for each (before the workload run dropped the complement drive, which ``test=config``, ``test=resets``, ``test=turns`` and ``test=history`` keep)
   * - scan data cut
     - ``make exception-report``: every ``SCE`` pin held at 0 by ``scan_en`` in ``func`` and ``bist``; and the equivalence proof with ``scan_en`` and ``test_mode`` at 0
     - one ``SCE`` pin reconnected to its flip-flop's own output: ``make exception-report-selftest`` sees the report fail

Layout pictures
---------------

``make pictures`` draws the routed layout with ``scripts/layout_pictures.py`` in KLayout's Python, from ``final.def`` and the LEF views, into ``build/own/images``. The pictures below are of the release layout, whose DEF is byte for byte that of commit ``d57a449``.

.. figure:: images/units.png
   :width: 100%

   Placement by unit. Cells take the unit of their instance name, or of the first named cell that they drive.

.. list-table::
   :header-rows: 1

   * - unit
     - planned
     - placed
   * - FIR
     - around COEF, in the dense band of the grid
     - Partly. It lies north and west of COEF (median 701, 1,835 um) and touches COEF on two sides. The placer pulled it north toward the position unit, which takes its output, since COEF's 32 read bits pull less than the FIR's own datapath. About a fifth of its cell area is inside the dense band, and the IR drop north of the band stays small (:doc:`reports/ir_report`).
   * - ADC capture and FIFO
     - along the west and south pads
     - At the south edge east of the middle, beside the FIFO and the turn tracker, not along the west pads. The ``adca`` bits cross up to about 2 mm. Setup has 4 ns to spare, so nothing held the flip-flops at the pads. The cluster keeps the ``adc_clk`` skew at 0.16 ns, and hold is met with the delay cells above.
   * - upstream output stage
     - in the band east of the SRAM column
     - The word register is there, beside the ``up_d`` pads. The divider that drives ``up_clk`` stayed with the packet logic west of the column, about 1,300 um from its pad, which the ``up_clk`` timing above absorbs.
   * - BIST
     - beside the column
     - Yes, along its west side, in its pin channels and in the east band.
   * - tune
     - beside FFT0 and FFT1
     - Yes, west of and above them.

The rest follows the data: the mixer west of the capture, the CIC along the west side, the position unit north of the centre between the FIR and the tune estimator, and the downstream link west of the centre beside the registers. Spare clusters (teal) stand on their grid.

.. figure:: images/routing.png
   :width: 100%

   Routing usage per layer and 25 um tile, from the routed wires.

The routing picture gives, for each 25 um tile and layer, the routed signal and clock wire over the tile's track length. Supply wires and macro blockages are not taken off the capacity. Over the core, Metal2 to Metal5 together are 11.0% used on average and 31.5% at the 95th percentile, and no tile exceeds 68%. The busiest tiles are on Metal4 along the west edge of the SRAM column and in the east band (32 tiles over 90%), and on Metal3 at the mouth of the pin channel between TRK2 and TRK3. The router left no violation.

.. figure:: images/clock_trees.png
   :width: 100%

   Clock trees: routed wires of each tree, tree cells, clock gates and sinks.

``core_clk`` enters from the north and covers the logic area with 185 mm of wire. ``adc_clk`` enters at the southwest corner and runs to the capture cluster at the south edge (15 mm), and ``dn_clk`` drops from its north pad to the downstream link (13 mm). Each macro's clock gate sits at its macro's pin edge.

Release 1.3 keeps every block of 1.0 where it was (``doc/images/lp_units.png``). Its clock trees are below: 105 gates on ``core_clk``, 10 on ``dn_clk`` (the command FIFO rows and the deframer) and 8 on ``adc_clk`` (the capture FIFO rows), with 255.9, 25.1 and 24.9 mm of wire. Routing stays light: Metal2 to Metal5 are 10.2% used on average and 28.3% at the 95th percentile, with 10 tiles of Metal4 over 90% along the SRAM column (``doc/images/lp_routing.png``).

.. figure:: images/lp_clock_trees.png
   :width: 100%

   Clock trees of release 1.3, with its 123 clock gates.

The compact die (release 1.4)
-----------------------------

Release 1.4 lays out the source of release 1.3, unchanged, on a die of 2,520 um, 17% less area than 1.0's 2,770 um (:doc:`specification`, releases). ``make COMPACT=1`` builds it in ``build/c`` with the stages above. The floorplan, pad ring, grid, spare and scan stages are those of 1.0 and 1.3. ``COMPACT=1`` gives them the core side of 1,760 um and the compact die's named settings in ``flow/settings.tcl``. The record of each floorplan tried, with its figures and pictures, is :doc:`../runs/compact`. The figures below are those of the layout that ``make COMPACT=1`` builds from the release commit at 8 threads (:doc:`../runs/release_1_4`).

Sizes
~~~~~

The core side comes from the placed scan netlist of 1.3, measured as the specification defines utilization, on the placement database of 1.3 (``build/lp/flow/4_place.def``): 981,266 um² of standard cells. With the macros, 2,030,346 um² fills 67.5% of 3,007,900 um², and with the keep-out the core is 3,097,900 um², 1,760.1 um a side. The die goal of 2,520 um leaves 2,520 - 2 x 380 = 1,760 um for the core, so that side is taken. A smaller core was not tried: the plan expects the rows at about 72% at placement on a 1,730 um core, which the FIR and the butterflies are not expected to route.

.. list-table::
   :header-rows: 1

   * - quantity
     - 1.4
     - 1.3
   * - die, side and area
     - 2,520 um, 6,350,400 um²
     - 2,770 um, 7,672,900 um²
   * - core as built, whole sites and rows
     - 1,759.68 x 1,757.70 um from (380.16, 381.78) um, 3,092,990 um²
     - 2,009.76 x 2,007.18 um, 4,033,950 um²
   * - core less the keep-out
     - 3,002,990 um²
     - 3,943,950 um²
   * - utilization, 1.3's placed scan netlist (981,266 um²) and the macros
     - 67.6%
     - 51.5%
   * - utilization, the 1.4 placement itself (984,820 um² of cells)
     - 67.7% (``make COMPACT=1 check-floorplan`` holds 62 to 72%)
     - \-
   * - placeable rows: the rows less every blockage over them (keep-out, macros with halos, pin channels, pair gaps and the channels beside the column)
     - 1,485,143 um²
     - 2,428,022 um²
   * - row density before global placement (synthesized cells with their scan twins, 923,234 um²)
     - 62.2%
     - 38.0%
   * - target density of global placement
     - 0.722, the row density and 0.10 of room (``PLACE_DENSITY_ROOM``)
     - 0.60, fixed
   * - row density after placement and its electrical repair
     - 66.3%
     - 40.4%
   * - row density after the tree, hold and spare cells (1,040,956 um²)
     - 70.1%
     - \-
   * - row density of the final layout (1,048,658 um², fillers left out)
     - 70.6%
     - \-
   * - hold cells in the final layout
     - 937
     - 1,056
   * - spare cells
     - 627 gates and 171 tie cells in 57 clusters, 10,239 um²
     - the same
   * - pad row and slots, each side
     - 1,880 um (320 to 2,200 um), 23 slots of 80 um
     - 2,130 um, 26 slots
   * - pads on the west, south, north and east sides
     - 20, 19, 17 and 16
     - the same

Macros
~~~~~~

The SRAM column of 1.0 fits the smaller core unchanged: three back-to-back pairs with 70 um pin channels and 20 um gaps, 40 um above the south core edge and 100 um from the east edge, at x = 1,255.20 um, from 422.10 to 1,820.14 um. The keep-out's lower edge is at 1,839.48 um, so the floorplan stage fails on a core whose column would reach it. The strip above the column is 319 um high, and the FFT pair with its channel (288 um) and two halos would not fit there under the keep-out and the north pads. The FFT pair and COEF therefore stand against the column's west face, each between two of its pin channels, with a 40 um channel to the column (a soft blockage, as the other channels):

.. list-table::
   :header-rows: 1

   * - macro
     - place (um), orientation
     - span of the column it faces
   * - COEF
     - (798.24, 825.30), N
     - between the pin channels of RAW0/RAW1 and TRK0/TRK1 (683 to 1,086 um)
   * - FFT0, FFT1
     - (798.24, 1,213.38) FS and (798.24, 1,382.16) N, with their 50 um channel
     - between the pin channels of TRK0/TRK1 and TRK2/TRK3 (1,156 to 1,559 um)

Each row of macros then leaves one north-south passage of 378 um west of its macro (380.16 to 758.24 um), and each pin channel of the column opens west, between or beside COEF and the FFT pair. The floorplan stage fails where two macros overlap, as COEF centred in the logic as in 1.0 would on FFT0. A macro face on the core edge gets no halo inside the core.

Pads
~~~~

Each core supply pair stands at its fixed position: the pair's start is the side's middle (or one or two thirds of the north side) less one pad width, on the micron grid, so that its centre lies 5 um past the position after the 10 um gap between the two pads. A signal pad that would reach into a pair, with the gap, continues after it, and the signal pads of each side keep their 1.0 order (``PAD_SUPPLY_RULE`` fixed). On the compact die ``adca_d9`` (west), ``dn_d3`` and ``dn_clk`` (north) and ``up_d10`` and ``up_clk`` (east), which 1.0 lists before their pairs, continue after them. ``make COMPACT=1 check-pad-order`` holds each pair within half a pad pitch of its position (centres at 1,265, 1,265 and 1,265 um on the west, south and east sides against 1,260 um, and at 951 and 1,578 um on the north side against 947 and 1,573 um). Its selftest floorplans the same die by the 1.0 rule and fails it: the east pair lands 115 um and the north one-third pair 108 um from their positions. The table is :doc:`pad_order_1_4`.

No signal pad enters the core where a macro or the keep-out stands within one halo (40 um) of the core edge (``pad_entries_clear``, DR-6). The north signal pads ``core_clk``, ``rev_marker`` and ``pm_trig`` stand above the east end of the column, whose top is 319 um below the north core edge; their nets enter into the rows of the strip above it. The floorplan check holds a macro 300 um clear of the north edge below a north signal pad on the compact die, not the 400 um of 1.0 (``NORTH_CLEAR_UM``), and lists this in :doc:`verification`.

Placement and the upstream clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global placement takes the target density above. On the first 1.4 layout the placer left the ``up_clk`` divider at the column's west face, about 800 um from its pad: its output is a generated clock, which no repair buffers, and in the scan shift mode its output path missed setup by 0.158 ns at the slow corner (the tester's 5 pF takes 3.75 ns of it). The placement stage of the compact die fixes the divider in the east band beside its pad before global placement, and the tree and routing stages of the compact die also repair the shift mode's output setup. The ``up_clk`` output then keeps 1.5 ns of setup in shift mode at the finish stage.

The routes past the FFT pair and along the column detour, and on the first layouts 29 pins were over the slew limit (up to 4.0 ns) and 3 over the load limit on the extracted wires, which the sign-off's ``electrical`` check failed. The routing stage of the compact die runs the slew, load and fanout repair on the extracted wires before its last setup and hold repair. Only the board-facing pins of the upstream pads stay over their Liberty limits, as in 1.0.

The routing stage of the compact die ends with last fixes on the routed wires. The sign-off's extraction reads some nets up to 8% heavier than the flow's, and the clock of the upstream packet register, which passes a clock gate and a deep branch, about 0.17 ns later at the fast corner, so the paths from the turn buffer's read registers into that register kept as little as 0.0001 ns of hold at sign-off where the flow read 0.17 ns. The stage extracts again, repairs slew and load with 10% in hand without the buffer of drive 1 and puts delay cells in front of five packet bits that keep 0.3 ns or more of setup (``flow/route.tcl``; :doc:`../runs/pin_defects`). The fixes name cells and register bits of a layout, and the stage stops if the layout no longer holds them. The layout of commit ``c2204cb`` also swapped one hold buffer for a delay cell; the layout of the mended capture buffers has no such buffer and passed the sign-off's timing and electrical checks without the swap (:doc:`../runs/stale_record`).

Grid
~~~~

The ring, straps and their widths and pitches are those of 1.0, drawn for the new core by the same script. On the compact die the FIR settles in the north-west of the logic, not around COEF, so the dense band runs from the west core edge and COEF to the north core edge (x 380 to 1,415 um, y 625 to 2,140 um), with 80 um pitches on both top metals. Metal5 stripes cross every SRAM as in 1.0. The picture ``doc/images/c_grid.png`` shows the supply wires from Metal5 up.

The sizing estimate of 1.0, done again for the compact die with the same 130 mA per rail:

* Ring. The ring is about 6,830 um long (1.0's 7,800 um scaled with the core side), so the straps draw 19.0 uA/um from it. The longest stretch between two pads of one net is about 1,760 um (from a side's middle round a corner to the next side's middle), which drops 19.0 uA/um x 0.74 mohm/um x 1,760² / 8 = 5.4 mV (1.0: 5.9 mV).
* Top straps. The sheet resistances at the 120 um pitch do not depend on the core's size, so a square sheet fed at its edges drops 3.4 mV at its centre as in 1.0, and less in the dense band, which covers more of the logic.
* Rails and stacks. 130 mA in the 1.05 mm² of cells gives 0.47 uA for each um of rail, 0.26 mV in mid-span between stacks 120 um apart and 0.36 mV in a stack: 0.6 mV.
* SRAM grid. Unchanged, 0.1 mV.

Pad straps. The kit's extra rules ask for slits in any top metal wider than 30 um (``Slt.c.TM1``, ``Slt.c.TM2``; bond pads are exempt), and the 60 um pad straps of 1.0 broke it at all ten pads on the first 1.4 GDS. Each pad strap is drawn as two pieces (``PAD_STRAP_MAX_UM`` of 30 um in ``flow/settings.tcl``), on every level since commit ``2aa3279``, 27.5 um wide and 5 um apart (1.4 at ``c9cb156``: 28 um, 4 um apart); each piece has its own via arrays onto the ring or the landing. The pieces carry the pad's current in 55 um of metal instead of 60 um, 8% less width.

The estimate is 9.5 mV against the budget of 24 mV. The ring side, a pad strap and a Metal1 rail carry what they carried in 1.0 (the same 130 mA through the same ten pads). The plan expected each top strap to carry about 14% more on the shorter core. The wider dense band makes up for that: the core has 19 VDD straps on TopMetal1 and 21 on TopMetal2, 40 as in 1.0 (21 and 19), so each strap takes about the current of 1.0. Sign-off's ``ir`` check and the project's own IR and EM checks at 1.25 times the peak give the drop and the worst wire of the built grid (:doc:`../runs/compact`).

Fill
~~~~

The rows of the compact die hold about 1 mm² fewer filler cells than those of 1.3, and the filler cells carry GatPoly: with 1.0's fill the GatPoly density of the die was 13.97%, under the kit's global 15% (``GFil.g``), and the south-west logic routes more Metal2, so one 800 um window held 24.93% of Metal2 and fill against 25% (``M2Fil.h``). ``flow/gds.py`` takes the compact die's own fill options (``GDS_FLAGS`` in the ``Makefile``): a GatPoly bar 2.6 um high across each Activ fill square (1.4 um in 1.0), a metal aim of 55% of each tile (45%), small boxes 1.45 um apart (1.5 um) and 1 x 4 um strips in the long gaps between Metal2 wires. On the layout of commit ``3bcbb14`` that gave 17.83% of GatPoly and at least 26.68% of Metal2 in every window (:doc:`../runs/compact`, fill density).

The fill script gives each separate piece of a tile's free area its own offset, the one that fits the most boxes. Two pieces that come closer than a pattern's spacing, for example on either side of a wire's end, could then hold boxes of the same pass closer than that spacing: the kit's extra rules found 108 such pairs, 0.26 to 0.38 um apart, on Metal2 to Metal4 of an early 1.4 GDS (``M2Fil.b``, ``M3Fil.b``, ``M4Fil.b``, at least 0.42 um). Each pass checks its own boxes for that spacing and drops, of each pair, the box that holds the check's second edge: on the compact die since 1.4 (then an option, ``--piece-spacing``), and on every level since commit ``2aa3279`` (:doc:`../runs/kit_rules`).
