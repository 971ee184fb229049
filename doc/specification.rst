Vidin-BPM specification
=======================

Vidin-BPM is a four-channel turn-by-turn beam position monitor in IHP SG13G2. It sits beside a quad 14-bit ADC at one pickup station of a storage ring. It mixes each channel to baseband, decimates to one I/Q pair per channel per turn, computes the four magnitudes, their sum and the X and Y positions, estimates the betatron tunes over 256 turns and keeps triggered histories of turn records and raw samples. The host configures the chip over a 4-bit downstream link and receives everything over an 11-bit upstream link.

The chip is one flat level, ``vidin_bpm``, with its 72-pad ring. The logic below the pads is ``bpm_core``. The register map, packet formats and port timing are in :doc:`interface`. The floorplan, grid and the sizes derived from them are in :doc:`physical`.

Two revisions exist. Revision 1.1 is a metal-only change of 1.0 that adds the sticky over-range bit ``STATUS.adc_overrange`` and a new ``ID`` value (see Revisions below). Everything else in this specification holds for both.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - setup uncertainty (ns)
     - logic
   * - ``core_clk``
     - pad, north
     - 8.5106
     - 0.2553
     - processing, both links' core sides, SRAMs, BIST
   * - ``adc_clk``
     - pad, west, south end
     - 21.2766
     - 0.6383
     - DDR capture, marker and trigger capture, FIFO write side
   * - ``dn_clk``
     - pad, north
     - 20.0
     - 0.6
     - downstream deframer, command FIFO write side
   * - ``up_clk``
     - ``core_clk`` / 2, on the ``up_clk`` port
     - 17.0212
     - 0.5106
     - upstream data, source synchronous

Hold uncertainty is 0.05 ns on every clock. The three source clocks are asynchronous to one another. Setup uncertainty is 3% of each period. The periods above are those of 1.0 and 1.1. Release 1.2 runs ``core_clk`` at 8.0 ns and ``up_clk`` at 16.0 ns (see Speed grades).

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - all four as above
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``core_clk``, ``adc_clk``, ``dn_clk`` at 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``bist``
     - as ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, the macros' ``A_BIST_EN`` = 1

Resets
------

``rst_n`` is asserted asynchronously and released through a two-flop reset synchronizer in each of the three domains. The ``core_clk`` domain leaves reset at the second ``core_clk`` rise after ``rst_n`` rises. The ``dn_clk`` domain's synchronizer starts from that release, not from ``rst_n``, so the deframer leaves reset at the second ``dn_clk`` rise after the core domain and takes its first nibble at the third. The command FIFO's ``core_clk`` side leaves reset at the second ``core_clk`` rise after the deframer. While ``core_clk`` has not run since ``rst_n`` rose, the downstream link therefore takes no nibble. In ``test_mode`` every synchronized reset is replaced by ``rst_n`` itself, so that the tester controls it.

Three parts of the chip can also be reset alone.

.. list-table::
   :header-rows: 1

   * - reset
     - started by
     - what it clears
     - what it leaves
   * - ADC domain
     - ``CONTROL.adc_reset`` held at 1
     - capture registers, both sides of the capture FIFO
     - registers (``STATUS.adc_overrange`` in 1.1 included), links, datapath state (which restarts, see below)
   * - core datapath
     - ``CONTROL.dp_reset`` held at 1
     - mixer, CIC, FIR, position, tune estimator, both sides of the capture FIFO
     - registers (``STATUS.adc_overrange`` in 1.1 included), both links, buffer contents, states and counts, the remaining post-trigger count included
   * - downstream deframer
     - the resynchronization pattern on ``dn_d``
     - the deframer's framing state and any partial packet, synchronously in ``dn_clk``
     - the command FIFO, its pointers and the complete packets in it

In 1.1, ``STATUS.adc_overrange`` is cleared by the chip reset alone.

The capture FIFO holds both of its sides in reset while either side is in reset. Its reset is released first in the ``core_clk`` domain, then on the write side at the second ``adc_clk`` rise after that, and last on the read side at the second ``core_clk`` rise after the write side, so a stopped clock on either side holds both sides. Its write side drops a word when the FIFO is full and sets the sticky ``STATUS.fifo_overflow`` bit. While the datapath is stopped or in reset, the FIFO's reader keeps draining and discards the words, so the FIFO never overflows in those states.

