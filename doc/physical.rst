Physical design
===============

Vidin-BPM is laid out as one flat block inside a ring of 72 pads. The core holds the standard cells, a column of six 512 x 64 SRAMs on its east side with the two FFT memories on top, the COEF memory in the middle of the logic, and a keep-out at its northeast corner. The layout stages are Tcl scripts in ``flow/`` that use OpenROAD's commands. Each stage reads the database of the stage before and writes its own ``.odb`` and ``.def`` into the results folder. The make targets ``floorplan``, ``scan_swap``, ``pdn`` and ``place`` run them in that order, and ``tools/`` tells which tool runs each step.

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

Every side holds 25 slots of one pad width (80 um). Pads fill the slots from the corner in the order below, and a supply pair starts at its fraction of the side or at the first free slot after the pads before it. A pair at the end of a side sits against the far corner. Some supply pads of the kit break its rules where they abut another pad, so every supply pad keeps a 10 um gap to its neighbours, filled with an I/O filler. Corner cells close the ring, and I/O fillers fill the free slots.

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
   * - ring, VDD outside VSS, 3 um apart, 2 um outside the core
     - TopMetal1 on the west and east sides, TopMetal2 on the south and north sides
     - 24
     - \-
   * - pad straps, inset 10 um from the pad's edges
     - TopMetal2, or TopMetal1 for a VSS pad on the south and north sides
     - 60
     - one a pad
   * - vertical straps, VDD and VSS 4 um apart
     - TopMetal1
     - 6
     - 120, 80 in the dense band
   * - horizontal straps, VDD and VSS 4 um apart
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

The placed layout was also analysed for static drop with every net toggling at a rate of 0.2 at the slow corner, which draws about 98 mA on VDD. Half of the cells see 2.5 mV or less, and 99.9% see 7.4 mV or less, on either net. The worst cells, up to 18.4 mV, sit around the tune estimator's clock gate, which drives its whole gated clock net until the clock tree is built. You should look at that spot again after the clock tree. Sign-off's ``ir`` check, with the workload's own power, has not been run on this grid.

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

``scan_en`` is buffered as a tree of up to eight loads a buffer, built by splitting the loads in halves by place. ``scan_chains.rpt`` in the results folder lists each chain's clock, length, head and tail, and ``scan_chains.txt`` gives every chain's flip-flops in shift order, one line each, for flushing the chains in simulation.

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
     - 1,281 to 1,287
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
