Release 1.4: the compact die
============================

Release 1.4 lays out the source of release 1.3, unchanged (``ID`` 0x56420002), on a square die of at most 6,350,400 um² (2,520 um), with the clock, pad sides, supply pad positions, keep-out, routing and grid layers and every limit of 1.3, and at most 50.0 mW over the locked power window (:doc:`../doc/specification`, releases and power). ``make COMPACT=1`` builds it in ``build/c`` from the patched 1.1 copy with ``lp/rtl.patch``, as 1.3, with the floorplan, pad ring, grid, spare and scan stages of 1.0 and 1.3 driven by the core side and the compact die's named settings in ``flow/settings.tcl``. No RTL changed: no report gave a reason to.

Every layout below was built at 8 threads unless it says otherwise. Timing "at placement" and "after the tree" is ``make path-classes`` at the slow corner with wires estimated from the placement; "finish" is the finish stage's timing on extracted wires; the sign-off figures are those of the whole run of the release commit (:doc:`release_1_4`).

Sizing
------

The placed scan netlist of 1.3 (``build/lp/flow/4_place.def``, rebuilt byte for byte) holds 981,266 um² of standard cells as ``scripts/check_floorplan.tcl`` measures them: every cell but fillers and decaps, on the placement database, so with the electrical repair that follows placement. With the 1,049,080 um² of macros and the plan's 67.5%, the core less the keep-out is 3,007,900 um², and with the keep-out 3,097,900 um², 1,760.1 um a side. The die goal leaves 1,760 um inside the 380 um margin, so the core is 1,760 um and the die 2,520 um, the goal itself. A smaller core would need global routing without overflow and timing closed at rows of about 72% at placement; it was not tried. The derived sizes are in :doc:`../doc/physical` (the compact die).

.. list-table::
   :header-rows: 1

   * - quantity
     - 1.4
     - 1.3
   * - core, as built
     - 1,759.68 x 1,757.70 um
     - 2,009.76 x 2,007.18 um
   * - utilization (specification), the 1.4 placement
     - 67.7%
     - 51.5%
   * - placeable rows
     - 1,485,143 um²
     - 2,428,022 um²
   * - row density: before placement, after placement, after the tree, final
     - 62.2%, 66.3%, 70.1%, 70.6%
     - 38.0%, 40.4%, -, -
   * - target density of global placement
     - 0.722 (row density + 0.10)
     - 0.60
   * - pad slots on each side
     - 23
     - 26

Floorplans tried
----------------

Three places for COEF were tried, each with the FFT pair against the column's west face between the pin channels of the second and third pairs (the strip above the column is 319 um high, and the north signal pads ``core_clk``, ``rev_marker`` and ``pm_trig`` stand above its east end). Each was judged at placement and global route.

.. list-table::
   :header-rows: 1

   * - floorplan
     - placement
     - global route
     - outcome
   * - A: COEF against the west core edge in front of the west supply pair, ``COEF_PLACE=west`` (``build/c_a``)
     - rows 1,489,694 um², row density 62.0%, target 0.720; 1 failing endpoint at placement (-0.038 ns, FIR)
     - failed: 2,869 gcell edges over capacity (1,310 on Metal2, 1,555 on Metal4), up to 352% at (792, 1,210) um, 2.1% of the die over 100%
     - Rejected. COEF (x 380 to 797 um) and FFT0 (x 798 to 1,215 um) stand side by side in the rows from 1,201 to 1,332 um and wall the logic's north off from its south; every north-south wire of the west logic crowds through the 1 um gap between them and the 40 um channel to the column (``doc/images/c_congestion_west.png``).
   * - B: COEF against the column between the pin channels of the first and second pairs, ``COEF_PLACE=column`` (``build/c_b`` at 6 threads, then ``build/c``)
     - rows 1,485,143 um², row density 62.2%, target 0.722; 87 failing endpoints at placement, down to -1.487 ns, all but 17 of them half-cycle paths from the ``up_clk`` divider
     - no overflow on any layer; tightest gcell 121% at (2,016, 1,152) um, the east mouth of the TRK0/TRK1 pin channel; 1.4% of the die over 100%
     - Taken. Both macro rows leave the 378 um passage west of them. After the tree the slow corner missed by 0.046 ns; the router left no violation.
   * - C: COEF centred in the logic as in 1.0, ``COEF_PLACE=centre``
     - \-
     - \-
     - The floorplan stage fails: COEF centred in the logic overlaps FFT0 beside the column (``macros u_coef and u_fft0 overlap``).

