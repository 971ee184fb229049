Verification
============

The chip is verified at its pins by one self-checking testbench, ``tb/vidin_bpm_tb.sv``, against the bit-exact reference model ``model/bpm_model.py``. The model writes each run's stimulus and expected packets into ``tests/cases``, and the bench plays them back with the pin timing of :doc:`interface`. You regenerate the cases with ``make cases`` after any change to the model.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``test=workload``
     - the peak workload at S = 44 with 54 taps for most of the run: all channels, both buffers writing through all six of their macros, tune estimation over two frames with both transforms, turn records on the link at every turn, then a raw-buffer dump during the second transform; prints ``FIGURE record_cycles``, ``FIGURE latency_cycles``, ``FIGURE overlap_start_ns`` and ``FIGURE overlap_end_ns``
   * - ``test=tune``
     - tune reports against the model, and within one bin of the betatron lines put into the stimulus; BIST start refused 133 and 2,000 core cycles after a frame's last record, once ``run`` is cleared, while the frame's transform runs, the frame's tunes reported, and a start after the report accepted
   * - ``test=trigger``
     - arming, the three trigger sources, post-trigger counts, dumps with counts below and above 1,024, a trigger 100 entries after arming over an older history
   * - ``test=config``
     - refused writes during acquisition, an over-limit start, CRC errors, a packet stopped part way, resynchronization while commands wait, runs of 0xC nibbles in legal packets, COEF refused during a datapath reset
   * - ``test=turns``
     - S = 32 and 64 at their largest tap counts, early and missing markers
   * - ``test=resets``
     - each reset alone in mid-traffic with an access as early as the pins allow, the first tune report after an ADC reset, chip resets under ``test_mode``; twelve datapath resets timed 38.5 to 46 core cycles after a marker, with the turn buffer's count and dump held to the records that left on the link and the raw buffer's trigger to ``STATUS.adc_overrange``; a chip reset while ``core_clk`` is held and the host writes, after which ``STATUS``, ``TRIG_CONFIG`` and ``THRESHOLD`` read their reset values
   * - ``test=bist``
     - BIST clean and with faults injected through the project's SRAM model, refusal while a history is undumped, discard over one macro
   * - ``test=history``
     - a turn-buffer history of more than 512 records taken with ``records_on`` at 0, turn flags in every FIR slot, early markers at every CIC phase, COEF reads during acquisition
   * - ``test=stall``
     - ``core_clk`` held while the command FIFO fills, so that a dropped command and a bad CRC meet in one cycle
   * - ``test=stale``
     - 28 tries at S = 64 with 4 taps, the position threshold as the only trigger source and ``THRESHOLD`` at 0, with neither buffer armed: a ``COMMAND`` trigger, timed 2 or 3 sample sets after a marker so that in some tries it acts in the core cycle in which that turn's record leaves the position stage, then ``run`` cleared and, about 300 core cycles later, the raw buffer armed; ``STATUS`` must read the raw buffer armed, not triggered, since no record has been made since the arm

Every run checks at the pins that ``up_d`` is stable from 6.8 ns before to 1.0 ns after each ``up_clk`` rise, and that the ADC drive stays in its launch window. The project's SRAM models raise an error on any access within one cycle of a change of ``A_BIST_EN``.

Peak workload
~~~~~~~~~~~~~

The sign-off takes the activity for its power and IR drop from ``test=workload``, so this run holds the chip at its peak for as long as the specification allows. After configuration the datapath runs with records and tune estimation on, and both buffers stay armed with no trigger. The turn buffer passes 512 records, so TRK2 and TRK3 are written after TRK0 and TRK1, and the raw buffer wraps through RAW0 and RAW1 every 1,024 sample sets. A transform starts after records 255 and 511 and takes about 44 us. Because a dump freezes the buffer that it sends, no dump can overlap with both buffers writing. The run therefore ends the peak by arming the raw buffer again and dumping it one turn later, and its 46 sample sets stream while the second transform completes and the turn buffer keeps writing.

