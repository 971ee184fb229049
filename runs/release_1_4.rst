Release 1.4: the whole sign-off and the release run
===================================================

This record holds the whole run of commit ``c9cb156``, which signs off all five levels from one commit, and the release run of 1.4 on its build. Release 1.4 is commit ``c9cb156``. The earlier runs of 1.4, at ``5e05cab`` and ``3bcbb14``, follow at the end.

The whole run of commit ``c9cb156``
-----------------------------------

``make signoff`` ran in a clean checkout of commit ``c9cb156`` with an empty build folder, at 8 threads for the layouts and 7 cores for each sign-off, two sign-offs at a time, from 19:38 to 23:41 (243 minutes), beside CI, the extra-rules DRC runs and, for its last hour, the release run below. It built the five layouts, signed off each level with ``--record`` and ran the project's own checks on each layout. Every level ended ``SIGNOFF PASS`` and every own check passed:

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
     - ``SIGNOFF PASS``, 29 checks
     - 0.259, 0.078
     - 49.71, 2.78
     - 0, 25 of 25
     - pass (``make own-checks-c``)

The run wrote each level's figures to ``runs/signoff.csv`` with ``--record``; every value equals the one already committed there, so the file did not change. The 18 figures of 1.4 that it holds (slacks, power, areas, cells, wire length, bench cycles and exception counts; not the IR drop) are those of ``3bcbb14`` to the last digit, since the split pad straps changed neither the cells nor the routing.

The five layouts
~~~~~~~~~~~~~~~~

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
   * - 1.4
     - ``686462e3909087b76894660369bb4643``, the release layout of 1.4; the working folder's rebuild of the same commit gave the same sum

The 1.0 to 1.3 GDS streams carry the fill of their releases (``GDS_FLAGS`` is empty for them, and ``--piece-spacing`` is off).

The 1.4 level
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 1.4 at ``c9cb156``
   * - setup and hold, 63 of 63 items in three modes and three corners
     - 0.259 ns, 0.078 ns
   * - power over the peak window (at most 50.0 mW)
     - 49.71 mW, of which the pads take 7.12 mW
   * - IR drop at the workload
     - 2.78 mV (0.23%) on VSS
   * - DRC, the kit's main deck with density
     - no marker (3 of 3 items); GatPoly 17.83%, Activ 38.44%, Metal1 to Metal5 46.79%, 41.74%, 47.53%, 51.69% and 52.44%, TopMetal1 and TopMetal2 55.03% and 50.86% of the die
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

