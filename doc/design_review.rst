Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and again later by reading the plan and the requirements for single cases. Each row below is a fault that was shown with a concrete case, the change that the specification carries, and the test or run that covers it. All are of medium severity: the target would have been met only with rework or by luck. No requirement was eased.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covering test or run
   * - DR-1
     - The upstream word register is a ``core_clk`` flip-flop enabled on alternate cycles. Timing sees a launch at 8.51 ns captured by the ``up_clk`` rise at 12.77 ns, so every ``up_d`` port fails setup by about 3 ns. A one-bit polarity slip between divider and load enable puts the word change 4.26 ns before the sampling edge, 3.06 ns short, and a multicycle exception would hide it.
     - The word register loads on the ``core_clk`` rises at which the falling-edge divider's output is high, so the phase is fixed by structure. The SDC creates ``up_clk`` with ``-edges`` and sets setup 2 and hold 1 multicycles (``-start``) from the word register to ``up_d``, with the reason written.
     - Bench assertion in every run that ``up_d`` is stable from 6.8 ns before to 1.0 ns after each ``up_clk`` rise. Sign-off slack on the ``up_d`` ports in ``func`` and ``bist``.
   * - DR-2
     - A datapath reset set and cleared by two packets lasts at least 320 ns, 15 ADC words, so the depth-8 FIFO overflows and its pointers lap. An ADC-domain reset alone drops 15 to 23 samples in mid-turn while five FIR outputs stay open, so five wrong records leave as valid.
     - While the datapath is stopped or in reset the FIFO reader drains and discards. The writer drops on full and sets a sticky overflow bit. After any restart the datapath clears open outputs and waits for a marker, and sends no record until a turn whose every tap follows it.
     - ``test=resets``: datapath reset alone and ADC reset alone in mid-traffic, the overflow bit, no record mixing samples across the gap, the turns before records resume, an access in the first cycle after each reset.
   * - DR-3
     - S = 32 written during acquisition with 54 taps set at S = 44 needs 432 products in an 80-cycle turn and 7 open outputs against storage for 5. Latency reaches 136 cycles and the FIFO overflows. Raising S to 48 re-indexes five open outputs into five wrong records.
     - S, tap count, phase and coefficients are writable only while stopped, otherwise refused with an error status. A start above the tap limit floor(5 · ``FIR_MACS`` · S / 16) - 1 is refused. Partial sums are sized for the worst legal S.
     - ``test=config``: each such write during acquisition is refused and changes nothing, an over-limit start is refused. ``test=turns``: S = 32 and 64 at the largest legal tap count meet the latency.
   * - DR-4
     - With a gated macro clock, the first edge that sees ``A_BIST_EN`` high is the first March write, which the macro datasheet forbids, so a good macro can log a false failure. On exit the first COEF reload write can be lost. A BIST start after acquisition overwrites an undumped post-mortem history.
     - ``mbist`` holds ``A_MEN`` and ``A_BIST_MEN`` low and forces the macro's clock gate open for one idle edge before and after each ``A_BIST_EN`` change. BIST start is refused while a buffer is frozen and undumped, or a dump or memory read runs, unless the discard bit is set.
     - The project's SRAM model raises an error on any access within one cycle of an ``A_BIST_EN`` change, in every run. ``test=bist`` starts BIST with a frozen buffer and checks the refusal and that the history survives, then starts it with discard over RAW0 alone and checks that only the raw buffer returns to idle.
   * - DR-5
     - The compare result reaches the log three edges after a read is issued, so when the log fills, two reads in flight are lost. With a stuck data bit every read of that bit fails, and 50 to 67% of failures go unlogged.
     - The March sequence stalls while the free log entries are no more than the reads in flight (two).
     - ``test=bist`` with injected faults through the SRAM model, comparing count and content of the log packets with the failing reads that the model predicts.
   * - DR-6
     - Eleven north signal pads and the one-third supply pair need 1,040 um, but the west half of the north row is 941 to 968 um, so two signal pads fall above FFT1, whose Metal1 to Metal4 blockage stops their nets.
     - The north signal row runs from the west corner on both sides of the one-third pair, 13 of the first 15 slots. FFT0 and FFT1 move east against the keep-out's halo, so only supply pads stand above them.
     - Pad order table in :doc:`physical`. The floorplan check in CI holds pin sides and that no signal pad stands over a macro or the keep-out.
   * - DR-7
     - The column (1,438 um with 70 um channels), a 20 um gap, FFT0, its channel and FFT1 need 1,766 um, against a core of 1,750 to 1,763 um at the low end of the area estimate. The column under the keep-out alone needs 1,738 um.
     - FFT0 abuts the column top back to back, and the FFT channel (at least 50 um) is the slack. The minimum core (about 1,740 um, or 1,710 um with 60 um pin channels) is checked at RTL freeze.
     - The floorplan script fails when the stack does not fit the core it is given. The RTL-freeze record in ``runs/`` gives the core from 53% against that minimum.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covering test or run
   * - DR-8
     - At S = 44 with 54 taps each FIR output opens 4.9 turns before its boundary. A marker that comes one sample early, or not at all, leaves the open sums with coefficients for the predicted boundary, and neither following the marker nor the counter gives a defined record.
     - A marker that is not exactly S samples after the previous one, or a missing one, is a marker error: a sticky status bit, the open sums discarded, and the restart rule. An early marker becomes the new restart marker.
     - ``test=turns``: an early and a missing marker, the status bit and the number of turns until records resume, against the model.
   * - DR-9
     - A restart cleared only the open FIR sums. The CIC's 13-sample response kept samples from before the gap in its first outputs, and a partly collected tune frame was completed with turns from before the gap.
     - Every restart also clears the CIC state and decimation phase at the marker and discards the partial tune frame.
     - ``test=resets``: the first record and the first tune report after an ADC reset alone against the model, which starts from cleared state.
   * - DR-10
     - "Channel 0 on the rising edge" could be read as the capture edge. A rising-edge capture of a value launched on the rise takes the previous channel 1 sample, swapping channels 0 and 1 and 2 and 3, which flips the sign of X. Timing passes either way.
     - The specification gives each channel's launch edge and its capture on the next opposite edge, and which captures and which marker sample form one FIFO word.
     - The bench drives every ADC pin with the specified delays (1.0 and 4.8 ns) and compares records with the model, whose channels have distinct amplitudes.
   * - DR-11
     - A resynchronization pattern reset the ``dn_clk`` domain, and the FIFO rule then reset the core side of the command FIFO: accepted commands vanished, and a read pointer cleared in mid-cycle could feed ``regs`` a mixed word.
     - The pattern resets only the deframer's framing state and partial packet, synchronously in ``dn_clk``. The command FIFO, its pointers and its packets are kept.
     - ``test=config``: a resynchronization pattern sent while commands wait in the FIFO, and every accepted command's effect checked afterwards.
   * - DR-12
     - With a short resynchronization pattern, legal address, data or CRC nibbles could contain it and reset the deframer in mid-packet.
     - The pattern is 24 nibbles of 0xC. Idle and the start pattern hold no 0xC, and a packet's 16 free nibbles are the longest run it can hold.
     - ``test=config``: writes whose data and address are all 0xC nibbles are accepted.
   * - DR-13
     - A trigger soon after arming dumped the previous event's entries, or power-up contents, as pre-trigger history.
     - Each buffer counts entries written since arming, saturating at 1,024, and dumps only that many, oldest first. The dump header gives the count, and ``BUFFER_COUNT`` shows it.
     - ``test=trigger``: a trigger 100 entries after arming dumps exactly the entries written since arming.