The bench prints the window in which every channel, both buffers, tune estimation and the turn records on the link all run. The window opens with the first turn record on the link and closes with the last nibble of the dump command, and the run fails if it covers less than 80% of the time after configuration. The sign-off's power and IR checks average over this window (``[power]`` in ``signoff/vidin_bpm.toml``). The figures below are from ``make bench`` on the RTL of commit ``7b5ed9a``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - peak window
     - 22.15 us to 531.54 us (509.39 us)
   * - whole run
     - 563.20 us, of which the window is 90.4%
   * - after configuration
     - 546.67 us, of which the window is 93.2%
   * - first transform
     - 260.87 us to 305.24 us, all inside the window
   * - second transform
     - 500.53 us to 544.96 us, 69.8% inside the window
   * - raw-buffer dump
     - 531.77 us to 546.07 us, after the window

In this run the ADC, marker, trigger and ``dn_d`` pins change once per launch (at 4.8 ns, 10.0 ns and 9.0 ns), as a real ADC and host drive them. The complement from 1.0 ns that proves the ADC setup cuts is driven in ``test=config``, ``test=resets`` and ``test=history`` for the data pins and in ``test=turns`` and ``test=history`` for the marker and trigger.

Results
-------

The figures below are from the sign-off's ``bench``, ``mutants`` and ``coverage`` checks on commit ``a3fdad0`` and later runs of the same RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - runs passing
     - 9 of 9, 5.2 s of simulation together
     - 40 s
   * - ``record_cycles``
     - 110.0
     - 110.5
   * - worst ``latency_cycles``
     - 77.5
     - 120
   * - mutants caught over all modules
     - 27 of 30
     - 26
   * - mutants caught in control logic
     - 20 of 20
     - 14
   * - line coverage
     - 99.0%
     - 90%
   * - branch coverage
     - 98.0%
     - 90%

The project's own checks on netlists are run by ``make scan-shift``, ``make xcheck`` and ``make bist-netlist``, each with a selftest that passes only when the check fails on a broken input (``make own-selftest``).

Scan and BIST on the final netlist
----------------------------------

``make signoff`` runs both simulations on the netlist of the routed and filled layout (``build/flow/final.def``), written by ``scripts/write_netlist.sh``, with the kit's cell models, the project's SRAM models and no delays. They show the logic and the connections of the final netlist; its timing is the sign-off's static timing. The figures below are from the fourth whole sign-off (layout of commit ``d57a449``), and the log excerpts are in ``doc/reports/scan_shift.txt`` and ``doc/reports/bist_netlist.txt``.