.. figure:: ../doc/images/c_congestion_west.png
   :width: 100%

   Floorplan A: the gcells that global routing left over capacity, along the wall of COEF and FFT0 (``make congestion-picture`` on ``build/c_a``).

Fixes on the way to the release layout
--------------------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - what failed
     - cause
     - fix
   * - floorplan B, first routed layout (the work tree before commit ``7cdcfdf``)
     - finish stage: ``shift_slow`` setup -0.158 ns at the ``up_clk`` output
     - The placer left the ``up_clk`` divider in the TRK2/TRK3 pin channel, at (1,340, 1,572) um, 800 um from its pad. Its output drives the long wire unbuffered (0.168 pF, 1.06 ns of slew), because it is a generated clock, which the repair does not buffer; in 1.0 a load buffer stood at the divider. The tester's 5 pF takes 3.75 ns of the path.
     - The placement stage fixes the divider in the east band beside its pad (2,106, 1,478) um before global placement, and the compact die's tree and routing stages repair the shift mode's output setup. On that layout one half-cycle path (reset to the divider) missed by 0.040 ns at placement and none after the tree; on the release layout none fails at placement.
   * - the layout of commit ``7cdcfdf`` (``build/c``)
     - sign-off ``electrical``: 29 pins over the slew limit (up to 4.0 ns at ``load_slew13808/A``) and 3 over the load limit (up to 336 fF at ``rebuffer3524/Y``) in every mode at the slow corner
     - Nets detoured past the FFT pair and along the column, driven by small cells that the power recovery and the setup repair left on the global routes' estimate. The routing stage ran the slew and load repair only on the global routes.
     - The compact die's routing stage runs ``repair_design`` on the extracted wires before its last setup and hold repair: 9 slew and 8 load violations repaired there, and the sign-off's ``electrical`` passed 28 of 28 on the next layout.
   * - the same run
     - sign-off ``gatesim``: the ten runs on the synthesized netlist could not read their cases
     - The patched copy in ``build/c/eco1/src`` was made again during the run, by an own check started beside it after the scripts changed. The ten runs on the final netlist passed.
     - None in the design. The run was stopped; whole runs use a build that nothing else writes.
   * - the same layout
     - the dense grid band missed the FIR
     - The band of 1.0 reaches 200 um past COEF and the core centre. On the compact die the FIR settles in the north-west of the logic (x 451 to 893 um, y 1,280 to 2,039 um for the middle 80% of its cells), not around COEF.
     - On the compact die the band runs from the west core edge and COEF to the north core edge. The placement changed little (the FIR stays north-west).

Every other check of the whole run of commit ``7cdcfdf``'s layout passed up to ``power``: ``lock``, ``design``, ``size``, ``bench``, ``placement``, ``structure``, ``antenna``, ``grid``, ``crossings``, ``equiv``, ``macros``, ``coverage``, ``parasitics``, ``slack`` (63 of 63), ``corners``, ``constrained``, ``clocks``, ``exceptions``, ``sdc`` and ``power`` (5 of 5). That run was stopped there; its ``ir``, ``drc``, ``lvs`` and ``mutants`` did not finish.

Fill density
------------

The whole run of commit ``5e05cab`` (``make signoff`` in a clean checkout) failed the 1.4 level on two density rules of the kit's main deck, while every other check of 1.4 passed:

.. list-table::
   :header-rows: 1

   * - rule
     - 1.4 at ``5e05cab``
     - 1.3 (the same fill)
     - cause
   * - ``GFil.g``: global GatPoly density at least 15%
     - 13.97% (0.887 mm² over 6.350 mm²)
     - 16.38% (1.257 mm² over 7.673 mm²)
     - Filler cells carry GatPoly, and the denser rows of the compact die hold about 1 mm² fewer of them; the device fill, which stays out of every cell, adds only 0.29 mm² at 7 um² a box.
   * - ``M2Fil.h``: Metal2 and its fill at least 25% in every 800 um window
     - 24.93% in the window from (400, 400) to (1,200, 1,200) um
     - 29.6% in the same window
     - The south-west logic (mixer, CIC, registers, downstream link) routes more Metal2 than in 1.3 (15% against 10% over the core), and the fill finds fewer gaps wide enough for its boxes; each 200 um tile there holds 21 to 25%.