No port accepts a transfer while the logic behind it is in reset. During an ADC-domain reset the ADC pins are ignored. During a datapath reset no turn record or tune report is made, and the buffers write no entry except one made in the cycle before the reset began, which is written in the reset's first cycle. The upstream link sends only the packets of the logic that is not in reset (read responses, BIST log, dumps) and idle words otherwise. During a deframer resynchronization the nibbles on ``dn_d`` are consumed by pattern detection.

The first cycle after each reset ends is a normal cycle.

* After an ADC-domain reset, the first sample set captured on the first ``adc_clk`` rising edge after the synchronized release is written to the FIFO, provided that the core side is out of reset and two ``core_clk`` periods are shorter than one ``adc_clk`` period, as at every rated clock.
* After a datapath reset, a register access in the first ``core_clk`` cycle is carried out normally, and the datapath waits for the next marker as described under the restart rule.
* After a resynchronization pattern, the deframer looks for a start pattern from the next nibble on.

Restart rule
~~~~~~~~~~~~

A restart of the datapath happens when ``CONTROL.run`` goes from 0 to 1, when a datapath or ADC-domain reset ends, and on a marker error (see below). At a restart the datapath:

1. discards every open FIR output,
2. clears the CIC integrator and comb state and its decimation phase,
3. discards the partly collected tune frame,
4. waits for the next revolution marker. That marker is sample 0 of turn 0.

Samples are then counted from that marker. Boundary *t* is sample *tS*, where S is ``TURN_LENGTH``; it closes turn *t* - 1. The FIR output at boundary *t* is sent as a turn record only if all of its taps are CIC outputs made after the restart marker. With N taps, the first record sent is the one at the smallest boundary *t* for which floor(*tS*/4) is at least N. At S = 44 and N = 54 that is *t* = 5, the record of turn 4. At S = 32 and N = 39 it is *t* = 5, and at S = 64 and N = 79 it is *t* = 5.

Marker errors
~~~~~~~~~~~~~

After the restart marker, a marker is expected on exactly every S-th sample. Two cases are errors:

* early marker: a marker on a sample that is not a multiple of S after the restart marker. The datapath sets ``STATUS.marker_error``, restarts, and takes this marker as the new restart marker (sample 0).
* missing marker: no marker on sample *tS*. The datapath sets ``STATUS.marker_error``, discards the FIR outputs that close at that boundary, restarts and waits for the next marker. ``running`` clears up to two core cycles before ``marker_error`` is set.

A record is never sent for a boundary whose marker was missing. The NCO phase is reset by every marker, including an early one.

Data path
---------

Sample capture
~~~~~~~~~~~~~~

The ADC drives two interleaved DDR buses. Each bus carries 14 data bits and an over-range bit. The ADC launches each value 1.0 ns to 4.8 ns after the ``adc_clk`` edge named below, and the chip captures it on the next opposite edge.

.. list-table::
   :header-rows: 1

   * - value
     - bus
     - ADC launch edge
     - captured on
   * - channel 0 (A) and its over-range bit
     - ``adca_d``, ``adca_or``
     - rising
     - the following falling edge
   * - channel 1 (B) and its over-range bit
     - ``adca_d``, ``adca_or``
     - falling
     - the following rising edge
   * - channel 2 (C) and its over-range bit
     - ``adcb_d``, ``adcb_or``
     - rising
     - the following falling edge
   * - channel 3 (D) and its over-range bit
     - ``adcb_d``, ``adcb_or``
     - falling
     - the following rising edge
   * - ``rev_marker``, ``pm_trig``
     - own pins
     - rising
     - the following rising edge

One sample set is formed on every ``adc_clk`` rising edge *k*: channels 0 and 2 captured on the falling edge half a period before *k*, channels 1 and 3 captured on edge *k*, and the marker and trigger captured on edge *k*. Samples are 14-bit two's complement. The sample set is one 60-bit FIFO word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - channel 0
   * - 27:14
     - channel 1
   * - 41:28
     - channel 2
   * - 55:42
     - channel 3
   * - 56
     - over-range, bus A (OR of both edges)
   * - 57
     - over-range, bus B (OR of both edges)
   * - 58
     - revolution marker
   * - 59
     - post-mortem trigger

The capture FIFO has 8 entries with Gray-coded pointers, each synchronized by two flip-flops.

In 1.1, bits 56 and 57 of every word that the datapath takes also set ``STATUS.adc_overrange`` (see Revisions).

