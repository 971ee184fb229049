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
     - tune reports against the model, and within one bin of the betatron lines put into the stimulus
   * - ``test=trigger``
     - arming, the three trigger sources, post-trigger counts, dumps with counts below and above 1,024, a trigger 100 entries after arming over an older history
   * - ``test=config``
     - refused writes during acquisition, an over-limit start, CRC errors, a packet stopped part way, resynchronization while commands wait, runs of 0xC nibbles in legal packets, COEF refused during a datapath reset
   * - ``test=turns``
     - S = 32 and 64 at their largest tap counts, early and missing markers
   * - ``test=resets``
     - each reset alone in mid-traffic with an access as early as the pins allow, the first tune report after an ADC reset, chip resets under ``test_mode``
   * - ``test=bist``
     - BIST clean and with faults injected through the project's SRAM model, refusal while a history is undumped, discard over one macro
   * - ``test=history``
     - a turn-buffer history of more than 512 records taken with ``records_on`` at 0, turn flags in every FIR slot, early markers at every CIC phase, COEF reads during acquisition
   * - ``test=stall``
     - ``core_clk`` held while the command FIFO fills, so that a dropped command and a bad CRC meet in one cycle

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

Known limits
------------

These weaknesses are known and are not covered by a test.

* Three mutants survive that no test at the pins can reach. Bit 0 of a mixer product stuck at 1 never changes the rounded result, because the rounding only differs when the sum is odd. The tune engine's ``capture`` register without its reset is always written before it is read. The clock gate's test enable inverted at FFT0 only adds clock edges while the macro is idle.
* The chip bench's BIST faults sit at COEF address 0x035, where address bits 0 and 2 are equal, so a swap of those two BIST address bits passes the chip bench. The netlist BIST check (``make bist-netlist``) uses address 0x93 and catches it.
* The first ``core_clk`` cycle after a datapath reset cannot be reached from the pins: a command acts about 7 cycles after the release at the earliest. The bench holds ``core_clk`` so that the release, a COEF read and a STATUS read wait together, which is the earliest access the command decoder allows.
* ``STATUS`` and ``BUFFER_COUNT`` are not read while a BIST is running. The RTL clears a tested buffer when its macro's test begins, and the model when BIST starts, so the two may differ during the run and agree once it ends.
* That COEF keeps its contents through a BIST whose mask leaves COEF out is not checked.