The fill of the compact die (``GDS_FLAGS`` in the ``Makefile``, options of ``flow/gds.py``) takes a GatPoly bar 2.6 um high across each Activ fill square instead of 1.4 um, tops each tile's metal up to 55% instead of 45%, sets the small boxes 1.45 um apart instead of 1.5 um, and lays 1 x 4 um strips into the long gaps between Metal2 wires before the small boxes. 1.0 to 1.3 keep their fill. Measured on the GDS of the same layout with KLayout (GatPoly and Metal2 with their filler datatypes, windows stepped by 400 um from the die's corner):

.. list-table::
   :header-rows: 1

   * - fill
     - GatPoly, global
     - Metal2, lowest 800 um window
   * - 1.0's fill (``5e05cab``)
     - 13.97%
     - 24.93% at (400, 400) um
   * - taller bar, aim 0.55
     - 17.83%
     - 24.93%
   * - and small boxes at 1.45 um
     - 17.83%
     - 25.03%
   * - and Metal2 strips
     - 17.83%
     - 26.68% at (400, 400) um (the release fill)

Timing by path class
--------------------Timing by path class
--------------------

``make COMPACT=1 path-classes`` on the release layout, slow corner, placement estimates:

.. list-table::
   :header-rows: 1

   * - class
     - placement: failing, near, worst (ns)
     - after the tree: failing, near, worst (ns)
   * - BIST compare and log
     - 0, 0, -
     - 0, 0, -
   * - SRAM read and fan-out
     - 0, 2, 0.343
     - 0, 3, 0.460
   * - FIR multiply-accumulate
     - 0, 4, 0.218
     - 0, 0, -
   * - position dividers
     - 0, 0, -
     - 0, 0, -
   * - FFT butterfly and tune
     - 0, 0, -
     - 0, 0, -
   * - half-cycle paths
     - 0, 6, 0.160
     - 0, 0, -
   * - upstream link (other)
     - 0, 1, 0.028
     - 0, 0, -
   * - mixer (other)
     - 0, 9, 0.126
     - 0, 0, -

Near is within 0.5 ns of failing. The finish stage reads 0.232 ns of setup and 0.112 ns of hold over both modes and corners (shift: 1.544 ns of setup), with no router or antenna violation.
ADC port hold (DR-27)
---------------------

The sign-off times port hold of the ADC buses, ``adca_or``, ``adcb_or``, ``rev_marker``, ``pm_trig`` and ``dn_d`` in ``func``, ``shift`` and ``bist`` at the slow, typical and fast corners with OCV (its ``slack`` check, 63 of 63 items in the release run). ``make COMPACT=1 clock-report`` splits the worst hold path of each ADC capture edge on the release layout (``doc/reports/clock_report_1_4.txt``), beside the same report on the 1.3 layout rebuilt byte for byte:

.. list-table::
   :header-rows: 1

   * - corner, edge
     - 1.4: capture insertion (ns), hold slack (ns), worst path
     - 1.3: capture insertion (ns), hold slack (ns)
   * - slow, rise
     - 1.675 to 1.720, 0.575, ``adcb_d[11]`` through 3 hold cells (0.730 ns)
     - 1.275 to 1.361, 0.494
   * - slow, fall
     - 1.656 to 1.660, 0.599, ``adcb_d[11]`` through 3 hold cells (0.730 ns)
     - 1.332 to 1.695, 0.525
   * - fast, rise
     - 0.692 to 0.711, 0.775, ``adca_d[13]``, no hold cell
     - 0.542 to 0.576, 0.736
   * - fast, fall
     - 0.692 to 0.694, 0.748, ``adca_d[11]``, no hold cell
     - 0.559 to 0.710, 0.750

