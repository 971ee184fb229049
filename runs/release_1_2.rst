Release 1.2: the whole sign-off of three levels and the release run
===================================================================

``make signoff`` ran in a clean checkout of commit ``24c9d8f`` with an empty build folder, at 8 threads for the layouts and 7 cores for each sign-off, two sign-offs at a time. It built the 1.2 layout while it built the 1.0 layout and the 1.1 change on it, signed off the three levels with ``--record`` and ran the project's own checks on each layout. It took 121 minutes. Each level ended ``SIGNOFF PASS``:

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
     - pass (``make own-checks``, with the BIST log fill and its selftest)
   * - ``vidin_bpm_eco1`` (1.1)
     - ``SIGNOFF PASS``, 30 checks
     - 0.251, 0.077
     - 73.05, 3.43
     - 0, 22 of 22
     - pass (``make own-checks-eco1``, with the BIST log fill of the copy)
   * - ``vidin_bpm_125`` (1.2)
     - ``SIGNOFF PASS``, 29 checks
     - 0.143, 0.092
     - 76.75, 3.51
     - 0, 22 of 22
     - pass (``make own-checks-125``)

The checks not counted are those that do not apply (``frozen``, ``rebuilt``, ``levels``, ``faults``, and ``record`` in a recording run). The recorded figures of 1.2 are new rows of ``runs/signoff.csv``. Those of 1.0 and 1.1 were recorded again unchanged.

Release run
-----------

``make release-125`` on the build of that run ended ``SIGNOFF PASS`` under the release bars, which allow no open item, with 30 checks passed, the record check included. It took 42 minutes at 10 cores, beside the 1.1 sign-off of the whole run. Release 1.2 is commit ``24c9d8f``.

CI
--

``.ci/run`` from a clean clone of commit ``cfb6808``, which adds the records of this run to ``24c9d8f``, with an empty ``HOME``, passed 14 of 14 steps in 587 s: the lock, design, bench, mutant and coverage checks of 1.0 and 1.1, the lock, design and bench checks of 1.2 at 8.0 ns, and for 1.0 and 1.2 the flow to placement, the equivalence proof of the placed netlist and the early sign-off, with the 1.0 floorplan, pad-order and scan shift checks.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - MD5 of ``final.def``
     - content sum of the GDS
   * - 1.0
     - ``b816635bff16e6bfa6d6bcedecf9661a``, that of the 1.0 release
     - ``1468ece2b47e77b3adc2d8a2c36fc813`` in the release (:doc:`../doc/reports/gds`)
   * - 1.1
     - ``dd87e95f1a2864528bc0ab3e416a5868``, that of the 1.1 release
     - ``3cc0d349096b71c3696c6db6f14b9b5a`` in the release (:doc:`../doc/reports/gds_1_1`)
   * - 1.2
     - ``fdb1dc4fe7b6d4f07e46cc815a0fd31d``, that of the grade's first run (commit ``9e13c60``)
     - ``ea5919cc0b334004172ab64c8196b4d9`` (:doc:`../doc/reports/gds_1_2`)

So the change of the constraints to the grade's variables left 1.0 and 1.1 byte for byte as released, at this commit as at ``9e13c60`` (:doc:`g125`).

Own checks of 1.2
-----------------

On the final netlist of the 1.2 layout the eight chains hold all 8,825 scan flip-flops and shift a random pattern out after exactly their lengths, and the capture compared 8,345 bits with none wrong (``doc/reports/scan_shift_1_2.txt``). The four-state check saw no unknown output in 6,000 samples after reset, on the RTL and on the netlist. BIST on the netlist found every injected stuck-at cell of the four runs, and the chip bench's BIST run passed on it (``doc/reports/bist_netlist_1_2.txt``). The BIST log fill passed on the grade's copy with 3,712 failing reads reported of 3,712. The floorplan and scan check passed 16 of 16 on the routed layout, and its selftest failed as it must on each of its broken layouts. The views check, the pad order, the EM check (worst Metal1 segment at 36.9% of what is allowed at 1.25 times) and the IR check (4.39 mV at 1.25 times on VSS, against 24 mV) passed.

What failed on the way
----------------------

Three runs of ``make signoff`` came before this one. None failed on a layout, and each taught something about running the three levels together. A first start of this commit was also stopped after a minute and started again in a checkout where the lock check applies.

.. list-table::
   :header-rows: 1

   * - commit
     - what happened
     - change
   * - ``5fef329``
     - The 1.0 and 1.1 layouts were built in one make call. The ECO's inputs (the finished 1.0 DEF and chain list) are written by the finish stage and have no rule of their own, so make found no rule for them and the 1.1 layout was not built. The run was stopped.
     - ``1f8e2cf``: the 1.0 layout is finished in one call and the 1.1 change made in the next, as before.
   * - ``1f8e2cf``
     - The stopped run's sign-off of 1.2 kept running in its old folder, because its command line held no path that the stop matched, and wrote into the output folder of the new run. The new sign-off of 1.2 refused to start (``holds files that signoff did not write``). The run was stopped.
     - Every later run used a new folder, and every process of a stopped run was ended by its working folder.
   * - ``b1d3be6``
     - Three sign-offs side by side at 5 cores each. 1.0 and 1.2 ended ``SIGNOFF PASS`` with 28 checks each and their own checks passed (the lock check did not apply, since that checkout stood outside the project's usual folder). The three held up to 48 GB, and the kernel stopped the 1.1 sign-off for memory after 40 minutes, so its own supply checks found no sign-off output.
     - ``24c9d8f``: two sign-offs at a time at 7 cores each. The whole run peaked at 36 GB.
   * - (working tree)
     - While a grade's make re-copied the 1.1 sources, a second one started on the same build. Both deleted and patched the copy at once, and the equivalence check stopped at a patch prompt. It was run again alone.
     - One grade make at a time on a build whose sources changed.