Implementation review
---------------------

The routed layout was reviewed by reading what the repository held. Each row is a question that the layout's reports did not answer, the change it led to, and the run that answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - finding
     - change
     - covering test or run
   * - IM-1
     - The ``func`` constraints said that shift-mode hold repair had lengthened flip-flop-to-scan-data links until ``func`` setup missed by 0.42 ns. A link between neighbours that needs that much delay points at skew in the tree or a chain that jumps across the die, and no report showed which.
     - The tree stage reorders each chain against the built tree (nearest flip-flop whose clock is not later by more than 30 ps), and the repairs keep 0.15 ns of setup in hand. The scan data cut in ``func`` stays.
     - ``make scan-report``: hold cells by role and binding scene, the ten longest links, the worst shift hold before repair with its skew (:doc:`physical`, scan chain order and hold repair).
   * - IM-2
     - The sign-off recorded 18,848 of 43,421 endpoints as excepted, which reads as 43% of the chip untimed.
     - None to the constraints. The exceptions are tabulated by class with their endpoints and reasons, the two figures are explained, and each exception inside one clock names its covering check.
     - ``make exception-report`` and its selftest (:doc:`physical`, timing exceptions).
   * - IM-3
     - No report gave insertion delay and skew of the trees, the ADC capture clock against its 1.0 ns input delay, or the skew of the upstream link.
     - A clock report of the routed layout at both corners and in every mode.
     - ``make clock-report`` (:doc:`physical`, clock trees).
   * - IM-4
     - The layout picture showed macros and the grid but no cells, so whether the placement follows the data flow could not be judged.
     - Pictures of the placement by unit, of routing usage and of the clock trees, and a table of each unit's place against the plan.
     - ``make pictures`` (:doc:`physical`, layout pictures).
   * - IM-5
     - The block had no spare gates, so a late logic fix would need a new base layer.
     - 627 spare gates (0.99% of the cells) and 171 tie cells in 57 clusters, placed before the trees.
     - The whole sign-off of the layout with spares, and the scan checks that list them (:doc:`physical`, spare cells).