Mixer
~~~~~

The NCO is a 32-bit phase accumulator with increment ``NCO_INC``. The phase of a sample set is 0 if it carries a marker, otherwise the previous sample set's phase plus ``NCO_INC`` (modulo 2\ :sup:`32`). Before the first marker after a restart the phase is 0 and the mixer outputs are not used.

The sine table holds the quarter wave T[i] = round(32767 sin(2π(i + 0.5)/1024)), i = 0 to 255. With p the top 10 bits of the phase, q = p[9:8] and i = p[7:0]:

.. list-table::
   :header-rows: 1

   * - q
     - sin(p)
   * - 0
     - T[i]
   * - 1
     - T[255 - i]
   * - 2
     - -T[i]
   * - 3
     - -T[255 - i]

cos(p) is sin(p + 256) with p + 256 taken modulo 1024. For each channel sample x:

* I = sat16((x · cos(p) + 2\ :sup:`12`) >>> 13)
* Q = sat16((-(x · sin(p)) + 2\ :sup:`12`) >>> 13)

Here >>> is an arithmetic shift, and sat16 clamps to -32768 to 32767. The mixer has four 14 x 16 multipliers and takes two core cycles for one sample set.

CIC decimator
~~~~~~~~~~~~~

Each of the eight streams (channels 0 to 3, I and Q) has a fourth-order CIC with decimation 4, differential delay 1 and 24-bit two's complement state that wraps. Samples are numbered from the restart marker (sample 0). The integrators take every sample. After samples 4m + 3 the combs run and give CIC output m:

* y[m] = sat16((c[m] + 128) >>> 8)

where c[m] is the fourth comb's output. The DC gain is 4\ :sup:`4` = 256, which the shift removes. Integrators, combs and decimation phase are cleared at every restart.

Polyphase FIR decimator
~~~~~~~~~~~~~~~~~~~~~~~

The FIR computes one output per stream at each turn boundary. For boundary *t* at sample *tS*:

* the last CIC output before the boundary is m\ :sub:`t` = floor(*tS*/4) - 1,
* the coefficient phase is p\ :sub:`t` = (*tS* + ``FIR_PHASE``) mod 4,
* the output is acc\ :sub:`t` = Σ h[p\ :sub:`t`][j] · y[m\ :sub:`t` - j] for j = 0 to N - 1, with N = ``FIR_TAPS``,
* the result is F\ :sub:`t` = sat16((acc\ :sub:`t` + 2\ :sup:`14`) >>> 15).

Coefficients are 16-bit two's complement (1.0 is 32768, so the largest is just under 1). acc is 40 bits wide and cannot overflow for N up to 128. COEF holds 4 phases x 128 taps, two per 32-bit word: word 64p + j/2 holds h[p][j] in bits 15:0 for even j and in bits 31:16 for odd j.

The FIR has ``FIR_MACS`` multiply-accumulate units (4 in this design). Each CIC output of a stream is multiplied by the coefficient of every open output that it belongs to. One COEF read serves all eight streams, so at S = 44 and N = 54 each CIC output needs five COEF reads and 40 products in its 10 core cycles. The partial sums of the open outputs stay in flip-flops, five per stream at ``FIR_MACS`` = 4.

The tap limit is floor(5 · ``FIR_MACS`` · S / 16) - 1, which is 54 at S = 44. A start with more taps than the limit for the current S is refused (see :doc:`interface`). The limit keeps the products per turn within the units' cycles, and the open outputs within the five partial sums of each stream:

.. list-table::
   :header-rows: 1

   * - S
     - tap limit
     - products per turn
     - unit cycles per turn
     - open outputs per stream
   * - 32
     - 39
     - 312
     - 320
     - 5
   * - 44
     - 54
     - 432
     - 440
     - 5
   * - 64
     - 79
     - 632
     - 640
     - 5

Position
~~~~~~~~

For each channel k, the magnitude of (I\ :sub:`k`, Q\ :sub:`k`) comes from a CORDIC in vectoring mode with 12 iterations on integers:

* x\ :sub:`0` = \|I\|, y\ :sub:`0` = Q, with 20-bit signed arithmetic,
* for i = 0 to 11: if y\ :sub:`i` ≥ 0 then x\ :sub:`i+1` = x\ :sub:`i` + (y\ :sub:`i` >>> i) and y\ :sub:`i+1` = y\ :sub:`i` - (x\ :sub:`i` >>> i), otherwise x\ :sub:`i+1` = x\ :sub:`i` - (y\ :sub:`i` >>> i) and y\ :sub:`i+1` = y\ :sub:`i` + (x\ :sub:`i` >>> i),
* M\ :sub:`k` = min(x\ :sub:`12` >> 1, 65535).

The CORDIC gain (about 1.647) is left in. With channels A to D as 0 to 3:

* sum = M\ :sub:`A` + M\ :sub:`B` + M\ :sub:`C` + M\ :sub:`D` (18 bits)
* X = div((M\ :sub:`A` + M\ :sub:`D`) - (M\ :sub:`B` + M\ :sub:`C`), sum)
* Y = div((M\ :sub:`A` + M\ :sub:`B`) - (M\ :sub:`C` + M\ :sub:`D`), sum)

where div(n, d) is 0 for d = 0, and otherwise the quotient n · 32768 / d truncated toward zero and clamped to -32768 to 32767. Two 16-bit dividers work in parallel.

Turn record
~~~~~~~~~~~

A turn record is 128 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - M\ :sub:`A`
   * - 31:16
     - M\ :sub:`B`
   * - 47:32
     - M\ :sub:`C`
   * - 63:48
     - M\ :sub:`D`
   * - 79:64
     - X
   * - 95:80
     - Y
   * - 113:96
     - sum
   * - 114
     - over-range A seen in the turn
   * - 115
     - over-range B seen in the turn
   * - 116
     - trigger seen in the turn
   * - 117
     - first record after a restart
   * - 119:118
     - 0
   * - 127:120
     - boundary index *t* modulo 256 (5 for the first record at S = 44 and N = 54)

The turn of boundary *t* is samples (*t*-1)S to *tS*-1. Its over-range and trigger flags are those of these samples.

Tune estimator
~~~~~~~~~~~~~~

The estimator collects z = X + jY from 256 consecutive records into one of the FFT memories, windowed, while the other memory is transformed. A frame starts with the first record after a restart, after each completed frame, and with the first record after ``CONTROL.tune_on`` is set. Clearing ``tune_on`` discards a partly collected frame, and a transform already running still completes and reports. Each record's fields are windowed by

* w[n] = round(32767 · 0.5 · (1 - cos(2πn/256))), n = 0 to 255,
* z\ :sub:`r` = sat16((X · w[n] + 2\ :sup:`14`) >>> 15), z\ :sub:`i` = sat16((Y · w[n] + 2\ :sup:`14`) >>> 15),

and stored at address n as z\ :sub:`r` in bits 31:16 and z\ :sub:`i` in bits 15:0.

The transform is a 256-point radix-2 decimation-in-frequency FFT in place. For stage s = 0 to 7, span h = 128 >> s, every pair (a, b) = (Z[g + j], Z[g + j + h]) with g a multiple of 2h and j = 0 to h-1, and twiddle index m = j << s:

* WR[m] = round(32767 cos(2πm/256)), WI[m] = -round(32767 sin(2πm/256)),
* Z[g + j] = ((a + b) >>> 1), each part,
* d = a - b, then Z[g + j + h] = sat16((d\ :sub:`r` · WR - d\ :sub:`i` · WI + 2\ :sup:`15`) >>> 16) + j · sat16((d\ :sub:`r` · WI + d\ :sub:`i` · WR + 2\ :sup:`15`) >>> 16).

The result is in bit-reversed order: bin k is at address bitrev8(k). Each stage halves, so the result is the DFT divided by 256. For bins k = lo to hi of ``TUNE_RANGE``, with both ends clamped to 2 to 126 when the transform starts (if hi is then below lo, bin lo alone is searched), and with Z\ :sub:`k` and Z\ :sub:`256-k`:

* P\ :sub:`X`\ (k) = (Z\ :sub:`k,r` + Z\ :sub:`256-k,r`)\ :sup:`2` + (Z\ :sub:`k,i` - Z\ :sub:`256-k,i`)\ :sup:`2`
* P\ :sub:`Y`\ (k) = (Z\ :sub:`k,i` + Z\ :sub:`256-k,i`)\ :sup:`2` + (Z\ :sub:`k,r` - Z\ :sub:`256-k,r`)\ :sup:`2`

