Release 1.3: the whole sign-off of four levels and the release run
==================================================================

``make signoff`` ran in a clean checkout of commit ``0b9578a`` with an empty build folder, at 8 threads for the layouts and 7 cores for each sign-off, two sign-offs at a time. Before the 1.3 layout it ran ``make lp-equiv`` and ``make lp-equiv-selftest``. It built the four layouts, signed off the four levels with ``--record`` and ran the project's own checks on each layout. It took 131 minutes. Each level ended ``SIGNOFF PASS``:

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

The checks not counted are those that do not apply (``frozen``, ``rebuilt``, ``levels``, ``faults``, and ``record`` in a recording run). The recorded figures of 1.3 are new rows of ``runs/signoff.csv``; those of 1.0, 1.1 and 1.2 were recorded again unchanged.

The RTL of 1.3 against 1.1
--------------------------

``make lp-equiv`` in the same run proved all 15 patched units equal to their 1.1 units (14 by induction over paired registers or over the miter, the FIR by the paired-register induction alone) and ran both chips side by side on the ten bench runs and ten runs with four random ``rst_n`` pulses each: 20 of 20 alike, about 4 minutes in all. ``make lp-equiv-selftest`` passed: with a record gate one cycle late, 13 of the 23 items failed (``up_link`` in the unit proofs, 12 simulation runs on ``up_d``), and with the correct gates all 23 passed.

Release run
-----------

``make release-lp`` on the build of that run ended ``SIGNOFF PASS`` under the release bars, which allow no open item, with 30 checks passed, the record check included (20 of 20 figures within 2% of ``runs/signoff.csv``). It took 48 minutes at 8 cores, started beside the last stage of the 1.0 and 1.1 sign-offs. Release 1.3 is commit ``0b9578a``.

CI
--

``.ci/run`` from a clean clone of commit ``29ce557`` with an empty ``HOME`` passed 23 of 23 steps in 1,559 s, beside the 1.0 and 1.1 sign-offs of the whole run, which held the machine's cores. Against 1.2 it adds the lock, design, bench, mutant and coverage checks of the 1.3 copy, ``make lp-equiv`` and its selftest, the 1.3 flow to placement with the equivalence proof of the placed netlist and the early sign-off, the floorplan check with its selftest and the scan shift on the placed 1.3 netlist (DR-23), and the selftests of the power and gating reports. Commit ``29ce557`` changes only the CI step of the placed check (below) against the signed commit ``0b9578a``.

Layouts
-------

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
     - ``daeb81b508eb873d0bd8818d2a885c39``, that of the measure 5 run in ``build/lp`` (:doc:`lp`)

So the release's changes to the flow, the scan stage and the checks left 1.0, 1.1 and 1.2 byte for byte as released.

Own checks of 1.3
-----------------

On the final netlist of the 1.3 layout the eight chains hold all 8,835 scan flip-flops and shift a random pattern out after exactly their lengths, through every gated bank, and the capture compared 8,643 bits with none wrong: 4,587 flip-flops were clocked once and 4,248 held by a closed gate, as the netlist's own evaluation predicts (``doc/reports/scan_shift_1_3.txt``). The floorplan and scan check passed 17 of 17 on the routed layout, with all 123 gates' ``SCE`` on the ``scan_en`` tree, and its selftest failed as it must on each of its six broken layouts, one gate tied low among them. The four-state check saw no unknown output in 6,000 samples after reset, on the RTL and on the netlist. BIST on the netlist found every injected stuck-at cell of the four runs, and the chip bench's BIST run passed on it. The BIST log fill passed on the release's copy with 3,712 failing reads reported of 3,712. The views check, the pad order, the EM check (worst Metal1 segment at 27.5% of what is allowed at 1.25 times) and the IR check (2.78 mV on VDD and 3.03 mV on VSS at 1.25 times, against 24 mV) passed. The clock gate report (``doc/reports/gates_1_3.txt``), the power by unit (47.677 mW, equal to the sign-off's figure to 0.000 mW) and the gating coverage (``doc/reports/gating_1_3.rst``) passed with their selftests.

What failed on the way
----------------------

- The first CI run of commit ``0b9578a`` failed its last LP step: the placed-layout check ran the 1.1 copy's floorplan selftest, whose inverter-pair case needs a routed layout. Commit ``29ce557`` runs the 1.0 check and selftest on the placed layout instead; it changes no input of ``make signoff``.
