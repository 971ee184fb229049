Defects at the pins
===================

Tests at the pins of ``vidin_bpm`` found three defects of the RTL, and a reading of the flow's settings one of the layout. Releases 1.0 to 1.4 carry all four: the RTL defects are in the 1.0 sources and in every patch built on them, and the layout stages of every release read the same view. Commit ``f0956e7`` mends the RTL, ``80c6f3d`` and ``9b1d410`` the flow, and ``5d83bfd`` folds revision 1.1 into the sources, so that every level is built from one source tree.

The defects
-----------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - a turn record sent as a datapath reset starts is missing from the turn buffer and its count; the last sample set before a datapath reset can be missing from the raw history while it has set ``STATUS.adc_overrange``
     - the buffers' registered valids (``record_valid``, ``sample_valid``) were cleared by the datapath reset, which can start at the edge after the link took the record
     - both clear on the chip reset alone; an entry made in the cycle before a datapath reset is written in the reset's first cycle
   * - BIST started while a tune transform runs corrupts the tune report
     - the BIST start refusal had no term for the tune estimator, which goes on using FFT0 and FFT1 after ``run`` clears until it reports
     - BIST start is refused while the estimator holds a record or a frame, at most 5,171 core cycles after the frame's last record; a frame that completes during BIST is dropped
   * - the same gap at COEF and the turn buffer: after ``run`` clears, the FIR reads COEF and the last record is written to the turn buffer for up to about 50 core cycles
     - as above
     - BIST start is refused while the mixer, CIC, FIR or position stage still works on a sample set taken before the clear
   * - with ``core_clk`` stopped across a chip reset, the capture FIFO's write side fills and reports an overflow, and the downstream link takes packets that act once ``core_clk`` runs
     - each side of both crossings was released from ``rst_n`` through its own synchronizer
     - the capture FIFO is released core side, write side, read side in turn, and the downstream link's ``dn_clk`` side after the core domain and its ``core_clk`` side after the ``dn_clk`` side, so a stopped clock holds both sides
   * - synthesis and the floorplan, scan, grid and placement stages read the platform's 512x64 view, whose read data's load limit is 6.4e-14 pF in a library with a unit of 1 pF, so every one of the 384 read-data pins was over its limit whatever it drove
     - the slow-corner lists of ``flow/settings.tcl`` and of the make include kept the platform's view after the timing stages had moved to the kit's
     - both lists take the kit's view, as the timing stages and the sign-off do

The specification and interface state the refusals and the order in which the resets are released (Resets; Memory BIST; tune estimator; commands that meet acquisition).

Tests
-----

The bench keeps its ten runs. The new cases went into ``test=resets`` (datapath resets timed against a marker, and a chip reset with ``core_clk`` held while the host writes), ``test=tune`` (BIST start while a transform runs, and after its report) and ``test=bist`` (BIST start while the datapath drains). Each was run on the RTL before the mend and its low-power copy, where it failed, and passes on the mended RTL and its copy.

.. list-table::
   :header-rows: 1

   * - run
     - before the mend (``23d4aa2`` and its low-power copy)
     - after (``f0956e7``)
   * - ``test=resets``
     - 23 errors: ``STATUS`` 0x0001, ``TRIG_CONFIG`` 5 and ``THRESHOLD`` 0x1234 after the held reset; "turn buffer count 3, but 4 records left on the link since the arm" on three of the twelve resets; six raw-buffer mismatches; a dump of 8 records against 11 sent
     - passes
   * - ``test=tune``
     - stops on the SRAM model's check "access within one cycle of an A_BIST_EN change" at FFT0; in the other simulator, which logs that check and goes on, the BIST start is accepted and the tune report reads 0x4b00 for 0x4980
     - passes
   * - ``test=bist``
     - 12 errors on the RTL of ``23d4aa2`` and its copy: the start during the drain accepted (``STATUS`` 0x0421 for 0x0443), COEF word 0 overwritten by BIST, the drained record missing from the turn buffer's count and dump
     - passes

Read data of the 512x64 macros
------------------------------

The requirements have the SRAM read data registered at once, and every read-data pin drives one register in the RTL. With the platform's view, repairs at placement put a buffer on every one of the 384 read-data nets of the six 512x64 macros, for a load limit that no driver meets. In the released layouts most of those nets still carry a buffer or an inverter. With the kit's view no net is over its limit, and the buffers that remain are those of timing repair, which splits the path from the macro's weak output to its register. ``scripts/sram_read_loads.py`` counts what each read-data pin drives; the released layouts were rebuilt at ``c9cb156`` (DEF MD5 as released).