For each plane the peak k is the lowest bin with the largest power in the range. With P\ :sub:`-`, P\ :sub:`0`, P\ :sub:`+` the powers at k-1, k and k+1:

* den = 2P\ :sub:`0` - P\ :sub:`-` - P\ :sub:`+`, and δ = 0 if den ≤ 0, otherwise δ = clamp(trunc((P\ :sub:`+` - P\ :sub:`-`) · 128 / den), -128, 128), truncated toward zero,
* tune = 256k + δ, 16 bits, which is the tune times 65536.

The estimator reports both tunes in a tune packet and in ``TUNE_RESULT``, once per 256 turns.

BIST takes FFT0 and FFT1 from the engine, so ``COMMAND`` BIST start is refused while the estimator is busy with a record or a frame. That lasts from the cycle in which a record is made until the frame's transform and search end, at most 4,179 + 8(hi - lo) core cycles after the frame's 256th record, with hi and lo as clamped (5,171 cycles for the full range). The engine sends the tune report as it ends, so you can wait for that packet, or see a refusal in ``STATUS.cmd_error`` and try again. A frame completed while BIST runs is dropped and gives no report.

Capture buffers
~~~~~~~~~~~~~~~

The turn buffer (TRK0 to TRK3) holds 1,024 turn records. Record r goes to address r mod 512 of TRK0 (bits 63:0) and TRK1 (bits 127:64) for r mod 1024 < 512, else of TRK2 and TRK3. The raw buffer (RAW0, RAW1) holds 1,024 sample sets as 64-bit words: the 60-bit FIFO word with bits 63:60 zero, RAW0 for the lower 512 positions. Both are circular.

Each buffer has a state: idle, armed, triggered, frozen. Writing ``ARM`` arms a buffer: its write position and its count of entries written since arming are cleared, and writing starts with the next record (turn buffer) or sample set (raw buffer) while the datapath runs. A trigger from any source enabled in ``TRIG_CONFIG`` triggers every armed buffer. The entry that takes the trigger is:

.. list-table::
   :header-rows: 1

   * - source
     - turn buffer
     - raw buffer
   * - ``pm_trig``
     - the record whose trigger flag (bit 116) is set
     - the sample set whose bit 59 is set
   * - ``COMMAND.trigger``
     - the next record written
     - the next sample set written
   * - \|X\| or \|Y\| above ``THRESHOLD``
     - that record
     - the next sample set written

A triggered buffer writes its post-trigger count of entries (``TRK_POST`` records, ``RAW_POST`` sample sets), as it stands when the buffer is triggered, the one that took the trigger being the first, and freezes. Its count of entries written since arming saturates at 1,024. Entries are written only while the datapath runs: records as they are made, sample sets for every FIFO word read while ``CONTROL.run`` is 1. An entry made in the cycle before a datapath reset begins is written in the reset's first cycle, so an armed or triggered turn buffer misses no record that was sent.

A dump command sends a dump header with the count, then the count's entries, oldest first, in dump packets. A turn record takes two dump packets (bits 63:0, then 127:64). A frozen buffer stays frozen after its dump. Arming it again starts a new history. A buffer that has never been armed dumps a count of 0.

Latency
-------

A turn record leaves within 120 core cycles of the marker that closes its turn. The budget is:

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - capture, FIFO write, pointer synchronization
     - 8
   * - mixer
     - 6
   * - CIC
     - 6
   * - FIR closing products, accumulate, round
     - 8
   * - magnitudes
     - 20
   * - sum, X and Y
     - 20
   * - record assembly and arbitration
     - 4
   * - a packet already in flight (16 words)
     - 32
   * - next ``up_clk`` edge, output register, pad
     - 4
   * - total
     - 108

Upstream link timing
--------------------

``up_clk`` is the output of a flip-flop toggled on the ``core_clk`` falling edge. The upstream word register loads on the ``core_clk`` rising edges at which that flip-flop's output is high, and ``up_clk`` then falls half a period later and rises 1.5 core periods (12.77 ns) after the word changes. The host samples on the ``up_clk`` rise and needs the word stable from 6.8 ns before to 1.0 ns after it. This leaves about 5.4 ns of setup and 3.2 ns of hold before pad skew, and the phase comes from the structure alone, not from a counter that could slip.

Memory BIST
-----------

``mbist`` tests one macro at a time through its BIST port with March C-:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
   * - 0
     - either
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - either (up)
     - r0

