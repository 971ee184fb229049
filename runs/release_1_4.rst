Release 1.4: the whole sign-off and the release run
===================================================

The whole run of commit ``5e05cab``
-----------------------------------

``make signoff`` ran in a clean checkout of commit ``5e05cab`` with an empty build folder, at 8 threads for the layouts and 7 cores for each sign-off, two sign-offs at a time. It built the five layouts, signed off each level with ``--record`` and ran the project's own checks on each layout. It took 278 minutes, beside other runs on the same machine.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, hold (ns)
     - power (mW), IR (mV)
     - DRC, LVS
     - own checks
   * - ``vidin_bpm`` (1.0)
     - ``SIGNOFF PASS``, 29 checks
     - 0.251, 0.077
     - 73.05, 3.43
     - 0, 22 of 22
     - pass (``make own-checks``)
   * - ``vidin_bpm_eco1`` (1.1)
     - ``SIGNOFF PASS``, 30 checks
     - 0.251, 0.077
     - 73.05, 3.43
     - 0, 22 of 22
     - pass (``make own-checks-eco1``)
   * - ``vidin_bpm_125`` (1.2)
     - ``SIGNOFF PASS``, 29 checks
     - 0.143, 0.092
     - 76.75, 3.51
     - 0, 22 of 22
     - pass (``make own-checks-125``)
   * - ``vidin_bpm_lp`` (1.3)
     - ``SIGNOFF PASS``, 29 checks
     - 0.175, 0.101
     - 47.68, 2.42
     - 0, 22 of 22
     - pass (``make own-checks-lp``)
   * - ``vidin_bpm_c`` (1.4)
     - ``SIGNOFF FAIL``, 28 checks passed, ``drc`` failed
     - 0.259, 0.078
     - 49.71, 2.74
     - 2 (``GFil.g``, ``M2Fil.h``), 25 of 25
     - pass (``make own-checks-c``)