The slow corner binds in 1.4 as in 1.0 and 1.3: the capture clock arrives 1.66 to 1.72 ns after the pad, later than the 1.0 ns minimum input delay. Between the ADC pads and the 62 capture flip-flops the hold repair left 122 hold cells in front of 52 of them (65 on the 32 rising-edge flip-flops, 57 on the 30 falling-edge ones), against 90 in front of 48 in 1.3. The setup slack of the ADC bus is 3.85 ns or more at the slow corner. ``up_d`` keeps 4.99 ns of setup and 1.67 ns of hold against ``up_clk`` at the slow corner, and the divider's insertion from the ``core_clk`` fall is 2.473 ns (slow) and 1.018 ns (fast).

Clock trees, hold cells and routing against 1.3
-----------------------------------------------

From ``make pictures`` on the release layout and on the 1.3 layout:

.. list-table::
   :header-rows: 1

   * - item
     - 1.4
     - 1.3
   * - ``core_clk`` tree: wire, buffers and inverters, gates, sinks
     - 275.8 mm, 1,822, 105, 7,708
     - 255.9 mm, 1,764, 105, 7,708
   * - ``adc_clk`` tree
     - 27.0 mm, 179, 8, 594
     - 24.9 mm, 168, 8, 594
   * - ``dn_clk`` tree
     - 27.4 mm, 227, 10, 608
     - 25.1 mm, 166, 10, 608
   * - hold cells in the final layout
     - 937
     - 1,056
   * - Metal2 to Metal5 use over the core: mean, 95th percentile, largest tile
     - 14.9%, 40.2%, 70.3%
     - 10.2%, 28.3%, 63.2%
   * - Metal4 tiles over 90% (along the column's west face and the east band)
     - 27
     - 10

The trees are longer on the smaller die: the column keeps its width, so the logic west of it is 835 um wide (1.3: 1,085 um), and the sinks of the FIR, the tune estimator and the position unit stretch along the north edge and round the FFT pair and COEF, so that the tree builder's clusters reach further. Routing stays far from full, but Metal4 is busiest where the column's pin channels open west beside COEF and the FFT pair.

.. figure:: ../doc/images/c_units.png
   :width: 100%

   Placement by unit of the release layout.

.. figure:: ../doc/images/c_routing.png
   :width: 100%

   Routing usage per layer and 25 um tile, the release layout. Global routing left no gcell over capacity, so its congestion report is empty and this map of the routed wires stands for the congestion map.

.. figure:: ../doc/images/c_clock_trees.png
   :width: 100%

   Clock trees of the release layout.

.. figure:: ../doc/images/c_grid.png
   :width: 100%

   The power grid of the release layout: ring, top straps with the dense band over COEF and the FIR, and Metal5 stripes over the SRAMs.

Power of 1.4 beside 1.3
-----------------------

The sign-off's ``power`` of the 1.4 layout (typical corner, the locked workload and window) and ``make power-units`` on it, beside those of 1.3 (:doc:`lp`). The 1.4 figures come from the whole run of commit ``5e05cab``, whose 1.4 layout (``final.def`` MD5 ``86b1c0c2``) the run of commit ``3bcbb14`` rebuilt byte for byte; the fill does not enter the power.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - 1.4
     - 1.3
   * - sequential
     - 21.21
     - 21.20
   * - clock
     - 8.44
     - 6.95
   * - combinational
     - 11.76
     - 11.22
   * - pad
     - 7.12
     - 7.13
   * - macro
     - 1.19
     - 1.19
   * - total
     - 49.71
     - 47.68

.. list-table:: by unit (mW)
   :header-rows: 1

   * - unit
     - 1.4
     - 1.3
   * - FIR
     - 14.57
     - 14.64
   * - clock tree
     - 8.10
     - 6.62
   * - CIC
     - 7.46
     - 7.34
   * - pads
     - 7.14
     - 7.15
   * - mixer and NCO
     - 4.54
     - 4.52
   * - buffers
     - 1.93
     - 1.89
   * - links
     - 1.91
     - 1.74
   * - position
     - 0.58
     - 0.57
   * - tune
     - 1.52
     - 1.46
   * - registers
     - 0.15
     - 0.15
   * - capture
     - 1.20
     - 1.19
   * - spares
     - 0.29
     - 0.29
   * - BIST
     - 0.28
     - 0.08

1.4 takes 2.03 mW more than 1.3, 0.29 mW under its limit of 50.0 mW. Most of it is the clock tree (+1.48 mW): 330 mm of tree wire against 306 mm, and 2,228 tree cells against 2,086, for the reasons given above. The logic takes +0.54 mW, from the repairs on the extracted wires (9 slew and 8 load repairs) and the longer wires round the macros. The margin to the limit is thin: a later change that lengthens the trees or adds repair buffers on the compact die should be judged by the sign-off's ``power`` first.

IR drop and electromigration
----------------------------

The sign-off's ``ir`` check of the whole run of ``c9cb156`` reads 2.78 mV on VSS at the workload (0.23%; 1.3: 2.42 mV). The project's own checks at 1.25 times the peak (``make own-checks-c`` in the same run):

.. list-table::
   :header-rows: 1

   * - item
     - 1.4
     - 1.3
   * - static drop, VDD and VSS, at the workload
     - 2.450 mV (at a filler by the west core edge, (381, 627) um), 2.780 mV
     - 2.22 mV, 2.42 mV
   * - at 1.25 times, against 24 mV
     - 3.062 mV, 3.475 mV
     - 2.78 mV, 3.03 mV
   * - worst wire or via at 1.25 times, against 70% of the LEF DC limit
     - 37.3%: a VSS Metal1 rail at (2,098, 1,478) um, beside the ``up_clk`` divider in the east band
     - 27.5%
   * - worst pad strap at 1.25 times (``scripts/em_report.py`` on the sign-off folders of the same run)
     - 5.7%: a TopMetal2 segment of ``u_pad_vdd_west``'s strap, 15 um wide where it meets the pad's pin
     - 2.5%

The worst rail sits in the east band between the column and the core edge, where the top straps' via stacks are sparse and the divider and its drivers now stand. The sizing estimate of the grid, done again for the compact die in :doc:`../doc/physical`, gave 9.5 mV at 130 mA; the built grid reads 3.5 mV at 1.25 times the peak. At ``3bcbb14``, with each pad strap in one piece of 60 um, the drop on VSS was 2.740 mV at the workload and 3.425 mV at 1.25 times: the straps in two pieces, with 18 vias where there were 21, add 0.04 mV.

Extra DRC rules: pad straps and fill spacing
--------------------------------------------

The kit's extra rules, run once on the 1.4 GDS of ``5e05cab`` (:doc:`release_1_4`, extra DRC rules), left two kinds of marker in the project's own drawing, both fixed for the compact die in ``96c4ed0`` and ``5f0ab32``:

* ``Slt.c.TM1`` and ``Slt.c.TM2`` at the ten core supply pads: the power grid stage draws each pad's strap across the margin 60 um wide, over the 30 um that the kit allows without slits. Slits would have to keep their own rules (2.8 to 20 um wide, 1 um inside the metal, clear of the vias); two pieces of 28 um, 4 um apart (the spacing of a strap pair), need none. ``PAD_STRAP_MAX_UM`` sets the widest piece; 1.0 to 1.3 leave it empty and keep one strap, and 1.3 rebuilt byte for byte with it (``daeb81b5``). The 1.4 layout kept its routing and timing (the routing stage's slacks equal those of ``3bcbb14`` to the picosecond); only the ``3_pdn`` stage's straps and vias changed.
* ``M2Fil.b``, ``M3Fil.b`` and ``M4Fil.b``: two boxes of the same fill pass, each in its own piece of a tile's free area, 0.26 to 0.38 um apart. The fill gives every piece the offset that fits the most boxes there, and nothing kept two pieces' boxes apart. With ``--piece-spacing`` each pass checks its own boxes for its spacing and drops one of each close pair. The first version missed the boxes that the fill writes as single instances (an array of one reads 0 by 0), and a probe of its GDS still found 36 pairs on Metal2, 16 on Metal3, 7 on Metal4 and 2 on Metal5; counted as one box each, they are dropped, and the probe found none. The fill log now counts single boxes too.

The extra-rules run on the release GDS then passed with no marker outside the kit's black boxes.