Here 0 is the background word and 1 its complement. It runs once with a solid background (all zeros) and once with a physical checkerboard. The macros use column mux 2 and invert the row address inside the array, so physically neighbouring cells of one row alternate with address bit 0, and neighbouring rows alternate with address bit 1. The checkerboard background for address a is all ones when a[1] XNOR a[0] is 1, and all zeros otherwise. The reference *Application of Memory Scrambling Aware Multi-Level Diagnosis Flow* (Section 2) explains why physical patterns need the scrambling information.

The macros tested are those set in ``BIST_MASK``, in the order COEF, FFT0, FFT1, TRK0, TRK1, TRK2, TRK3, RAW0, RAW1. Each failing read logs the macro, background, March element, address and the 64-bit mask of failing bits (bits 63:32 are 0 for the 32-bit macros). The log holds four entries and drains into BIST log packets. The March sequence stalls while the free log entries are no more than the reads in flight (two), so that no failure is lost. BIST ends with a BIST done packet that gives the number of failing reads.

``COMMAND`` BIST start is refused while the datapath drains after ``CONTROL.run`` is cleared, until the FIR has finished with every sample set taken before the clear and the last turn record has left the position stage, because the FIR reads COEF and the record is written to the turn buffer until then.

For one idle cycle before and one after each change of a macro's ``A_BIST_EN``, ``mbist`` holds ``A_MEN`` and ``A_BIST_MEN`` low and forces that macro's clock gate open. The project's SRAM model flags any access within one cycle of such a change. Contents are lost after BIST, so COEF must be loaded again.

Scan
----

Full scan uses eight chains. None crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - scan in
     - scan out
   * - 0 to 5
     - ``core_clk``
     - ``adca_d[0]`` to ``adca_d[5]``
     - ``up_d[0]`` to ``up_d[5]``
   * - 6
     - ``adc_clk``, falling-edge flip-flops at the head
     - ``adca_d[6]``
     - ``up_d[6]``
   * - 7
     - ``dn_clk``
     - ``adca_d[7]``
     - ``up_d[7]``

Scan outputs replace ``up_d[7:0]`` while ``test_mode`` is 1. Each domain shifts on its own clock pad at 25 MHz. No chain ends on a synchronizer's first stage, and ``scan_en`` is buffered as a tree. Clock gates are ``sg13g2_slgcp_1`` inside ``clock_gate``, one per SRAM and one each for the tune estimator, ``mbist`` and the buffer write path. Their test enable is ``scan_en``.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - register
     - 1.0
     - 1.1
   * - ``ID`` (0x0000)
     - 0x56420001
     - 0x56420002
   * - ``STATUS`` (0x0002) bit 14
     - reads 0
     - ``adc_overrange``, sticky, write 1 to clear
   * - ``STATUS`` write-1-to-clear bits
     - 3:0
     - 3:0 and 14

The host tells the revisions apart by ``ID``. Ports, packets, latency, the turn record and all other registers are the same in both.

The rules by which ``adc_overrange`` is set, kept and cleared are given with the register map in :doc:`interface` (Revisions). The way revision 1.1 is built on the 1.0 layout is in :doc:`revision_1_1`.

Speed grades
------------

Release 1.2 is revision 1.1 laid out afresh for a core clock of 125 MHz. Its function, registers and ``ID`` (0x56420002) are those of 1.1, so you tell 1.1 and 1.2 apart by their marking, not by a register. Every other limit stands.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 and 1.1
     - 1.2
   * - ``core_clk`` period and setup uncertainty
     - 8.5106 ns, 0.2553 ns
     - 8.0 ns, 0.24 ns
   * - ``up_clk`` period and setup uncertainty
     - 17.0212 ns, 0.5106 ns
     - 16.0 ns, 0.48 ns
   * - bound on clock-domain crossings, the scan inputs and ``rst_n``
     - 8.5 ns
     - 8.0 ns
   * - turn record spacing at 47 MSPS and S = 44 (goal)
     - 110.0 core cycles (110.5)
     - 117.0 core cycles (117.5)
   * - marker to the first upstream word of the record
     - at most 120 core cycles
     - at most 120 core cycles