Release 1.4 failed two density rules of the kit's main deck, and nothing else: ``GFil.g``, the global GatPoly density (1 marker, at the die's centre), and ``M2Fil.h``, Metal2 in one 800 um window (the window centred at (800, 800) um). Every other check of 1.4 passed, among them ``slack`` (63 of 63), ``electrical`` (28 of 28), ``power`` at 49.71 mW against 50.0 mW, ``ir`` at 2.74 mV, ``lvs`` (25 of 25), ``goals`` with the die at 6,350,400 um² and ``gatesim`` (20 of 20). The cause and the fill that fixed it are in :doc:`compact` (fill density). Commit ``3bcbb14`` changes only the fill of the compact die (``flow/gds.py`` options and the compact die's ``GDS_FLAGS``); 1.0 to 1.3 draw the same fill as before, and the layouts (the DEFs) of all five levels are those of ``5e05cab``.

The layouts of 1.0 to 1.3
-------------------------

The whole run rebuilt the four earlier levels byte for byte:

.. list-table::
   :header-rows: 1

   * - level
     - MD5 of ``final.def``
   * - 1.0
     - ``b816635bff16e6bfa6d6bcedecf9661a``, that of the 1.0 release
   * - 1.1
     - ``dd87e95f1a2864528bc0ab3e416a5868``, that of the 1.1 release
   * - 1.2
     - ``fdb1dc4fe7b6d4f07e46cc815a0fd31d``, that of the 1.2 release
   * - 1.3
     - ``daeb81b508eb873d0bd8818d2a885c39``, that of the 1.3 release

The same four sums came out of the rebuilds in the working folder during the work on 1.4, after the compact die's settings went into the floorplan, placement, tree, spare, routing and grid stages.

The 1.4 level at commit ``3bcbb14``
-----------------------------------

``make signoff-vidin_bpm_c`` ran in a clean checkout of commit ``3bcbb14`` with an empty build folder, at 8 threads for the layout and 7 cores for the sign-off, from 16:22 to 17:48 beside the 1.1 sign-off of the run above, CI and an extra-rules DRC run. It rebuilt the 1.4 layout byte for byte (``final.def`` MD5 ``86b1c0c2a5b7298eb928311dba68138b``, that of ``5e05cab``), streamed its GDS with the compact die's fill, signed it off with ``--record`` and ran the own checks on it. It ended ``SIGNOFF PASS`` with 29 checks passed:

.. list-table::
   :header-rows: 1

   * - item
     - 1.4 at ``3bcbb14``
   * - setup and hold, 63 of 63 items in three modes and three corners
     - 0.259 ns, 0.078 ns
   * - power over the peak window (at most 50.0 mW)
     - 49.71 mW, of which the pads take 7.12 mW
   * - IR drop at the workload
     - 2.74 mV (0.23%)
   * - DRC, the kit's main deck with density
     - no marker (3 of 3 items); GatPoly 17.83%, Activ 38.44%, Metal1 to Metal5 46.8%, 41.8%, 47.5%, 51.7% and 52.4%, TopMetal1 and TopMetal2 55.1% and 50.9% of the die
   * - LVS
     - 25 of 25 items
   * - die, utilization as sign-off measures it
     - 6,350,400 um², 67.8%
   * - cells
     - 47,474 synthesized, 59,867 placed
   * - mutants, coverage
     - 26 of 30, 19 of 20 in control; 99.1% lines, 95.8% branches
   * - bench on the synthesized and final netlists
     - 20 of 20

It recorded its 18 figures as new rows of ``runs/signoff.csv``; they equal those that the run of ``5e05cab`` recorded for 1.4.

Own checks of 1.4
~~~~~~~~~~~~~~~~~

``make own-checks-c`` passed on the final layout of that run. The floorplan and scan check passed 18 of 18 on the routed layout (utilization 69.85% with the final cells, within its bounds of 62 to 72%, pad entries clear on every side, north pads clear of macros within 300 um of the edge, all 123 gates' ``SCE`` on the ``scan_en`` tree), and its selftest failed as it must on each of its broken layouts, COEF moved before a west pad among them. The eight chains hold all 8,835 scan flip-flops and shift a random pattern out after exactly their lengths through every gated bank; the capture compared 8,611 bits with none wrong (4,507 flip-flops clocked once, 4,328 held by a closed gate). The four-state check saw no unknown output in 6,000 samples after reset, on the RTL and on the netlist. BIST on the netlist found every injected stuck-at cell of the four runs, and the BIST log fill reported 3,712 failing reads of 3,712. The views check, the pad order with half a pitch of tolerance and its selftest (which fails the 1.0 rule on the same die: east pair 115 um, north one-third pair 108 um from their positions), the EM check (worst Metal1 rail at 37.3% of what is allowed at 1.25 times) and the IR check (3.07 mV on VDD and 3.43 mV on VSS at 1.25 times, against 24 mV) passed. The clock gate report, the power by unit (49.714 mW, equal to the sign-off's figure) and the gating coverage passed with their selftests.

Release run
-----------

``make release-c`` on the build of that run, in the same checkout of ``3bcbb14``, ended ``SIGNOFF PASS`` under the release bars, which allow no open item, with 30 checks passed, the record check included (20 of 20 figures within 2% of ``runs/signoff.csv``) and the main DRC deck with density clean (3 of 3 items). It ran from 17:34 to 18:35 at 7 cores, beside the last part of the whole run of ``5e05cab``. Release 1.4 is commit ``3bcbb14``; the documents that record it came after it and change no input of the build.

Extra DRC rules
---------------

``make drc-extra-c`` runs the drc check alone with the kit's extra rules (``signoff/vidin_bpm_c_extra.toml``, its own ``--out``). It ran once to its end, on the GDS of the 1.4 layout of commit ``5e05cab`` (``build/c2`` in the working folder: the same ``final.def``, MD5 ``86b1c0c2``, with 1.0's fill), in 5,331 s at 4 cores beside the whole run. It ended with 3 of 10 items passed and these markers, by rule (837 markers where the kit's bond pads meet their I/O cells lie inside black boxes and are not counted):

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - where, and the cause as far as it is known
   * - ``GFil.g``, global GatPoly density at least 15%
     - 1
     - The main deck's rule, also failed by the whole run; fixed by the compact die's fill (:doc:`compact`, fill density).
   * - ``M2Fil.h``, Metal2 in every 800 um window at least 25%
     - 1
     - The same, fixed the same way.
   * - ``M2Fil.b``, ``M3Fil.b``, ``M4Fil.b``: metal filler space at least 0.42 um
     - 45, 57 and 6
     - Pairs of edges about 0.38 um apart in the logic (for example at (898.4, 1,138.8) and (609.7, 1,030.8) um on Metal2). Their coordinates are off the fill's 5 nm grid, so they are not two boxes of the project's fill facing each other; the cause was not found in this session. Open.
   * - ``Slt.c.TM1``, ``Slt.c.TM2``: TopMetal wider than 30 um needs slits
     - 3 and 7
     - At the core supply pads' straps across the die margin (for example (1,310, 340), (316, 1,220) and (2,204, 1,220) um), which the grid stage draws 60 um wide without slits. The pad straps are drawn alike in 1.0 to 1.3. Open: the straps need slits or narrower fingers.

The same run on the 1.3 GDS (``make drc-extra-lp``), which the markers in the pad straps and in the fill call for, was started and stopped after 25 minutes to give its memory to the 1.4 sign-off; it has not been run to its end. A second run on the release GDS of ``3bcbb14`` (the compact die's own fill) was stopped the same way after 50 minutes. Both stay open.

CI
--

``.ci/run`` from a clean clone of commit ``3bcbb14`` with an empty ``HOME`` passed 28 of 28 steps in 2,872 s (47.9 minutes). It ran beside the 1.1 and 1.4 sign-offs and an extra-rules DRC run, which held most of the machine's cores. Against 1.3 it adds the lock of the 1.4 level, its flow to placement, the equivalence proof of its placed netlist, its early sign-off, and the floorplan, scan shift and pad-order checks with their selftests on its placed netlist (``make own-checks-c-placed``). CI was not timed alone in this session, so the bound of 35 minutes is not shown.