``make scan-shift`` first traces every chain from its scan-out multiplexer back to its scan-in pad and compares it with the order that the tree stage wrote (``5_cts_scan_chains.txt``). It then shifts a random pattern, 128 bits longer than the longest chain, through all eight chains at 40 ns (25 MHz, as ``shift.sdc`` times them) and requires each chain to return it after exactly the cycles of its flip-flops. Last it loads random bits, gives each clock one pulse with ``scan_en`` at 0 and ``test_mode`` at 1, and unloads while a 0011 pattern goes in. Each captured bit is compared with a zero-delay, three-valued evaluation of the same netlist from the loaded bits (``tests/scan_capture.py``, cell functions from the kit's Liberty), which also requires every chained flip-flop to be clocked exactly once.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - pattern out after
     - captured bits compared
   * - 0 to 5
     - ``core_clk``
     - 1,273, 1,275, 1,268, 1,269, 1,268, 1,269
     - their length (1,274 on chain 1, whose head flip-flop is falling-edge)
     - 1,179, 1,141, 1,172, 1,177, 1,206, 1,267
   * - 6
     - ``adc_clk``
     - 594
     - 593 (30 falling-edge flip-flops at its head)
     - 594
   * - 7
     - ``dn_clk``
     - 608
     - 608
     - 608

The chains hold all 8,824 scan flip-flops, and the 57 spare flip-flops stay outside them. Of the captured bits, 8,344 were compared and none was wrong, and 1,341 of them differ from the bit loaded. The 480 bits not compared are the SRAMs' read-data registers, whose inputs the evaluation takes as unknown.

``make bist-netlist`` runs the chip at the ``core_clk`` period with the SRAM contents unknown at the start, and makes four BIST runs over all nine macros (``BIST_MASK`` 0x1FF). Run 0 has no fault. Runs 1 to 3 hold the twelve stuck-at cells of ``tests/bist_faults.txt``, at least one in every macro, on both stuck-at values, bits 0 to 63 and addresses 0x000 to 0x1FF, with two bits at one address and two addresses in one macro. The check decodes every BIST log packet read back over the upstream link into macro, address and failing bits, and fails on a missing or an extra fault, on a packet out of March C- order, or on ``BIST_FAILS`` and ``STATUS`` disagreeing with the done packet. The clean run ended with 0 failing reads, and runs 1 to 3 with 19, 20 and 20, each fault reported with the failing reads that March C- predicts (4 to 6), and ``STATUS`` 0x0048. The chip bench's ``test=bist`` run then passed on the same netlist.

Each simulation has a selftest. ``make scan-shift-selftest`` breaks the netlist or the chain list in seven ways (a flip-flop off the ``scan_en`` tree, one missing from the chain list, a spare in a chain, a flip-flop outside the chains, an inverter turned into a buffer, an ``SCE`` tied high, an open ``D``), and ``make bist-netlist-selftest`` crosses two BIST address bits at COEF and two read-data bits at TRK3. The check fails on each.

Revision 1.1
------------

Revision 1.1 is verified on a patched copy of the sources (:doc:`revision_1_1`). The copy's model reads ``ID`` as 0x56420002 and keeps ``STATUS.adc_overrange`` by the rules of :doc:`interface` (Revisions), and it refuses to write a case in which an over-range sample set falls within the command latency of a read or clear of bit 14 or of a ``CONTROL`` write that starts or stops taking samples, so that every expected value is exact. Every run of 1.0 runs again on the copy, with expected values from the patched model, and a tenth run is added.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=overrange``
     - ``ID``; an over-range sample set on each bus and each edge alone in traffic with records streaming, each setting bit 14 and cleared by a write of 0x4000; bit 14 held across turns and through a write of the other clear bits; flagged samples drained while stopped, under ``dp_reset`` and under ``adc_reset`` leaving it clear; each partial reset leaving it set; the chip reset clearing it, with the first access after the reset reading 0; a clear in the cycle of a set
   
For the clear in the cycle of a set, every early marker of a 64-sample turn carries an over-range flag, so one sample set raises ``marker_error`` (bit 2) and bit 14 together and one write clears both. Over 32 trials the write moves by 1.28 ns a trial against ``dn_clk``. Each read must see bits 14 and 2 equal, and over the sweep both values must be seen. Outside the bench, a probe of the patched RTL showed the clear in the cycle of the take in 8 of the 32 trials.

On the copy of the RTL, the sign-off's ``bench`` passed all ten runs, ``mutants`` caught 27 of 30 and 20 of 20, with the three survivors of 1.0, and ``coverage`` reached the same figures as 1.0 (whole run of commit ``4c06f83``, :doc:`../runs/release_1_1`). In the first whole sign-off of 1.1 the tune engine's ``capture`` without its reset was caught by ``test=stall``, which rests on the simulator's random start values, not on a test of it. On the 1.0 RTL with the 1.1 bench, ``test=overrange`` fails on the ``ID`` read and on every read of bit 14, and ``config``, ``resets``, ``workload`` and ``stall`` fail on their ``ID`` reads. Nine hand-made faults of the change (a clear that wins over a set, no reset, one bus only for each bus, a set on drained words, the clear taken from data bit 3, a clear by ``dp_reset``, by ``adc_reset`` or by a stop) were each caught by ``test=overrange``.

The 1.1 copies of the scan checks count a used spare as an ordinary flip-flop (a spare in a chain, or one whose ``D`` or ``RESET_B`` is off its tie net) and leave unused spares out as in 1.0. ``make own-eco1`` runs the floorplan and scan check, scan shift and capture, the four-state check and BIST on the 1.1 final netlist with those copies, and their selftests. The 1.1 floorplan and scan check follows the inverter pairs that timing repair put on routed scan links and fails on a link with an odd count of inverters, on a used spare beside a flip-flop of the other clock edge, and on a signal wire above Metal5. Its selftest breaks the routed 1.1 layout in those three ways, besides the macro orientation and pad side of 1.0, and the check fails on each. The scan shift selftest breaks the netlist or the chain list in nine ways: the seven of 1.0 with the spare case replaced by a spare with ``D`` moved and one with ``RESET_B`` moved, both left out of the chains, and an unused spare's output read by a flip-flop.

BIST log fill on the RTL
------------------------

The BIST log holds four entries, and the March sequence stalls while the free entries are no more than the reads in flight. Single stuck-at cells leave the log nearly empty, so you test that rule with stuck bit lines. ``make bist-log-fill`` runs BIST over COEF and RAW1 (``BIST_MASK`` 0x101) on the 1.0 RTL with bit 31 of every COEF word stuck at 1 and bit 63 of every RAW1 word stuck at 0. On the solid background every read of elements 1, 3 and 5 fails at COEF, and every read of elements 2 and 4 at RAW1. Failures then arrive every second cycle for whole elements, while a log packet takes about 24 cycles to leave. ``make bist-log-fill-eco1`` runs the same test on the 1.1 copy, which is also the RTL of 1.2.

The check reads back every log packet and fails if a failing read that March C- predicts is missing from the log, if a packet is out of order or carries a wrong macro, element, background, address or mask, or if the done packet, ``BIST_FAILS`` or ``STATUS`` disagree with the predicted count. A watcher bound into ``mbist`` counts the cycles with four entries in the log, and the check fails if the log never fills. A missing source, a simulator error or time-out and a log without the watcher's line fail the check too.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 and 1.1
   * - failing reads predicted
     - 3,712 (1,408 at COEF, 2,304 at RAW1)
   * - log packets read back, ``BIST_FAILS``
     - 3,712, 3,712
   * - ``STATUS``
     - 0x0048
   * - cycles with the log full
     - 61,436 of 93,759
   * - cycles stalled
     - 78,320
   * - most entries
     - 4

The figures are from the RTL of commit ``3b3cdc3``. The run simulates 801 us and takes about 2 s.

``make bist-log-fill-selftest`` patches a copy of ``mbist`` so that the read data multiplexer is registered and the read tags are one stage deeper, while the stall still counts three stages (``tests/fixtures/bist_read_stage.patch``). That copy passes a clean BIST of all nine macros. The log fill check fails on it: 10 of the 3,712 failing reads are lost from the log, each replaced by a repeated entry, and the log reaches five entries. ``BIST_FAILS`` and the failing reads counted for each bit line are still right, so only the entry-by-entry comparison sees the loss. With the fourth stage counted in the reserved entries the same copy passes, with the log full for 55,844 of 93,911 cycles. The locked chip bench also fails on the deeper read path without the count change (8 errors in ``test=bist``, wrong addresses from packet 14 on), because its buffer fault puts four failing reads close together.

Release 1.2
-----------

Release 1.2 is the RTL of revision 1.1 at 125 MHz, and its bench is the locked bench of the 1.1 copy with its ten runs. The grade's design description sets ``core_clk`` to 8.0 ns, so the sign-off runs every bench run with ``+period_ns=8``, and the workload's power window, the record spacing and the latency are all taken at that period. On the RTL the ten runs pass with a record spacing of 117.02 cycles (goal 117.5) and a worst latency of 76.6 cycles (limit 120), in the grade's first bench run (``signoff run --only lock,design,bench`` on commit ``9e13c60``). No RTL change was needed to close the grade, so the mutant and coverage figures are those of the 1.1 copy run at the new period (:doc:`../runs/g125`).

Release 1.3
-----------

Release 1.3 is the RTL of revision 1.1 with the release's own patch, which adds clock gates in front of register banks and load enables on the SRAM read registers (:doc:`physical`, clock gating). Its bench is the locked bench of the 1.1 copy, unchanged, at 8.5106 ns: the ten runs pass with a record spacing of 110.0 cycles and a worst latency of 77.5 cycles, as in 1.1. The sign-off's ``equiv``, ``rtl`` and ``eqcheck`` prove the 1.3 netlist against the 1.3 RTL, with the gates proved as enables. Two checks of the project hold the patch to the 1.1 RTL, and ``make signoff`` runs them before the release's layout (DR-24):

* Unit proofs (``tests/lp/unit_proofs.py``). Every RTL file that the patch changes is a unit, proved equal to its 1.1 unit at its outputs with free inputs. An induction with the registers of both units paired by name covers every depth and every reset. Where a register legitimately differs (the SRAM read registers, which now hold instead of loading; the record and sample registers of the buffers), a miter of both units, with the resets asserted first and free afterwards and the SRAMs replaced by one shared model, is proved by induction or searched to the unit's depth, which covers its latency, a reset in mid-traffic and the first output after it. All 15 units pass in about 4 minutes.
* Differential simulation (``tests/lp/diff_sim.py``). Both whole-chip RTLs run in one simulation from the bench's pins, the 1.1 copy with renamed modules, on the bench's ten runs and again on each with four ``rst_n`` pulses at random times. ``up_d`` and ``up_clk`` are compared on both edges of every ``core_clk`` cycle. All 20 runs agree, and the ten plain runs also end with ``BENCH PASS``.

``make lp-equiv-selftest`` shows both failing on a record gate whose enable comes one cycle late: the unit proof finds ``up_word`` differing five cycles after reset, and 12 of the 20 simulation runs differ on ``up_d``.

The mutant check on the patched copy catches 26 of 30 and 19 of 20 in control (limits 85% and 70%), in the first run after the FIR's gated arrays were declared packed. Three survivors are those of 1.0 (below). The fourth, drawn twice (numbers 8 and 97), holds ``men`` at 1 in the term ``men & ren`` of an SRAM read register's load enable. It changes no output: the read register then also loads while the macro is not enabled, whose output holds its last read. The unit proof of ``sram_512x64`` with that change against its 1.1 unit passes by induction:

.. code-block:: sh

   make LP=1 lp-equiv        # makes build/lp/reference/eco1/src and build/lp/eco1/src
   mkdir -p /tmp/m/src && cp -r build/lp/eco1/src/rtl /tmp/m/src/
   sed -i 's/(men & ren)/(1'"'"'b1 \& ren)/' /tmp/m/src/rtl/sram_512x64.sv
   python3 tests/lp/unit_proofs.py build/lp/reference/eco1/src /tmp/m/src --unit sram_512x64 --out /tmp/m/proofs

On the mended sources the draw of the low-power copy moved: it catches 25 of 30 (83.3%, bar 85%), in CI at commit ``a20de04``. Survivor 8 is again ``men`` held at 1 in the load enable of TRK1's read register, which the check's own proof leaves undecided on the 512x64 wrapper although it proves the same change equivalent on the 256x32 one (mutant 27). The unit proof above, run on the mended copy, passes by induction with that change and fails when the enable never rises (``men & 1'b0``). The other four survivors are those of the sources' draw, listed below. The item stands in ``signoff/pending`` for the low-power and compact levels, with a reason that starts with ``tool:``.

Coverage on the patched copy is 99.1% of lines and 95.8% of branches (1.1: 99.0% and 98.0%), in the whole run of commit ``0b9578a``; most of the drop comes from banks whose 1.1 ``if`` now sits behind a gate with the same condition, so that its implicit ``else`` is never taken (the CIC's ``held`` registers, for example).

Known limits
------------

These weaknesses are known and are not covered by a test.

* Four mutants of the mended sources' draw survive that no test at the pins can reach, and the low-power copy's draw has a fifth, survivor 8 (``men`` held at 1 in a 512x64 read register's load enable, above). Bit 0 of a mixer product stuck at 1 never changes the rounded result: the rounding adds 4,096 and drops the 13 low bits, and no carry leaves bit 0. The tune engine's ``capture`` register without its reset can only load ``plus`` in the first tracked bin of a scan, and every scan loads ``plus`` again in the bin after its peak, before ``plus`` is used. The clock gate's test enable inverted at FFT0 only adds clock edges while the macro is idle. The datapath reset synchronizer's ``test_mode`` bypass held at 1 releases the datapath two cycles early, while the capture FIFO, whose release follows, still holds its reset, so no sample reaches the datapath in those cycles. ``make mutant-survivors`` makes each of the five as a change of a copy of the low-power RTL and compares it with the unchanged copy; on the copy of commit ``c2204cb`` it ended 11 passed, 1 failed in 19.4 minutes:

  * the unit proofs of ``sram_512x64`` with survivor 8 and of ``mixer`` with survivor 12 (on channel 1 alone) pass by induction, so neither changes an output of its module under any inputs;
  * the bench's ten runs, and a shorter copy of each with three or four random ``rst_n`` pulses, give the same upstream pins (``up_d`` and ``up_clk``, compared at both edges of every ``core_clk`` cycle) with each of the five survivors (20 of 20 runs each); this is not a proof;
  * two controls fail both ways: bit 13 of the same product (``out_iq`` differs 5 cycles after reset; 11 of the 20 runs differ on ``up_d``) and the read register's load enable held at 0 (``dout`` differs 2 cycles after reset; 6 runs differ);
  * the failure, a listed miss: the unit proof of ``tune_engine`` with survivor 29 does not finish (induction and the bounded search timed out, in 708 s at 300 s a solver run and in 1,934 s at 900 s), so that survivor rests on the argument above and the side-by-side runs. Survivors 18 and 24 change a signal that leaves their module (the macro clock, the datapath reset) and have no unit proof.
* The chip bench's BIST faults sit at COEF address 0x035, where address bits 0 and 2 are equal, so a swap of those two BIST address bits passes the chip bench. The netlist BIST check (``make bist-netlist``) uses address 0x93 and catches it.
* The first ``core_clk`` cycle after a datapath reset cannot be reached from the pins: a command acts about 7 cycles after the release at the earliest. The bench holds ``core_clk`` so that the release, a COEF read and a STATUS read wait together, which is the earliest access the command decoder allows.
* ``STATUS`` and ``BUFFER_COUNT`` are not read while a BIST is running. The RTL clears a tested buffer when its macro's test begins, and the model when BIST starts, so the two may differ during the run and agree once it ends.
* That COEF keeps its contents through a BIST whose mask leaves COEF out is not checked.
* The scan capture of the final netlist uses one random pattern and a slow capture pulse, and is compared with an evaluation of the same netlist, not with the RTL. The SRAMs' read-data registers are not compared after it.
* In 1.1, a clear of ``STATUS`` bit 14 that meets a set in the same cycle cannot be told from the pins. The bench sweeps the write across the take and checks that bit 14 follows ``marker_error``, which the same sample set raises; a probe outside the bench showed 8 of the 32 trials in that cycle. A change of the command or capture latency could move the trials off it without the bench noticing.
* The BIST check on the final netlist predicts the failing reads with its own March C- model in ``tests/bist_faults.py``, not with the reference model, and the SRAM fault model holds at most four faults a run.
* The sign-off's ``rtl`` check proves 28,422 of its 28,626 compare points (1.2; 28,623 in 1.0; 28,452 of 28,656 in 1.3). The other 204, bits of the FIR's first products, rest on 20,000 random cycles, as its note says in every whole run of 1.0, 1.1 and 1.2. ``make eqcheck`` proves a netlist against the RTL with no such exception: the routed 1.2 netlist (layout MD5 ``fdb1dc4f``) was proved equivalent to the 1.1 copy's RTL in 20 s, and CI proves the placed netlists of 1.0 and 1.2.
* The BIST log fill check binds a watcher to ``mbist`` and runs on the RTL only. The SRAM fault model holds at most four faults a run, so at most four bit lines can be stuck at once.
* In 1.3, the FIR is proved against its 1.1 unit by the induction over paired registers alone; its miter did not finish within 180 s. The miters start both units from zero, and the induction takes it that paired registers power up alike.
* In 1.3, the FIR's gated rows and the FIFO rows load whatever their clock gate lets through, without the 1.1 write condition, so in scan shift, where every gate is open, they load in every cycle. This changes nothing in functional mode, which the unit proofs check with ``scan_en`` at 0, and the scan checks shift through them.
* The differential simulation of 1.3 compares the pins at clock edges only, and its runs with random resets set the SRAMs' start fill alike in both chips.
* In 1.4, the floorplan check holds a macro 300 um clear of the north core edge below a north signal pad (``NORTH_CLEAR_UM``), not the 400 um of 1.0, because the column's top stands 319 um below the edge under ``core_clk``, ``rev_marker`` and ``pm_trig``. A macro moved to between 300 and 400 um of the north edge below a north pad would pass the compact die's check. The entry rule of every side (``pad_entries_clear``) takes a macro within one halo (40 um) of the core edge as a block; a macro just beyond that in front of a pad passes it.
* In 1.4, the dense band of the grid was placed from where the FIR settled on the first compact placement (the north-west of the logic). The band's edges are set by COEF and the core edges, not by the FIR's cells, so a placement that moved the FIR out of the north-west would leave it under the sparse straps, and no check would fail; the sign-off's ``ir`` check and the own IR check still bound the drop.
* In 1.4, the ``up_clk`` divider is fixed beside its pad by the placement stage, found as the flip-flop that drives the ``up_clk`` pad through buffers and inverters. The stage fails if it finds none, but nothing checks that the divider stays the only flip-flop there in a later change.
* The kit's extra DRC rules are not part of the sign-off run. ``make kit-drc``, among each level's own checks, runs the kit's maximal deck on windows of 500 um with a 40 um halo and judges only its filler spacing and slit rules, and measures ``TM2.bR`` itself, because the kit's own form of that rule finds no pair of two wide lines (:doc:`../runs/kit_rules`). The deck's other rules are not read, since a window cut at its edge gives false markers of widths, enclosures and densities, and they have not been run on the whole chip of any level of the mended sources; ``make drc-extra-c`` and ``make drc-extra-lp`` run the sign-off's drc check with the extra rules on the compact and low-power GDS, and last ran at release 1.4. A marker counts in the window whose own square holds the centre of what that window sees of it, so a marker that reaches more than the halo past a square, such as a slit marker along a strap, can count in two windows; the count can then be high, and the verdict is the same.
* The datapath-reset case of ``test=resets`` depends on clock phase. The window in which a record or sample set was lost is about one core cycle wide; with the bench's clock phases the twelve resets hit it three times for the turn buffer and six times for the raw buffer. A netlist with other delays can move the window, and the sweep makes a hit likely but does not guarantee one. The raw history is checked through the pin trigger of the last sample set before each reset, not through a raw dump, and the raw count of ``BUFFER_COUNT`` is not compared in these reads.
* The held-clock case of ``test=resets`` tries one point of each range: ``rst_n`` low for 250 ns and ``core_clk`` held about 1.1 us after the release.
* The model places a BIST start at least 1,800 sample sets after a frame's last record, and stops with an error on one that comes too close to the end of a transform; the bench measured the transform at about 2,087 sample sets in the workload run. The tune run's new frame adds 209 us of simulated time to that run.
* ``test=stale`` depends on clock phase. Its trigger commands act in the core cycle of a turn record in 5 of its 28 tries with ``core_clk`` at 8.5106 ns and in 5 with 8.0 ns, on the RTL before the raw buffer's threshold trigger was qualified by its armed state; a change of the command or record latency can move every try off that cycle without the bench noticing. It reaches the stale record through a command pulse alone, not through the end of a dump or of a BIST run, which also let the capture buffers' clock through for one cycle.
* Within one FIFO crossing the two sides now leave reset a few cycles apart, one after the other. A clock that stops inside that window, after one side has left reset and before the other, brings back the case of a side running while the other is held; a clock stopped at any other time is covered by the reset order. No test stops a clock inside the window.
* ``make grid-picture`` stops in OpenROAD (``GUI-0013``: it does not find the display control that hides the standard cells). The grid pictures of the documents are drawn by ``make pictures`` instead.
* The tune engine's ``capture`` register without its reset is caught or missed by the mutant check depending on the simulator's random start values (caught by ``test=stall`` in the first whole sign-off of 1.1, missed in the later ones). The side-by-side runs above, which start both chips alike, give the same upstream pins with and without it.