The ADC keeps its 47 MSPS, so a turn of 44 samples lasts 117.0 cycles of the faster core clock. The upstream word still changes 1.5 core periods (12.0 ns) before the ``up_clk`` rise that samples it, so the pin window of :doc:`interface` (6.8 ns before and 1.0 ns after that rise) holds at both grades. ``adc_clk``, ``dn_clk``, the scan shift clock, the pins and their budgets are the same.

Releases and power
------------------

Release 1.3 is revision 1.1 laid out afresh at 117.5 MHz for less power. Its function, registers and ``ID`` (0x56420002) are those of 1.1, cycle for cycle at every pin, so you tell 1.1 and 1.3 apart by their marking. Every limit of 1.0 stands, and power over the workload's peak window at the typical corner must be at most 65.0 mW.

.. list-table::
   :header-rows: 1

   * - release
     - core clock
     - power over the peak window (limit)
   * - 1.0 and 1.1
     - 117.5 MHz
     - 73.05 mW (planned 125 mW)
   * - 1.2
     - 125 MHz
     - 76.75 mW (planned 125 mW)
   * - 1.3
     - 117.5 MHz
     - 47.68 mW (at most 65.0 mW)
   * - 1.4
     - 117.5 MHz
     - 49.71 mW (at most 50.0 mW)

Release 1.4 is the source of release 1.3, unchanged, on a smaller square die of at most 6,350,400 um² (2,520 um), 17% less than 1.0's. Its function, registers, pins and ``ID`` (0x56420002) are those of 1.3 and 1.1, cycle for cycle, and its clock, pad sides, supply pad positions, signal order within each side, keep-out, routing and grid layers and every other limit are those of 1.3. Its power over the peak window must be at most 50.0 mW, so that the compact die keeps the gain of 1.3. You tell it from 1.3 by its marking and its outline. Its pads sit at other coordinates than in 1.0 to 1.3, in the same order on the same sides (:doc:`pad_order_1_4`).

.. list-table::
   :header-rows: 1

   * - release
     - die
     - core utilization: the placed scan netlist and the macros over the core less the keep-out (:doc:`physical`)
   * - 1.0 to 1.3
     - 2,770 um square, 7,672,900 um²
     - 53% at RTL freeze (1.3: 51.5% with its own placed netlist)
   * - 1.4
     - 2,520 um square, 6,350,400 um²
     - 67.7%

The peak window is the stretch of the workload run in which all four channels run, both buffers write, the tune estimator runs and turn records stream. The pads take 7.13 mW of it in every release, for the board's 5 pF on each upstream pin. Release 1.3 reaches its figure by clock gates in front of 7,916 of its 8,892 flip-flops and by read registers of the SRAMs that load only after a read. The gated banks and their enables are in :doc:`physical` (clock gating). A gate never closes in scan shift, and the registers behind it keep the 1.1 reset values and reset behaviour.

Verification
------------

The bit-exact reference model is ``model/bpm_model.py``. It computes the mixer, CIC, FIR, position, turn records, tune estimator and every packet from the rules above, and writes the stimulus and expected results in ``tests/cases/``. The self-checking testbench in ``tb/`` replays them at the pins.

.. list-table::
   :header-rows: 1

   * - run
     - purpose
   * - ``test=workload``
     - peak workload at S = 44 for 93% of the run after configuration: all channels, both buffers writing, tune estimation with its transforms, turn records streaming, then a raw-buffer dump; prints ``FIGURE record_cycles``, ``FIGURE latency_cycles`` and the overlap window
   * - ``test=tune``
     - betatron lines at known tunes, tune report against the model
   * - ``test=trigger``
     - arming, the three trigger sources, post-trigger counts, dumps with counts
   * - ``test=config``
     - refused writes during acquisition, over-limit start, CRC errors, resynchronization
   * - ``test=turns``
     - S = 32 and 64 at their tap limits, early and missing markers
   * - ``test=resets``
     - each reset alone in mid-traffic, with an access in the first cycle after it ends, and chip resets under ``test_mode``
   * - ``test=history``
     - a turn-buffer history of more than 512 records taken with ``records_on`` at 0, turn flags in every FIR slot, early markers at every offset of the CIC phase, COEF reads during acquisition
   * - ``test=stall``
     - ``core_clk`` held while the command FIFO fills, so that a dropped command and a bad CRC meet in one cycle
   * - ``test=bist``
     - BIST clean and with faults injected through the SRAM model

Every run checks at the pins that ``up_d`` is stable from 6.8 ns before to 1.0 ns after each ``up_clk`` rise.
