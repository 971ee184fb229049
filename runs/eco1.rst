Revision 1.1: the metal-only ECO
================================

The ECO of revision 1.1 (:doc:`../doc/revision_1_1`) was run on the routed 1.0 database rebuilt from the frozen sources, whose layout is byte for byte that of the 1.0 release. The first whole sign-off of ``signoff/vidin_bpm_eco1.toml`` on its layout (commit ``e2115da``, build ``build/``) ended ``SIGNOFF PASS`` with 30 checks, and was run with ``--record``.

Gate budget against use
-----------------------

The budget of :doc:`../doc/revision_1_1` was used as written. No spare buffer was needed: the nearest ``scan_en`` net with room lay 35 um from the sticky flip-flop and the nearest reset net of the register file 8 um.

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - used
   * - cluster 18
     - 6 gates and the scan flip-flop
     - 6 gates and the scan flip-flop
   * - cluster 28
     - 5 gates
     - 5 gates
   * - new decodes
     - none, the five taps exist in 1.0
     - none; ``eco/find_nets.py`` found one net for each, matching on 4,096 vectors
   * - reset of the sticky flip-flop
     - a reset net of the register file with room
     - ``net11518``, 6 loads before, 7 after
   * - ``SCE`` of the sticky flip-flop
     - a ``scan_en`` net with fewer than 8 loads
     - ``net16061``, 5 loads before, 6 after
   * - scan link
     - a ``core_clk`` link between rising-edge neighbours within 30 ps
     - chain 1, between ``u_regs.data[27]`` and ``u_regs.address[4]``, both at the sticky flip-flop's early arrival, 8 um of link added

Every net that gained a load stays within the Liberty fanout limit of 8: the taps of the ``STATUS`` decode (7 loads) and of the ``id_read`` inverse (4) are the most loaded (``build/eco1/flow/eco_fanout.rpt``).

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 34
   * - ports, pins, pin order, outline, placement, base layers, clock tree
     - no change
   * - TopMetal1, TopMetal2 and their vias
     - no change

The script dropped and routed again 32 nets: the 12 new nets, the 11 nets that were tapped or handed to a spare, the six tie nets that the used spares left, the reset and ``scan_en`` nets and the old scan link. The router moved two neighbouring nets (``net1418``, ``net8267``) to make room, which gives the 34 of the ``frozen`` check.

Timing of the changed paths
---------------------------

Slack in ns from the ECO script's own extraction, before the edits and after the routing (``eco_paths_before.rpt`` and ``eco1.log`` in the ECO's folder), ``func`` setup at the slow corner and hold at the fast corner, and for the scan links ``shift`` setup at the slow corner and hold at the fast corner. The new paths keep several nanoseconds of setup and over 0.25 ns of hold, against the 1.0 margins of 0.15 ns and 0.05 ns.

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``rsp_data[14]``
     - 5.63
     - 3.17
     - 0.24
     - 0.37
   * - ``rsp_data[0]``
     - 5.40
     - 2.31
     - 0.24
     - 0.55
   * - ``rsp_data[1]``
     - 5.43
     - 2.06
     - 0.20
     - 0.50
   * - sticky flip-flop ``D``
     - (new)
     - 2.16
     - (new)
     - 0.32
   * - scan link into the sticky flip-flop
     - (new)
     - 37.80
     - (new)
     - 0.25
   * - scan link into ``u_regs.address[4]``
     - 38.07
     - 37.50
     - 0.19
     - 0.32

The finish stage's report of the whole layout is unchanged from 1.0 except fast-corner hold, 0.112 ns before and 0.114 ns after. The sign-off's worst slacks are those of 1.0: setup 0.251 ns and hold 0.077 ns, on paths that the change does not touch.

Sign-off
--------

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 364 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  rtl          7 of 7 items passed, 1211 s
   PASS  mutants      2 of 2 items passed, 664 s
   PASS  gatesim      20 of 20 items passed, 744 s
   PASS  ir           2 of 2 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 2399 s
   PASS  lvs          22 of 22 items passed, 2869 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS vidin_bpm_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Mutants on the patched RTL caught 28 of 30 and 20 of 20 in this run (27 of 30 in the whole run of both revisions, :doc:`release_1_1`, where the tune engine's ``capture`` without its reset survived as in 1.0), coverage reached 99.0% of lines and 98.0% of branches, and the bench and the gate simulation passed all ten runs. Power over the workload's peak window is 73.05 mW and the IR drop 3.43 mV (0.29%), as in 1.0. The project's own checks of 1.1 (``make own-eco1``, ``check-views-eco1``, ``check-pad-order``, ``check-em`` and ``check-ir`` on this run) passed: the floorplan and scan check on the routed 1.1 layout, chain 1 shifted out after exactly its new length, 8,345 captured bits compared and none wrong, no unknown control output, the four BIST runs, the views, the pad order, EM at 31.0% of what is allowed and IR at 3.43 mV.

What failed on the way
----------------------

* The first run of the script stopped on its own typo in a net name.
* Extraction after the edits stopped on 34 faults (RCX-0577), because the rewired pins still touched their old wires. The script now extracts the 1.0 wires before any edit and uses them for the clock arrivals, whose nets the change leaves alone.
* Picking the reset and ``scan_en`` nets by fewest loads first chose nets 444 um and 389 um away. The script now takes the nearest net with room.
* Reading the 1.0 chain list as Tcl lists dropped the escapes of bus names, so the 1.1 list no longer matched the DEF's names. Lines are now read as text.
* The first ``frozen`` run listed Metal1 to Metal5 under ``layers``, which names the layers that must not change, and failed with 34 changes on those layers. The table now holds the top metals there and keeps the base layers by ``base_layers``.
* The 1.0 floorplan and scan check stopped on the routed layout at the inverter pairs of repaired scan links and then crashed on the walk of routed wires. Its 1.1 copy follows the inverters and reads top-metal wires from the DEF.
* ``make check-em`` failed on the 1.1 run because its report names two DEF files, the 1.0 start and the 1.1 layout. The 1.1 own checks now name the layout.