Revision 1.1 review
-------------------

The plan of revision 1.1, a metal-only change on the routed 1.0 database that uses the spare cells, was reviewed before the ECO was made. Each row is a fault shown with a concrete case, the change to the plan, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covering test or run
   * - DR-14
     - The spare scan flip-flop that holds ``adc_overrange`` is spliced into a chain. The 1.0 scan shift and capture checks refuse a chain that holds a spare, read a chain list that the ECO never writes, and model the output of a spare as undriven, so every scan check of 1.1 fails.
     - The patches of 1.1 also change the copies of the scan scripts, which count a used spare as an ordinary flip-flop. The ECO script writes the 1.1 chain list beside its database.
     - Scan shift and capture on the 1.1 final netlist (``make scan-shift-eco1``): chain 1 shifted out after exactly its new length of 1,276, and 8,345 captured bits matched (:doc:`../runs/eco1`).
   * - DR-15
     - The chain nearest to the FIFO read side or to the register file is often the ``adc_clk`` chain 6 or the ``dn_clk`` chain 7. A ``core_clk`` flip-flop there breaks the rule of one clock per chain, and the crossing exceptions cut the hold check of the new link.
     - The spare is stitched only into a ``core_clk`` chain, inside a run of rising-edge flip-flops, between neighbours whose early clock arrival is within 30 ps of its own. Both new links are timed for shift hold at the fast corner, and no cell is added to meet it.
     - The floorplan and scan check on the routed 1.1 layout (``make check-floorplan-eco1``), which also holds a used spare to the clock edge of its neighbours. Shift hold of the two new links, 0.25 and 0.32 ns at the fast corner, and the ``slack`` check of the 1.1 sign-off (:doc:`../runs/eco1`).
   * - DR-16
     - With the spare flip-flop's SCE tied to the nearest ``scan_en`` leaf, that leaf drives nine loads. Nearly every leaf of the 1.0 tree drives eight, the Liberty limit, and a new buffer breaks the aim of adding no cell.
     - SCE joins a ``scan_en`` net that has room, through the cluster's spare buffer if that net is far. Fanout is checked on every net that gains a load.
     - The ECO script's fanout report (at most 7 loads on a net that gained one) and the ``electrical`` check of the 1.1 sign-off, 28 of 28 (:doc:`../runs/eco1`).
   * - DR-17
     - The ``ID`` constant is folded into the read data logic. Changing 0x56420001 to 0x56420002 moves the address-zero term from bit 0 to bit 1, which takes about four gates and perhaps an address decode.
     - A gate budget that names the spare cluster used for each gate is written before the ECO script.
     - The ``equiv`` and ``rtl`` checks of the 1.1 sign-off, and the reads of ``ID`` in ``test=overrange`` and four other runs of the 1.1 bench, on the patched RTL and on the 1.1 final netlist (:doc:`../runs/eco1`).

Release 1.2 review
------------------

