Kit rules that the sign-off's DRC does not run
==============================================

The GDS of every level built from commit ``981350d`` breaks three of the kit's rules that the sign-off's DRC does not run on a die of this size: the filler spacing rules of the kit's maximal deck, its slit rule, and the recommended rule TM2.bR. Commit ``2aa3279`` mends all three on every level and adds an own check of them, ``make kit-drc``.

The check
---------

``scripts/kit_drc.py`` takes a level's ``final.gds``. It cuts the chip into square windows of 500 um, each with a halo of 40 um, and runs the kit's maximal deck (``sg13g2_maximal.drc``, with its filler, latch-up and recommended rules on, flat, one thread) on each window, 7 windows at a time in ``make kit-drc``. A marker counts in the window whose own square holds its centre, so each marker counts once and no marker comes from the cut. A window holds only the layers that the judged rules read: Metal1 to Metal5 and the two top metals with their fill and slit datatypes, Passiv, the pad layer, MIM, IND, EdgeSeal and the recognition layer. The judged rules are M1Fil.b to M5Fil.b (0.42 um between fill boxes), TM1Fil.b and TM2Fil.b (3.0 um), and Slt.c.M1 to Slt.c.M5, Slt.c.TM1 and Slt.c.TM2 (metal wider than 30 um needs a slit). A marker inside a kit cell (SRAM, pad, corner, I/O filler, bond pad) is listed apart and does not fail the check, as the sign-off's DRC takes those cells as black boxes.

TM2.bR asks for 5 um between TopMetal2 lines where one is wider than 5 um and the two run side by side for more than 50 um, outside IND. The kit's main deck measures it as the separation between TopMetal2 and the part of TopMetal2 that is wider than 5 um. Two wide lines then give no marker, because each facing edge belongs to both layers: the main deck's ``topmetal2`` table, deep and flat, found no marker on the TopMetal2 layer of the compact die's GDS of ``981350d``, which holds 27 such pairs. The check measures the rule on the whole chip as its text states it: pairs of facing TopMetal2 edges closer than 5 um, projected over more than 50 um, one of them on a part wider than 5 um.

The check fails on any judged marker outside the kit cells, on a deck run that fails or writes no report, on a judged rule that no window's log reports as run, and on a GDS without TopMetal2. Its selftest (``make kit-drc-selftest``, in CI) fails a small GDS with two Metal2 fill boxes 0.30 um apart, a TopMetal1 strap 40 um wide and two TopMetal2 lines 6 um wide 4 um apart over 80 um, on M2Fil.b, Slt.c.TM1 and TM2.bR; passes the same shapes drawn to the rules; and fails a top cell that the GDS lacks. Its first run on the whole chip failed on every window, because the decks wrote their reports to a relative path in the wrong folder, and the check said so ("wrote no report", "rule ... was not run") rather than pass.

The deck's other rules are not read: a window cut at its edge gives markers of widths, enclosures and densities that the whole chip does not have. The maximal deck's other rules have not been run on the whole chip of any level of the mended sources. On the 117.5 MHz GDS the check took 2 minutes 38 s at 11 windows at a time.

The layouts of ``981350d``
--------------------------

The 117.5 MHz and compact levels of ``981350d`` were rebuilt in a clean worktree (``make gds`` and ``make COMPACT=1 gds``) and checked. A pair of fill boxes can give two markers, one for each of its edges.

.. list-table:: ``make kit-drc`` on the GDS of ``981350d``: markers outside kit cells
   :header-rows: 1

   * - rule
     - 117.5 MHz
     - compact die
   * - M1Fil.b
     - 1, at (1505.367, 1157.045)
     - 0
   * - M2Fil.b
     - 54, first at (447.778, 1312.562)
     - 0
   * - M3Fil.b
     - 64, among them (447.798, 1970.625)
     - 0
   * - M4Fil.b
     - 2, at (540.077, 1116.330) and (1582.428, 1133.960)
     - 0
   * - M5Fil.b
     - 2, at (2316.800, 1478.700)
     - 0
   * - Slt.c.TM1
     - 3, at (1410.000, 339.890), (1100.000, 2430.480), (1730.000, 2430.480)
     - 0
   * - Slt.c.TM2
     - 7, first at (316.330, 1320.000)
     - 0
   * - TM2.bR
     - 21, at x = 1385.04 from y = 354.28
     - 27, at x = 1260.00 from y = 354.28
   * - other judged rules
     - 0
     - 0