``make own-checks-c`` passed on the final layout: the floorplan and scan check 18 of 18 (utilization 69.85% with the final cells, pad entries clear on every side, north pads clear of macros within 300 um of the edge, all 123 gates' ``SCE`` on the ``scan_en`` tree) with its selftest; the scan shift and capture through the eight chains (8,835 scan flip-flops) and every gated bank; the four-state check; BIST on the netlist with 19, 20 and 20 failing reads for the injected faults of runs 1 to 3; the BIST log fill (3,712 failing reads of 3,712); the views check; the pad order with half a pitch of tolerance and its selftest on the 1.0 rule; EM, worst Metal1 rail at 37.3% of what is allowed at 1.25 times; IR, 3.06 mV on VDD and 3.48 mV on VSS at 1.25 times against 24 mV; the clock gate report, the power by unit (49.714 mW) and the gating coverage with their selftests. The report selftest of ``3629c80``, which came after the run, passed on the sign-off folders of 1.3 and 1.4 of this run, its new case included.

Release run
-----------

``make release-c`` on the build of that run, in the same checkout of ``c9cb156``, ended ``SIGNOFF PASS`` under the release bars, which allow no open item, with 30 checks passed, the record check included (20 of 20 figures within 2% of ``runs/signoff.csv``) and the main DRC deck with density clean (3 of 3 items). It ran from 22:39 to 23:29 at 7 cores, beside the 1.1 sign-off of the whole run:

.. code-block:: text

   PASS  lvs          25 of 25 items passed, 2767 s
   PASS  drc          3 of 3 items passed, 3000 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vidin_bpm_c: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.4 is commit ``c9cb156``. The commits after it hold documents and two checks run apart from the build (the report selftest's new case and ``scripts/gds_same.py``, ``3629c80``); none of them changes an input of a layout or of a sign-off.

Extra DRC rules
---------------

``make drc-extra-c`` runs the drc check alone with the kit's extra rules (``signoff/vidin_bpm_c_extra.toml``, its own ``--out``); ``make drc-extra-lp`` runs the same on the 1.3 GDS. The sign-off reads the kit's SRAMs, pads, bond pads and I/O fillers as black boxes, and does not count the 837 markers where a bond pad meets its I/O cell, inside them.

First run, on the 1.4 layout of ``5e05cab``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It ran on the GDS of the 1.4 layout of commit ``5e05cab`` (``final.def`` MD5 ``86b1c0c2``) with 1.0's fill, in 5,331 s at 4 cores beside the whole run, and ended with 3 of 10 items passed and these markers, by rule:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - cause, and the fix
   * - ``GFil.g``, global GatPoly density at least 15%
     - 1
     - The main deck's rule, also failed by that whole run; fixed by the compact die's fill options in ``3bcbb14`` (:doc:`compact`, fill density).
   * - ``M2Fil.h``, Metal2 in every 800 um window at least 25%
     - 1
     - The same, fixed the same way.
   * - ``M2Fil.b``, ``M3Fil.b``, ``M4Fil.b``: metal filler space at least 0.42 um
     - 45, 57 and 6
     - Two fill boxes of the same pass, 0.26 to 0.38 um apart, each in its own piece of a tile's free area, for example on either side of a wire's end: the fill script gives each piece its own offset, so boxes of two pieces that come closer than the pattern's spacing are not kept apart by it. The earlier reading of this table, that the edge coordinates were off the fill grid, was wrong: the markers give the part of each edge that faces the other box. Fixed on the compact die by ``--piece-spacing`` in ``5f0ab32`` (:doc:`../doc/physical`, the compact die, fill).
   * - ``Slt.c.TM1``, ``Slt.c.TM2``: top metal wider than 30 um needs slits
     - 3 and 7
     - The ten core supply pads' straps across the die margin, 60 um wide (3 VSS straps on TopMetal1, 5 VDD and 2 VSS straps on TopMetal2). Fixed on the compact die in ``96c4ed0``: each strap is two pieces of 28 um, 4 um apart.

The run on the release 1.4 GDS of ``c9cb156``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make drc-extra-c`` ran in the working folder on the 1.4 GDS of commit ``c9cb156`` (``final.def`` MD5 ``686462e3909087b76894660369bb4643``, the same as the whole run's), from 19:38 to 21:09 at 4 cores beside the whole run. Its GDS holds the same elements as the GDS of the whole run (``scripts/gds_same.py``, which compares the elements of two streams with their time stamps left out; the fill's processes finish in another order each run, so the bytes differ). It ended with every item passing, no marker counted:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5485 s
           note: not counted: 837 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   deck: ran 863 KLayout rules, density

A probe of the GDS before the run, a script that the repository does not keep (filler boxes closer than 0.42 um on Metal1 to Metal5, and top metal wider than 30 um that survives a shrink of 15 um) found no filler pair and, on the top metals, only the 72 bond pads, which the kit's rules exempt (``Slt.e``).

The run on the 1.3 GDS
~~~~~~~~~~~~~~~~~~~~~~

Both causes lie in structures that 1.3 shares: its pad straps are drawn by the same stage, 60 um wide, and its fill by the same script without ``--piece-spacing``. ``make drc-extra-lp`` runs the same configuration on the 1.3 GDS (``final.def`` MD5 ``daeb81b5``; its GDS holds the same elements as the whole run's, ``scripts/gds_same.py``). A first start at 21:10, at 4 cores beside two sign-offs of the whole run, was stopped at 21:57 by a guard that ends the extra-rules run when the machine's free memory falls under 3 GB, to keep the sign-offs alive. Started again at 23:29 at 8 cores beside the 1.1 sign-off, it ran to its end in 4,041 s and ended with 3 of 9 items passed and 116 markers, all of the two causes found on 1.4, and none of another rule:

.. list-table::
   :header-rows: 1

   * - rule
     - markers on the 1.3 GDS
   * - ``M2Fil.b``, ``M3Fil.b``, ``M4Fil.b``, ``M5Fil.b``: metal filler space at least 0.42 um
     - 44, 50, 9 and 3
   * - ``Slt.c.TM1``, ``Slt.c.TM2``: top metal wider than 30 um needs slits
     - 3 and 7, the ten pad straps

.. code-block:: text

   FAIL  drc          3 of 9 items passed, 4041 s
           fail rule/M2Fil.b: 44 of 'Min. Metal2:filler space = 0.42' at (1545.95, 674.50) in vidin_bpm, ...
           fail rule/Slt.c.TM1: 3 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (1410.00, 339.89) in vidin_bpm, ...
           note: not counted: 837 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The probe above, run on the 1.3 GDS before it, had found the same counts. 1.0 to 1.3 keep these markers: their layouts stay byte for byte as released, and their GDS keep the fill of their releases. A later release of 1.3 can take both fixes by the settings that 1.4 uses (``PAD_STRAP_MAX_UM`` and ``--piece-spacing``).

CI
--

``.ci/run`` at ``c9cb156`` makes the four patched copies of the RTL one at a time and then runs three lanes side by side, each stopping at its first failure: the sign-off's checks of the RTL (lock, design, bench, mutants, coverage of 1.0, 1.1, 1.2 and 1.3, and the lock of 1.4); 1.0 to placement with its equivalence proof, early sign-off, floorplan, pad-order and scan checks and their selftests, and 1.2 to its early sign-off; 1.3 with its proofs against 1.1, and 1.3 and 1.4 to placement, equivalence, early sign-off and their placed checks. It counts 32 steps; each step is a make target of the serial CI of ``3bcbb14``, with the four copies made first (before, the steps made them on the way).

From a clean clone of ``c9cb156`` with an empty ``HOME`` it passed 32 of 32 steps in 1,364 s (22.7 minutes), from 19:38 to 20:01, beside the layouts of the whole run above (two layouts at 8 threads each) and an extra-rules DRC run at 4 cores. The copies took 1.7 minutes, and the lanes ended 14.6 minutes (RTL checks), 18.6 minutes (1.0 and 1.2) and 21.0 minutes (1.3 and 1.4) after they started. The 35 minutes asked are met beside that load; CI alone was not timed.

Earlier runs of release 1.4
---------------------------

The whole run of commit ``5e05cab``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

The layouts of 1.0 to 1.3 at ``5e05cab``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Own checks of 1.4 at ``3bcbb14``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make own-checks-c`` passed on the final layout of that run. The floorplan and scan check passed 18 of 18 on the routed layout (utilization 69.85% with the final cells, within its bounds of 62 to 72%, pad entries clear on every side, north pads clear of macros within 300 um of the edge, all 123 gates' ``SCE`` on the ``scan_en`` tree), and its selftest failed as it must on each of its broken layouts, COEF moved before a west pad among them. The eight chains hold all 8,835 scan flip-flops and shift a random pattern out after exactly their lengths through every gated bank; the capture compared 8,611 bits with none wrong (4,507 flip-flops clocked once, 4,328 held by a closed gate). The four-state check saw no unknown output in 6,000 samples after reset, on the RTL and on the netlist. BIST on the netlist found every injected stuck-at cell of the four runs, and the BIST log fill reported 3,712 failing reads of 3,712. The views check, the pad order with half a pitch of tolerance and its selftest (which fails the 1.0 rule on the same die: east pair 115 um, north one-third pair 108 um from their positions), the EM check (worst Metal1 rail at 37.3% of what is allowed at 1.25 times) and the IR check (3.07 mV on VDD and 3.43 mV on VSS at 1.25 times, against 24 mV) passed. The clock gate report, the power by unit (49.714 mW, equal to the sign-off's figure) and the gating coverage passed with their selftests.

Release run of ``3bcbb14``
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release-c`` on the build of that run, in the same checkout of ``3bcbb14``, ended ``SIGNOFF PASS`` under the release bars, which allow no open item, with 30 checks passed, the record check included (20 of 20 figures within 2% of ``runs/signoff.csv``) and the main DRC deck with density clean (3 of 3 items). It ran from 17:34 to 18:35 at 7 cores, beside the last part of the whole run of ``5e05cab``. Commit ``c9cb156`` has since changed the 1.4 layout (pad straps and fill, see above), so this run is not that of the release.

CI at ``3bcbb14``
~~~~~~~~~~~~~~~~~

``.ci/run`` from a clean clone of commit ``3bcbb14`` with an empty ``HOME`` passed 28 of 28 steps in 2,872 s (47.9 minutes). It ran beside the 1.1 and 1.4 sign-offs and an extra-rules DRC run, which held most of the machine's cores. Against 1.3 it adds the lock of the 1.4 level, its flow to placement, the equivalence proof of its placed netlist, its early sign-off, and the floorplan, scan shift and pad-order checks with their selftests on its placed netlist (``make own-checks-c-placed``). CI was not timed alone in this session, so the bound of 35 minutes is not shown.