The plan of release 1.2, a 125 MHz grade of revision 1.1 laid out afresh, was reviewed before its first layout. Each row is a fault shown with a concrete case, the change to the plan, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covering test or run
   * - DR-18
     - The testbench in ``tb/`` is that of 1.0. Four of its nine runs read ``ID`` and expect 0x56420001, so they fail on the grade's RTL, which reads 0x56420002. The 1.1 bench exists only as a patch applied to a copy.
     - The grade's bench is that of the 1.1 copy, with its ten runs. The bench, cases, model and the two 1.1 patches of the bench and model are locked.
     - The grade's sign-off checks ``bench``, ``gatesim``, ``mutants`` and ``coverage`` on the patched copy at 8.0 ns, and ``signoff lock`` in CI (:doc:`../runs/g125`).
   * - DR-19
     - The sign-off takes no make variable. It adds ``+period_ns`` to each bench run from the design description's first clock and reads the SDC in its own sessions, so a grade that shared the 1.1 copy's description would run its bench, workload power and latency at 8.5106 ns, and a record spacing of 110.0 cycles would meet the 117.5 goal.
     - The grade's copy has its own description, with ``core_clk`` at 8.0 ns as period and target. The constraints read the period from ``CORE_PERIOD_NS``, whose default is 8.5106 ns, and the grade's configuration sets it to 8.0 in every mode.
     - The grade's sign-off runs every bench run with ``+period_ns=8`` and gives a record spacing of 117.02 cycles; its ``sdc`` check reads the 8.0 ns clock in every mode (:doc:`../runs/g125`).
   * - DR-20
     - 1.0 and 1.1 bound their crossings at 8.5 ns beside an 8.5106 ns period, under a locked ``max_delay_ns`` of 8.5. A bound that followed the period would fail their ``sdc`` check by 0.0106 ns and could change their routed layouts, and a bound left at 8.5 ns fails the grade's 8.0 ns limit.
     - The crossing bound is a variable of its own, ``CROSSING_BOUND_NS``: 8.5 ns by default and 8.0 ns in the grade.
     - The routed 1.0 and 1.1 DEFs rebuilt after the change, byte for byte the released ones (MD5 ``b816635b`` and ``dd87e95f``), and the grade's ``sdc`` check with a longest bound of 8.0 ns (:doc:`../runs/g125`).
   * - DR-21
     - The worst 1.0 path, from the BIST read multiplexer to the log, fails by 0.24 ns at 8.0 ns, and the usual fix registers the read multiplexer. Four reads are then in flight while the stall still reserves room for three, so with a stuck bit line five failures meet four log entries and one is lost.
     - A register stage added for timing must update every count that depends on the pipeline's depth. An own test fills the BIST log with stuck bit lines.
     - ``make bist-log-fill`` and ``make bist-log-fill-eco1`` on the 1.0 RTL and the 1.1 copy (3,712 failing reads, none lost), and ``make bist-log-fill-selftest``, in which a read path one stage deeper without the count change loses 10 entries. The grade closed with no RTL change, so no patched RTL exists to run it on (:doc:`verification`, BIST log fill).

Release 1.3 review
------------------

The plan of release 1.3, revision 1.1 laid out afresh at 117.5 MHz for at most 65.0 mW over the workload's peak window, was reviewed before its first layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covering test or run
   * - DR-22
     - A gate over a bank of eight to ten flip-flops gets no tree from the tree builder, which may leave a clock of ten registers or fewer as one net. ``sg13g2_slgcp_1`` has drive strength 1, so nine or more loads break the fanout limit of 8 that holds on clocks, and the bank arrives 0.2 to 0.4 ns after its ungated neighbours, which costs hold cells.
     - Banks start at 16 flip-flops; the smallest in the release hold 16. Under ``LOW_POWER`` the tree stage splits any gate output that the tree builder left with more than eight loads over buffers. ``make gate-report`` gives each gate's sinks, loads, typical output and branch slew, and sink arrival against the free sinks, and fails on more than eight loads or an output slew over 150 ps.
     - ``signoff run --only clocks,slack,electrical`` on the first 1.3 layout passed 33, 63 and 28 items, and the per-gate report of every 1.3 layout (:doc:`../runs/lp`).
   * - DR-23
     - Synthesis leaves an inferred gate's test enable tied, the scan stage connects ``SCE`` only on the flip-flops that it swaps, and the ``scan_en`` tree is built from the loads already on that net. In ``shift`` a gated bank then follows its functional enable and its chains drop or repeat bits.
     - The release's gates are instantiated through ``clock_gate`` with ``test_enable`` on ``scan_en``. The scan stage also puts ``SCE`` of every ``sg13g2_slgcp_1`` on ``scan_en`` before the tree, and the floorplan and scan check fails on a gate whose ``SCE`` is off that tree.
     - The floorplan check's selftest, which moves one gate's ``SCE`` to a tie cell and sees ``clock_gate_test_enables`` fail; ``make own-checks-lp-placed`` shifts the eight chains on the placed netlist in CI, and ``own-checks-lp`` on the final one; ``electrical`` on the ``scan_en`` nets (:doc:`../runs/lp`).
   * - DR-24
     - ``equiv``, ``rtl`` and ``eqcheck`` prove the 1.3 netlist equal to the 1.3 RTL only. A register without a reset that gains a load enable keeps its value across a datapath or ADC reset, an enable one cycle off mixes old samples into the first record, and power-only enables add mutants that change no pin.
     - Before the layout, ``make lp-equiv`` proves each patched unit equal to its 1.1 unit at its outputs from reset and runs both RTLs side by side on the ten runs with resets at random times, comparing every output pin in every cycle. Mutants run on the patched copy in CI.
     - ``make lp-equiv`` in ``make signoff`` and CI, each part seen to fail on a patch whose enable is one cycle late; the mutants of the patched copy (:doc:`../runs/lp`, :doc:`verification`).