The 125 MHz and low-power levels of ``981350d`` were not rebuilt; they share the stage scripts, the fill options and the die of the 117.5 MHz level.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - rule
     - cause
     - mend in ``2aa3279``
   * - M1Fil.b to M5Fil.b
     - the fill script gives each piece of a tile's free area its own offset, so boxes of two pieces that come close, for example on either side of a wire's end or at a macro's corner, can stand closer than 0.42 um. The script dropped such boxes only with ``--piece-spacing``, which only the compact die's options held
     - the fill always drops, of each pair of a pass closer than the pattern's spacing, the box that holds the check's second edge; the option is gone
   * - Slt.c.TM1, Slt.c.TM2
     - each core supply pad's strap is the pad's width less two insets, 60 um, and was drawn in one piece except on the compact die (``PAD_STRAP_MAX_UM``)
     - every level draws each strap as two pieces of 27.5 um, 5 um apart, each with its own via arrays
   * - TM2.bR
     - the two straps of a pair stood 4 um apart, and the ring's VDD and VSS sides 3 um, over the whole core side
     - the pair spacing and the ring spacing are 5 um on both top metals, and so is the gap between the pieces of a pad strap

The fill mend alone: the 117.5 MHz layout of ``2aa3279`` filled by the fill script of ``981350d`` gave M2Fil.b 53, M3Fil.b 78, M4Fil.b 8 and M5Fil.b 3 markers, and filled by the script of ``2aa3279`` none.

The layouts of ``2aa3279``
--------------------------

All four levels were laid out afresh in the working folder (8 threads, two levels side by side) and checked: ``make kit-drc`` passed on each, with no marker of any judged rule, inside or outside the kit cells. The flow's own timing at the finish stage, before the sign-off's extraction:

.. list-table:: finish stage of ``2aa3279``, worst slack in ns (flow's own extraction)
   :header-rows: 1

   * - level
     - slow setup
     - fast hold
     - router violations
     - ``make kit-drc``
   * - 117.5 MHz
     - 0.187
     - 0.111
     - 0
     - pass
   * - 125 MHz (8.0 ns)
     - 0.156
     - 0.100
     - 0
     - pass
   * - low power
     - 0.218
     - 0.108
     - 0
     - pass
   * - compact die
     - 0.218
     - 0.112
     - 0
     - pass

The south VSS pad's strap of the 117.5 MHz level, 1,340 to 1,480 um in x and 270 to 410 um in y, on TopMetal1 (blue), TopMetal2 (red) and the top vias, without fill: at ``981350d`` one piece of 60 um and the ring's nets 3 um apart, at ``2aa3279`` two pieces of 27.5 um 5 um apart and the ring's nets 5 um apart (``scripts/gds_crop.py GDS PNG 1340 270 1480 410``).

.. image:: ../doc/images/kit_strap_981350d.png
   :width: 300
   :alt: 117.5 MHz GDS of 981350d: the south VSS pad strap in one 60 um piece

.. image:: ../doc/images/kit_strap_2aa3279.png
   :width: 300
   :alt: 117.5 MHz GDS of 2aa3279: the same strap in two pieces of 27.5 um

Whole run of ``2aa3279``
------------------------

``make signoff`` in a clean checkout of commit ``2aa3279``, 15:57 to 18:18 (141 minutes, two sign-offs at a time at 7 cores each; the kit's density deck below ran beside its first 19 minutes), with ``--record``. The four final DEFs are byte for byte those of the working folder above.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ns)
     - power (mW)
     - own checks
     - final DEF MD5
   * - 117.5 MHz
     - SIGNOFF PASS, 29 checks
     - 0.24902 / 0.10565
     - 73.268
     - pass, EM 37.4%, ``make kit-drc`` and its selftest pass
     - ``a912abe5``
   * - 125 MHz
     - SIGNOFF PASS, 29 checks
     - 0.16433 / 0.086704
     - 77.786
     - pass, EM 31.0%, ``make kit-drc`` passes
     - ``36f18dbc``
   * - low power
     - SIGNOFF FAIL, 27 passed: ``electrical`` 25 of 28 (``rebuffer14087/Y`` at 301 fF against 300 fF at the slow corner, in each mode); mutants pending (25 of 30)
     - 0.11024 / 0.095561
     - 50.333
     - pass, EM 36.0%, ``make kit-drc`` passes
     - ``c33a03a7``
   * - compact die
     - SIGNOFF OPEN, 28 passed, mutants pending (25 of 30, 19 of 20)
     - 0.18437 / 0.084404
     - 49.726 (limit 50.0)
     - pass, EM 30.8%, ``make kit-drc`` passes
     - ``87475d58``

The compact die's thinnest hold at sign-off rose from 0.0039 ns (whole run of ``f153866``) to 0.0844 ns. The DRC check, which runs the kit's main deck and its density deck, passed on all four, so the fill that drops close boxes keeps the density rules; the kit's density deck alone (``run_drc.py --density_only``) passed on the 117.5 MHz GDS in 1,116 s.

The load miss of the low-power level
------------------------------------

The flow's own extraction put the repair buffer's output under its 300 fF; the sign-off's extraction reads some nets up to 8% heavier (:doc:`../doc/physical`, the compact die's routing stage). Commit ``2dbba46`` runs the compact die's last repair of slew and load on the extracted wires, with 10% in hand and without the buffer of drive 1, on the low-power level too, without the compact die's delay cells: it resized 8 cells and added 1 buffer. On the new layout the sign-off's ``electrical`` and ``slack`` checks alone (``--only electrical,slack``, own ``--out``) passed 28 of 28 and 63 of 63, with setup 0.10918 ns and hold 0.095561 ns. The compact die runs the same code as before, and its routing stage gave the same DEF (MD5 ``87475d58``).

Low-power level at ``2dbba46``
------------------------------

The worktree of the whole run was moved to commit ``2dbba46``, with the build folder of that run, and ``make signoff-vidin_bpm_lp SIGNOFF_CORES="-j 12"`` ran there, 18:21 to 19:35, with ``--record``. Of the layout stages only the low-power level's routing stage and those after it ran again, as their inputs' content had changed; the final DEF (MD5 ``e5ef7cd3``) is byte for byte that of the working folder above. It ended ``SIGNOFF OPEN``, 28 checks passed, the mutant check open on its pending item alone (25 of 30, 19 of 20), ``electrical`` 28 of 28, setup 0.10918 ns and hold 0.095561 ns over the 63 items, power 50.333 mW, and the own checks passed (EM 36.0%, ``make kit-drc`` passing). CI from a clean clone of ``2dbba46`` with an empty home passed 31 of 31 steps in 1,040 s beside this run.

``runs/signoff.csv`` holds the figures that the whole run of ``2aa3279`` recorded for the 117.5 MHz, 125 MHz and compact levels and that this run recorded for the low-power level.

.. image:: ../doc/images/kit_layout.png
   :width: 400
   :alt: routed 117.5 MHz layout of commit 2aa3279 (DEF MD5 a912abe5)

Excerpt of the own check's report on the 117.5 MHz GDS of the whole run of ``2aa3279`` (``build/kit_drc/kit_drc.rpt``; the deck's path shortened):

::

   kit DRC of build/flow/final.gds, top vidin_bpm: 36 windows of 500.0 um, halo 40.0 um
   deck: sg13g2_maximal.drc, with its recommended rules

   judged rules of the deck: markers outside kit cells / inside kit cells
     M1Fil.b           0 /      0
     M2Fil.b           0 /      0
     M3Fil.b           0 /      0
     M4Fil.b           0 /      0
     M5Fil.b           0 /      0
     TM1Fil.b          0 /      0
     TM2Fil.b          0 /      0
     Slt.c.M1          0 /      0
     Slt.c.M2          0 /      0
     Slt.c.M3          0 /      0
     Slt.c.M4          0 /      0
     Slt.c.M5          0 /      0
     Slt.c.TM1         0 /      0
     Slt.c.TM2         0 /      0

   TM2.bR measured on the whole chip: 5.0 um beside a TopMetal2 line wider than 5.0 um over more than 50.0 um, outside IND
     TM2.bR            0
   the deck's other rules are not read: a window holds the judged rules' layers alone, cut at its edge

   PASS

Excerpt of the sign-off of the low-power level at ``2dbba46``:

::

   PASS  electrical   28 of 28 items passed, 264 s
   PASS  slack        63 of 63 items passed, 270 s
   OPEN  mutants      1 of 2 items passed, 1122 s
   PASS  lvs          22 of 22 items passed, 2758 s
   PASS  drc          3 of 3 items passed, 2857 s
   SIGNOFF OPEN vidin_bpm_lp (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
