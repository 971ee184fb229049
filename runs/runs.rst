Run table
=========

Each row is one run of the flow that decided something. Times are at 8 threads unless noted. WNS and TNS are setup in ``func`` at the slow corner, in ns. Area is the standard-cell area in mm² as placed (scan flip-flops in, no fill). Cells are synthesized cells, or placed instances (pads, bond pads, fillers, scan buffers and ties included) once placed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - ``c8374b0``
     - synthesis
     - 62,922
     - -1.29 (estimate)
     -
     -
     -
     -
     -
     - :doc:`synthesis_first`
   * - CIC as half-band stages
     - ``1f68757``
     - synthesis
     - 55,494
     - -1.29 (estimate)
     -
     -
     -
     -
     -
     - :doc:`synthesis_first`
   * - first placement
     - ``1f68757``
     - placement
     - 63,336 placed instances
     - -6.85
     - -36.9
     - not timed
     - not routed
     - not routed
     - 1.08
     - :doc:`placement_first`
   * - scan data bounded
     - ``80c77a3``
     - placement
     - 63,336 placed instances
     - 0.000
     - 0.000
     - not timed
     - not routed
     - not routed
     - 1.08
     - :doc:`placement_first`
   * - RTL freeze, core 2,010 um
     - ``3ea7894``
     - placement
     - 63,336 placed instances
     - -0.708
     - -2.579
     - not timed
     - not routed
     - not routed
     - 1.04
     - :doc:`rtl_freeze`
   * - first routing, 1,950 um core
     - ``80c77a3``
     - detailed route
     - 63,336 placed instances
     - 0.000
     - 0.000
     - -0.525 slow, -0.344 fast
     - 0
     - 1,123
     - 1.08
     - :doc:`route_first`
   * - routing of the frozen die
     - ``07be392``
     - finish
     - 2,010 um core
     - 0.000
     - 0.000
     - -0.066 slow, -0.008 fast
     - 0
     - 0
     - 1.06
     - :doc:`route_first`
   * - second whole sign-off
     - ``95d02e3``
     - sign-off
     - 55,357 synthesized
     - met
     - met
     - met
     - 0
     - 10 (deck)
     - 1.04
     - :doc:`signoff_second`
   * - third whole sign-off, from one commit
     - ``459cdd1``
     - sign-off
     - 67,393 placed
     - 0.212 (sign-off)
     - 0.000
     - 0.107 (sign-off)
     - 0
     - 0 (deck)
     - 1.09
     - :doc:`signoff_third`
   * - spares, chain reorder, 0.15 ns setup margin
     - ``76367bd``
     - finish
     - 67,393 placed, 57 spare clusters
     - 0.251 (sign-off ``slack``)
     - 0.000
     - 0.077 (sign-off ``slack``)
     - 0
     - 0 (router)
     - 1.10
     - :doc:`signoff_fourth`
   * - fourth whole sign-off, SIGNOFF PASS
     - ``d57a449``
     - sign-off
     - 67,754 placed
     - 0.251 (sign-off)
     - 0.000
     - 0.077 (sign-off)
     - 0
     - 0 (deck)
     - 1.10
     - :doc:`signoff_fourth`
   * - release 1.0, SIGNOFF PASS with ``--release``
     - ``90067f6``
     - sign-off
     - 67,754 placed
     - 0.251 (sign-off)
     - 0.000
     - 0.077 (sign-off)
     - 0
     - 0 (deck)
     - 1.10
     - :doc:`release`
   * - revision 1.1, first whole sign-off, SIGNOFF PASS
     - ``e2115da``
     - sign-off
     - 67,754 placed, no cell added
     - 0.251 (sign-off)
     - 0.000
     - 0.077 (sign-off)
     - 0
     - 0 (deck)
     - 1.10
     - :doc:`eco1`
   * - both revisions from one commit, SIGNOFF PASS for each; release of 1.1
     - ``4c06f83``
     - sign-off
     - 67,754 placed
     - 0.251 (sign-off)
     - 0.000
     - 0.077 (sign-off)
     - 0
     - 0 (deck)
     - 1.10
     - :doc:`release_1_1`
   * - release 1.2: first placement of the 125 MHz grade
     - ``9e13c60``
     - placement
     - 55,623 synthesized
     - -0.350
     - -2.831
     - not timed
     - not routed
     - not routed
     - 1.05
     - :doc:`g125`
   * - release 1.2: the same run through the finish stage
     - ``9e13c60``
     - finish
     - 67,783 placed
     - 0.160 (flow), 0.143 (sign-off ``slack``)
     - 0.000
     - 0.092 (sign-off ``slack``)
     - 0
     - 0 (router)
     - 1.10
     - :doc:`g125`
   * - three levels side by side, 1.1 stopped for memory
     - ``b1d3be6``
     - sign-off
     - 67,783 placed (1.2)
     - 0.143 (sign-off)
     - 0.000
     - 0.092 (sign-off)
     - 0
     - 0 (deck)
     - 1.10
     - :doc:`release_1_2`
   * - three levels from one commit, SIGNOFF PASS for each; release of 1.2
     - ``24c9d8f``
     - sign-off
     - 67,783 placed (1.2)
     - 0.143 (sign-off)
     - 0.000
     - 0.092 (sign-off)
     - 0
     - 0 (deck)
     - 1.10
     - :doc:`release_1_2`
   * - release 1.3: the 1.1 copy laid out by the release's flow, no patch (power 74.04 mW)
     - ``c62ab90``
     - finish
     - 55,404 synthesized
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - :doc:`lp`
   * - release 1.3, measure 1: register-bank gating (power 52.09 mW)
     - ``43a7ba8`` without the SRAM hunks
     - finish
     - 47,345 synthesized
     - 0.388 (flow)
     - 0.000
     - 0.298 (flow)
     - 0
     - 0 (router)
     - not kept
     - :doc:`lp`
   * - release 1.3, measure 2: SRAM read registers too (power 48.36 mW)
     - ``43a7ba8``
     - finish
     - 47,501 synthesized
     - 0.112 (sign-off ``slack``)
     - 0.000
     - 0.093 (sign-off ``slack``)
     - 0
     - 0 (router)
     - not kept
     - :doc:`lp`
   * - release 1.3: 57 spare clusters, no power recovery (power 47.91 mW)
     - ``c394b1e`` with ``RECOVER_POWER=0``
     - finish
     - 47,501 synthesized
     - 0.464 (flow)
     - 0.000
     - 0.322 (flow)
     - 0
     - 0 (router)
     - not kept
     - :doc:`lp`
   * - release 1.3, measure 5: power recovery on the global routes (power 47.68 mW)
     - ``c394b1e``
     - finish
     - 59,680 placed
     - 0.382 (flow)
     - 0.000
     - 0.323 (flow)
     - 0
     - 0 (router)
     - 1.04
     - :doc:`lp`
   * - four levels from one commit, SIGNOFF PASS for each; release of 1.3
     - ``0b9578a``
     - sign-off
     - 59,680 placed (1.3)
     - 0.175 (sign-off)
     - 0.000
     - 0.101 (sign-off)
     - 0
     - 0 (deck)
     - 1.04
     - :doc:`release_1_3`
   * - 1.4, floorplan A: COEF against the west core edge
     - work tree before ``7cdcfdf``
     - global route (failed)
     - 55,719 placed
     - -0.038 (placement)
     - -0.038
     - \-
     - 2,869 gcell edges
     - \-
     - 0.98
     - :doc:`compact`
   * - 1.4, floorplan B: COEF against the column, first routed layout
     - work tree before ``7cdcfdf``
     - finish
     - \-
     - 0.152 (flow); shift -0.158 at the ``up_clk`` output
     - 0.000
     - 0.112 (flow)
     - 0
     - 0 (router)
     - 0.98
     - :doc:`compact`
   * - 1.4, ``up_clk`` divider beside its pad; sign-off ``electrical`` failed (29 slew, 3 load)
     - ``7cdcfdf``
     - sign-off (stopped after ``power``)
     - \-
     - 0.212 (flow)
     - 0.000
     - 0.105 (flow)
     - 0
     - 0 (router)
     - 0.98
     - :doc:`compact`
   * - 1.4, slew and load repair on the extracted wires, dense band over the FIR
     - ``5e05cab``
     - finish; ``electrical`` 28 of 28
     - 55,726 placed
     - 0.259 (sign-off)
     - 0.000
     - 0.078 (sign-off)
     - 0
     - 0 (router)
     - 0.98
     - :doc:`compact`
   * - five levels from one commit: 1.0 to 1.3 SIGNOFF PASS, 1.4 failed ``GFil.g`` and ``M2Fil.h`` (fill density)
     - ``5e05cab``
     - sign-off
     - 59,867 placed (1.4)
     - 0.259 (sign-off)
     - 0.000
     - 0.078 (sign-off)
     - 0
     - 2 (deck, density)
     - 1.05
     - :doc:`release_1_4`
   * - 1.4 with its own fill: the 1.4 level alone, SIGNOFF PASS (29 checks)
     - ``3bcbb14``
     - sign-off
     - 59,867 placed
     - 0.259 (sign-off)
     - 0.000
     - 0.078 (sign-off)
     - 0
     - 0 (deck, density included)
     - 1.05
     - :doc:`release_1_4`
   * - release run of 1.4, SIGNOFF PASS under the release bars (30 checks)
     - ``3bcbb14``
     - sign-off
     - 59,867 placed
     - 0.259 (sign-off)
     - 0.000
     - 0.078 (sign-off)
     - 0
     - 0 (deck, density included)
     - 1.05
     - :doc:`release_1_4`
   * - 1.4, pad straps in two pieces of 28 um and fill kept to its spacing; routing and slacks as before, 1.3 byte for byte
     - ``c9cb156``
     - GDS
     - 59,867 placed
     - 0.232 (finish)
     - 0.000
     - 0.112 (finish)
     - 0
     - 0 (router)
     - 1.05
     - :doc:`compact`
   * - the kit's extra DRC rules on the 1.4 GDS: no marker outside the black boxes (first run at ``5e05cab``: 120 markers)
     - ``c9cb156``
     - extra DRC
     - 59,867 placed
     -
     -
     -
     -
     - 0 (extra rules)
     - 1.05
     - :doc:`release_1_4`
   * - five levels from one commit: 1.0, 1.1, 1.2, 1.3 and 1.4 SIGNOFF PASS with --record, own checks passing on all five, 1.0 to 1.3 byte for byte
     - ``c9cb156``
     - sign-off
     - 59,867 placed (1.4)
     - 0.259 (sign-off, 1.4)
     - 0.000
     - 0.078 (sign-off, 1.4)
     - 0
     - 0 (deck, density included)
     - 1.05
     - :doc:`release_1_4`
   * - release run of 1.4 on that build, SIGNOFF PASS under the release bars (30 checks, record 20 of 20)
     - ``c9cb156``
     - sign-off
     - 59,867 placed
     - 0.259 (sign-off)
     - 0.000
     - 0.078 (sign-off)
     - 0
     - 0 (deck, density included)
     - 1.05
     - :doc:`release_1_4`
   * - the kit's extra DRC rules on the 1.3 GDS: 116 markers, the pad straps (10) and close fill pairs (106) that 1.4 fixed
     - ``c9cb156``
     - extra DRC
     - 59,680 placed
     -
     -
     -
     -
     - 116 (extra rules)
     - 1.04
     - :doc:`release_1_4`
   * - CI in three lanes, 32 of 32 steps in 22.7 minutes beside two layouts and an extra-rules DRC run
     - ``c9cb156``
     - CI
     -
     -
     -
     -
     -
     -
     -
     - :doc:`release_1_4`
   * - compact die on the folded sources before the RTL mend, kit's SRAM view: power 50.22 mW against 50.0 (clock tree +0.48 mW)
     - ``9b1d410``
     - routing, sign-off power
     - 129,199 placed
     - 0.125 (flow)
     - 0.000
     - 0.109 (flow)
     - 0
     - 0 (router)
     -
     - :doc:`pin_defects`
   * - mended RTL, 117.5 MHz: sign-off slack, electrical, clocks and crossings pass
     - ``78c0c19``
     - routing, sign-off checks
     -
     - 0.406 (sign-off)
     - 0.000
     - 0.087 (sign-off)
     - 0
     - 0 (router)
     -
     - :doc:`pin_defects`
   * - mended RTL, 125 MHz: sign-off slack and electrical pass
     - ``78c0c19``
     - routing, sign-off checks
     -
     - 0.150 (sign-off)
     - 0.000
     - 0.088 (sign-off)
     - 0
     - 0 (router)
     -
     - :doc:`pin_defects`
   * - mended RTL, low power: sign-off slack and electrical pass
     - ``78c0c19``
     - routing, sign-off checks
     -
     - 0.417 (sign-off)
     - 0.000
     - 0.083 (sign-off)
     - 0
     - 0 (router)
     -
     - :doc:`pin_defects`
   * - mended RTL, compact die: power 49.56 mW; hold -0.002 ns at a packet register and three pins over slew or load at sign-off
     - ``78c0c19``
     - routing, sign-off checks
     -
     - 0.222 (sign-off)
     - 0.000
     - -0.002 (sign-off)
     - 0
     - 0 (router)
     -
     - :doc:`pin_defects`
   * - compact die, first last fixes: hold 0.0001 ns, two new drive-1 buffers over load
     - working tree after ``78c0c19``
     - routing, sign-off checks
     -
     - 0.225 (sign-off)
     - 0.000
     - 0.0001 (sign-off)
     - 0
     - 0 (router)
     -
     - :doc:`pin_defects`
   * - compact die, last fixes as committed: sign-off slack 63 of 63 and electrical 28 of 28
     - ``a20de04``
     - routing, sign-off checks
     -
     - 0.079 (sign-off)
     - 0.000
     - 0.019 (sign-off)
     - 0
     - 0 (router)
     -
     - :doc:`pin_defects`
   * - whole run of the four levels: 117.5 and 125 MHz SIGNOFF PASS, low power and compact die SIGNOFF FAIL on the mutant item alone (25 of 30), own checks passing on all four
     - ``a20de04``
     - sign-off
     - 67,566 placed (117.5 MHz)
     - 0.079 (sign-off, compact)
     - 0.000
     - 0.019 (sign-off, compact)
     - 0
     - 0 (deck, density included)
     -
     - :doc:`pin_defects`
   * - CI from a clean clone: 29 of 30 steps in 23.6 minutes beside two sign-offs; the lock step of the compact level could not reach the locked files from that clone and passed apart
     - ``1d7b965``
     - CI
     -
     -
     -
     -
     -
     -
     -
     - :doc:`pin_defects`
   * - mutant check of the low-power copy again: the same 25 of 30, the same five survivors; the proofs' 20 CPU seconds are not raised by the configuration's patience
     - ``c2204cb``
     - sign-off, mutants
     -
     -
     -
     -
     -
     -
     -
     - :doc:`pin_defects`
   * - survivors against the unchanged copy: 8 and 12 proved equivalent, all five with equal upstream pins in 20 runs, both controls caught, the proof of 29 timed out (11 passed, 1 failed)
     - ``a6198bc`` on the copy of ``c2204cb``
     - unit proofs, side-by-side bench
     -
     -
     -
     -
     -
     -
     -
     - :doc:`pin_defects`
   * - whole run of the four levels: 117.5 and 125 MHz SIGNOFF PASS, low power and compact die SIGNOFF OPEN on the pending mutant item alone, the layouts of ``a20de04`` byte for byte, own checks passing on all four
     - ``c2204cb``
     - sign-off
     - 67,566 placed (117.5 MHz)
     - 0.079 (sign-off, compact)
     - 0.000
     - 0.019 (sign-off, compact)
     - 0
     - 0 (deck, density included)
     -
     - :doc:`pin_defects`
   * - the kit's extra DRC rules on the compact GDS of that run: 3 of 3 items passed
     - ``c2204cb``
     - sign-off, drc
     -
     -
     -
     -
     -
     - 0 (extra rules)
     -
     - :doc:`pin_defects`
   * - CI from a clean clone: 30 of 30 steps, 18.2 minutes beside the whole run and 20.5 minutes alone
     - ``83be376``
     - CI
     -
     -
     -
     -
     -
     -
     -
     - :doc:`pin_defects`
   * - first whole run of the mended capture buffers, stopped: the compact die's routing stage stopped on its named hold-buffer swap, 125 MHz SIGNOFF PASS
     - ``341fb42``
     - sign-off (125 MHz), routing (compact)
     - 47,579 synthesized (low power and compact)
     - 0.174 (sign-off, 125 MHz)
     - 0.000
     - 0.081 (sign-off, 125 MHz)
     -
     -
     -
     - :doc:`stale_record`
   * - compact die without the swap: sign-off power, slack, electrical and clocks alone pass (49.455 mW)
     - ``105ef4f``
     - sign-off, four checks
     - 59,856 placed
     - 0.203 (sign-off)
     - 0.000
     - 0.0039 (sign-off)
     - 0
     -
     -
     - :doc:`stale_record`
   * - CI from a clean clone: 30 of 30 steps, 19.1 minutes beside the whole run
     - ``105ef4f``
     - CI
     -
     -
     -
     -
     -
     -
     -
     - :doc:`stale_record`
   * - whole run of the four levels: 117.5 and 125 MHz SIGNOFF PASS, low power and compact die SIGNOFF OPEN on the pending mutant item alone, own checks passing on all four
     - ``105ef4f``
     - sign-off
     - 67,654 placed (117.5 MHz)
     - 0.130 (sign-off, low power)
     - 0.000
     - 0.0039 (sign-off, compact)
     - 0
     - 0 (deck, density included)
     -
     - :doc:`stale_record`
   * - whole run of the four levels with ``--record``, whose figures ``runs/signoff.csv`` holds: 117.5 and 125 MHz SIGNOFF PASS, low power and compact die SIGNOFF OPEN on the pending mutant item alone, layouts and figures those of ``105ef4f``, own checks passing on all four
     - ``f153866``
     - sign-off
     - 67,654 placed (117.5 MHz)
     - 0.130 (sign-off, low power)
     - 0.000
     - 0.0039 (sign-off, compact)
     - 0
     - 0 (deck, density included)
     -
     - :doc:`stale_record`
   * - 125 MHz sign-off's power, slack and record checks alone, without ``--record``, against that file: record 5 of 5
     - ``f153866``
     - sign-off, three checks
     -
     - 0.174 (sign-off)
     - 0.000
     - 0.081 (sign-off)
     -
     -
     -
     - :doc:`stale_record`
   * - layouts of ``981350d`` rebuilt in a clean worktree and checked by ``make kit-drc``: fill pairs, pad straps without slits and TopMetal2 lines too close on the 117.5 MHz level, TopMetal2 lines too close on the compact die
     - ``981350d``
     - GDS
     -
     -
     -
     -
     -
     - kit rules: 154 markers (117.5 MHz), 27 (compact)
     -
     - :doc:`kit_rules`
   * - four levels laid out with pad straps in pieces, 5 um between wide TopMetal2 lines and fill kept apart; ``make kit-drc`` passes on each
     - ``2aa3279``
     - GDS
     -
     - 0.156 (flow, 125 MHz)
     - 0.000
     - 0.100 (flow, 125 MHz)
     - 0
     - kit rules: none on any level
     -
     - :doc:`kit_rules`
   * - whole run of the four levels with ``--record``: 117.5 and 125 MHz SIGNOFF PASS, compact die SIGNOFF OPEN on the pending mutant item alone, low power SIGNOFF FAIL on one load (301 fF against 300 fF) and the mutant item; own checks passing on all four, ``make kit-drc`` among them
     - ``2aa3279``
     - sign-off
     - 68,093 placed (117.5 MHz)
     - 0.110 (sign-off, low power)
     - 0.000
     - 0.084 (sign-off, compact)
     - 0
     - 0 (deck, density included)
     -
     - :doc:`kit_rules`
   * - low-power level with the last repair of slew and load on the extracted wires, its sign-off with ``--record`` in the same worktree: SIGNOFF OPEN on the pending mutant item alone, electrical 28 of 28
     - ``2dbba46``
     - sign-off
     - 59,492 placed
     - 0.109 (sign-off)
     - 0.000
     - 0.096 (sign-off)
     - 0
     - 0 (deck, density included)
     -
     - :doc:`kit_rules`