.. list-table:: read-data pins of the six 512x64 macros that drive their register through a buffer or inverter, of 384
   :header-rows: 1

   * - level
     - placement, released (platform's view)
     - final, released
     - placement, kit's view
     - final, kit's view
   * - 1.0 and 1.1 (117.5 MHz)
     - 384
     - 360
     - 308
     - 306
   * - 1.2 (125 MHz)
     - 384
     - 256
     - 289
     - 270
   * - 1.3 (low power)
     - 384
     - 317
     - 319
     - 352
   * - 1.4 (compact)
     - 384
     - 323
     - 315
     - 330

The layouts of the kit's view come from commit ``78c0c19`` (the mended RTL), whose layout inputs are those of the whole run below.

The bench's cases of the other runs are written byte for byte as before. The new cases add 209 us of simulated time to ``test=tune``, 59 us to ``test=resets`` and 44 us to ``test=bist``. The low-power RTL was proved against the mended sources unit by unit (15 of 15) and run beside them on the bench's runs (20 of 20), with the selftest failing as it should.

First layouts of the mended RTL
-------------------------------

Commit ``78c0c19`` was laid out at every level at 8 threads, and the sign-off's ``power``, ``slack``, ``electrical`` and ``crossings`` checks were run on those layouts alone (``--only``) before the whole run.

.. list-table::
   :header-rows: 1

   * - level
     - flow, slow setup / fast hold (ns)
     - sign-off checks
   * - 117.5 MHz
     - 0.398 / 0.105
     - slack 63 of 63 (setup 0.406, hold 0.087), electrical 28 of 28, clocks 33 of 33, crossings 8 of 8
   * - 125 MHz
     - 0.151 / 0.107
     - slack 63 of 63 (setup 0.150, hold 0.088), electrical 28 of 28
   * - low power
     - 0.400 / 0.104
     - slack 63 of 63 (setup 0.417, hold 0.083), electrical 28 of 28
   * - compact die
     - 0.144 / 0.106
     - power 49.56 mW (1.4: 49.71 mW); slack failed, hold -0.002 ns at the fast corner from ``u_trk0.dout[54]`` to ``u_up_link.packet[94]``; electrical failed, two repair buffers of drive 1 at 314.8 and 322.8 fF against 300 fF and one input at 2.508 ns against 2.507 ns; crossings 8 of 8

A trial of the folded sources before the RTL mend, with the kit's view, gave the compact die 50.22 mW against its limit of 50.0 mW. The difference with 1.4 (49.71 mW) was all in the clock tree (+0.48 mW, the same 1,825 buffers and 266 mm of ``core_clk`` wire, a deeper tree), as placed by that netlist. The mended RTL's layout gave 49.56 mW, so no power measure was added, and the margin stays thin.

The compact die's misses are fixed at the end of its routing stage (``flow/route.tcl``; :doc:`../doc/physical`, the compact die). The flow's own extraction read the same packet paths with 0.17 ns of hold and the two buffers at 0.32 and 0.31 pF, so its repair with margins alone could not reach them. A first version of the fixes (the hold buffer of ``packet[94]`` swapped for a delay cell, and a repair with 10% in hand) passed slack with 0.0001 ns of hold on ``packet[99]`` and failed on two new repair buffers of drive 1 at 311.4 and 303.1 fF. The second keeps the drive-1 buffer out of that repair and puts a delay cell in front of the five packet bits with less than 0.02 ns of hold: slack 63 of 63 (setup 0.079 ns, hold 0.019 ns) and electrical 28 of 28. The delay cell in front of ``packet[80]`` takes its setup to 0.079 ns at sign-off and -0.02 ns on the flow's extraction, which the sign-off does not share; the margin is thin at both ends of those paths.

Mutants of the low-power copy
-----------------------------

The mended RTL moved the mutant draw of the low-power copy (the draw follows each expression's text). CI at ``a20de04`` caught 25 of 30 (83.3%, bar 85%) and 19 of 20 in control logic. Survivor 8 holds ``men`` at 1 in the load enable ``men & ren`` of TRK1's read register, the change that release 1.3 showed equivalent: the register then also reloads the macro's pins, which hold their last read. The check proves the same change equivalent on the 256x32 wrapper (mutant 27 of the same draw) and leaves it undecided on the 512x64 one. The project's unit proof of ``sram_512x64`` with that change against the plain copy's unit passes by induction, and fails with the enable held at 0 instead (both run on the mended copy at ``a20de04``). The other four survivors are those of the sources' draw, which catches 26 of 30 with them: bit 0 of a mixer product, FFT0's clock gate test enable, the datapath reset synchronizer's ``test_mode`` bypass and the tune engine's ``capture`` reset (:doc:`../doc/verification`, known limits). The item stands in ``signoff/pending`` for the low-power and compact levels from commit ``8143599``, with a reason that starts with ``tool:``; with it CI's check of the copy ends ``PARTIAL`` with the item open.

The check was tried again on the copy of commit ``c2204cb`` (``--only mutants``, 5.3 minutes at 8 jobs): the same draw, 25 of 30 and 19 of 20, the same five survivors, 3 proved equivalent and 1 set aside. Its proofs run with a limit of 20 CPU seconds a mutant; a scratch configuration with ``patience = 10`` instead of 3, stopped after its first proofs, gave them the same limit, so the configuration's patience does not reach them. In that run the proof logs of survivors 8, 12, 24 and 29 are empty, as the limit ended them; that of survivor 18 is a combinational comparison that found a difference, and the rule that sets aside changes of a RAM's idle pins did not place it.

``make mutant-survivors`` (``scripts/mutant_survivors.sh``, commit ``a6198bc``) then made each survivor as a change of a copy of the low-power RTL and compared it with the unchanged copy, on the copy of ``c2204cb``: 11 passed, 1 failed in 19.4 minutes at 4 jobs beside the whole run's layouts.

.. list-table::
   :header-rows: 1

   * - survivor or control
     - unit proof of its module
     - bench side by side, 20 runs, ``up_d`` and ``up_clk`` at both edges of every ``core_clk`` cycle
   * - 8: ``men`` at 1 in a 512x64 read register's load enable
     - ``sram_512x64`` PASS by induction, 2 s
     - equal at every edge
   * - 12: bit 0 of channel 1's mixer product at 1
     - ``mixer`` PASS by induction, 16 s
     - equal at every edge
   * - 18: FFT0's clock gate test enable inverted
     - none (the macro clock leaves the module)
     - equal at every edge
   * - 24: datapath reset bypass select at 1
     - none (the datapath reset leaves the module)
     - equal at every edge
   * - 29: tune engine ``capture`` without its reset
     - ``tune_engine`` FAIL: induction and bounded search timed out (708 s at 300 s a solver run; 1,934 s at 900 s in a run apart)
     - equal at every edge
   * - control: bit 13 of the same product at 1
     - FAIL as it should: ``out_iq`` differs 5 cycles after reset
     - 11 of 20 runs differ, first on ``up_d[1]`` in ``test=trigger``
   * - control: the read register's load enable at 0
     - FAIL as it should: ``dout`` differs 2 cycles after reset
     - 6 of 20 runs differ, first on ``up_d[3]`` in ``test=trigger``

With survivors 8 and 12 proved equivalent, the draw set aside holds 25 of 28 (89.3%). No test at the pins was found for the other three: with each of them the bench's runs, and the same runs with random ``rst_n`` pulses, give the same upstream pins at every edge, and the arguments of :doc:`../doc/verification` (known limits) say why. That was the third attempt at the item (the unit proof of survivor 8, the check again with more patience, these comparisons), so it stays in ``signoff/pending`` with its best figure, 25 of 30, and the reason now names both proofs (commit ``2f3f55c``).

CI
--

CI from a clean clone of commit ``1d7b965`` with an empty home passed 29 of its 30 steps in 1,413 s (23.6 minutes) beside the whole run's two sign-offs. The step that failed, the lock of the compact level, judged nothing because that clone stood where the locked files are not reachable; the same step from a clone beside them passed (3 of 3 items). The run at ``a20de04`` had stopped on the floorplan check's selftest on a placed DEF, whose supply routes the link and top-metal cases took for routed nets (fixed in ``83bc625``), and on the low-power copy's mutant item (pending from ``8143599``).

CI from a clean clone of commit ``83be376`` with an empty home passed 30 of 30 steps twice: in 1,090 s (18.2 minutes) beside the whole run of ``c2204cb`` while its low-power and compact sign-offs ran, and in 1,232 s (20.5 minutes) alone, after it. Against ``c2204cb``, ``83be376`` adds only the survivor comparison and documents, which CI does not run.

Whole run
---------

``make signoff`` in a clean checkout of commit ``a20de04``, 23:36 to 02:42 (186 minutes, two sign-offs at a time, beside CI), with ``--record`` (``runs/signoff.csv``). Every layout is the one that the checks above were run on (same DEF MD5).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ns)
     - power (mW)
     - IR, VSS (mV)
     - EM, own check
     - DEF MD5
   * - 117.5 MHz
     - SIGNOFF PASS, 29 checks
     - 0.406 / 0.087
     - 73.67
     - 3.29
     - 27.0%
     - ``e855472d``
   * - 125 MHz
     - SIGNOFF PASS, 29 checks
     - 0.150 / 0.088
     - 77.79
     - 3.64
     - 34.8%
     - ``298fb457``
   * - low power
     - SIGNOFF FAIL, mutants alone (25 of 30), 28 passed
     - 0.417 / 0.083
     - 49.47
     - 2.52
     - 37.2%
     - ``69e1ce1a``
   * - compact die
     - SIGNOFF FAIL, mutants alone (25 of 30), 28 passed
     - 0.079 / 0.019
     - 49.56 (limit 50.0)
     - 2.74
     - 33.5%
     - ``ffe12111``

The own checks passed on all four layouts (``make own-checks`` and its counterparts): floorplan and scan, scan shift and capture, four-state outputs, BIST on the final netlist, BIST log fill, pad order, views, IR and EM, and for the low-power and compact levels power by unit and gating. The mutant item of the low-power and compact levels was put into ``signoff/pending`` after this run (``8143599``); the whole run of ``c2204cb`` below shows the verdict it gives.

.. image:: ../doc/images/mended_c_layout.png
   :width: 400
   :alt: routed compact die of the mended sources, DEF MD5 ffe12111

Whole run of ``c2204cb``
------------------------

``make signoff`` in a clean checkout of commit ``c2204cb``, which holds the pending rows, with an empty build folder, 03:50 to 07:05 (195 minutes, two sign-offs at a time; beside it ran the survivor comparisons, the extra DRC rules on the compact GDS and CI). Every layout is byte for byte that of ``a20de04`` (the same four DEF MD5), and every figure is the same; ``--record`` left ``runs/signoff.csv`` unchanged. The make ended with exit 0: the own checks passed on all four layouts.

.. code-block:: text

   SIGNOFF OPEN vidin_bpm_c (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN vidin_bpm_lp (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vidin_bpm_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vidin_bpm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   OPEN  mutants      1 of 2 items passed, 3262 s          (compact die)
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ns)
     - power (mW)
     - IR (mV)
     - mutants, all / control
     - DEF MD5
   * - 117.5 MHz
     - SIGNOFF PASS, 29 checks
     - 0.406 / 0.087
     - 73.67
     - 3.29
     - 86.7% / 100%
     - ``e855472d``
   * - 125 MHz
     - SIGNOFF PASS, 29 checks
     - 0.150 / 0.088
     - 77.79
     - 3.64
     - 86.7% / 100%
     - ``298fb457``
   * - low power
     - SIGNOFF OPEN, 28 passed, mutants pending
     - 0.417 / 0.083
     - 49.47
     - 2.52
     - 83.3% / 95%
     - ``69e1ce1a``
   * - compact die
     - SIGNOFF OPEN, 28 passed, mutants pending
     - 0.079 / 0.019
     - 49.56 (limit 50.0)
     - 2.74
     - 83.3% / 95%
     - ``ffe12111``

Extra DRC rules on the compact die
----------------------------------

``make drc-extra-c`` ran on the compact GDS of that whole run (DEF ``ffe12111``), 04:21 to 05:38 at 4 cores beside it: ``drc`` 3 of 3 items passed, with the note that 837 markers inside black boxes, where a bond pad meets its I/O cell, are not counted (as in 1.4). The low-power GDS was not run under the extra rules; its pad straps and fill are those of 1.3, which they mark (:doc:`release_1_4`).

Not run: the release runs (``--release``) of the mended levels, which the pending item of the low-power and compact levels would fail, and the extra DRC rules on the low-power GDS.