Release 1.4 review
------------------

The plan of release 1.4, the source of 1.3 on a compact die of at most 2,520 um, was reviewed before its first layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covering test or run
   * - DR-25
     - The pad script of 1.0 starts a supply pair at its fraction of the side or after the pads listed before it. On a 2,490 to 2,520 um die the twelve pads before the east pair push it about 115 um past the middle of the side, and the eight north pads before the one-third pair push it about 110 um late. The supply positions of the requirements are lost.
     - Each core supply pair stands at its fixed position within half a pad pitch, and the signal pads of each side keep their 1.0 order and continue after it (``PAD_SUPPLY_RULE`` fixed). No signal pad enters the core where a macro or the keep-out stands within one halo of the core edge (``pad_entries_clear``); halos may be crossed.
     - ``make COMPACT=1 check-pad-order`` with half a pitch of tolerance on the 1.4 floorplan (centres 5 um from their positions), and its selftest, which floorplans the same die by the 1.0 rule and fails it (east pair 115 um, north one-third pair 108 um off); the floorplan check's ``pad_entries_clear`` on every side, seen to fail on COEF moved before a west pad; the table :doc:`pad_order_1_4` (:doc:`../runs/compact`).
   * - DR-26
     - The plan's 60 to 65% row density left out the halos, channels and gaps. On a 1,730 um core the 0.98 mm² placed netlist would fill 72% of the rows and the final cells 76%, and the fixed 0.60 target density stops global placement. The strip above the column is lower than the FFT pair, and COEF centred in the logic leaves two narrow passages.
     - A 1,760 um core (2,520 um die). The target density is the measured cells over the placeable rows plus 0.10. COEF and the FFT pair stand against the column's west face, each between two pin channels, so that each macro row leaves one passage of 378 um; the global-route congestion map decided against COEF on the west edge.
     - The placement stage's density lines on the 1.4 placements (rows 1,485,143 um², row density 62.2% before and 66.3% after placement, target 0.722) and the floorplan check's utilization of 67.7%; the global-route congestion of each floorplan: COEF on the west edge overflowed 2,869 gcell edges along a wall of COEF and the FFT pair, COEF against the column none (:doc:`../runs/compact`).
   * - DR-27
     - The plan timed ADC hold again at the fast corner only. In 1.0 the slow corner binds: the capture clock arrives 1.45 to 1.59 ns after the pad, later than the 1.0 ns minimum input delay, and delay cells stand in front of most capture flip-flops. A fast-corner check passes whatever the new tree does.
     - Port hold of the ADC buses, the marker, the trigger and ``dn_d`` is timed at every corner with OCV by the sign-off, and the per-edge ADC hold table is made again for 1.4 with the capture insertion and the delay cells.
     - The sign-off's ``slack`` and ``clocks`` checks in ``func``, ``shift`` and ``bist`` at every corner on the 1.4 layout, and ``make COMPACT=1 clock-report``: on the 1.4 layout the slow corner binds, with 0.575 ns (rise) and 0.599 ns (fall) of hold, a capture insertion of 1.656 to 1.720 ns and 122 hold cells in front of 52 of the 62 flip-flops (:doc:`../runs/compact`, ``doc/reports/clock_report_1_4.txt``).
