Interface
=========

This is what you see at the pins and through the registers of ``vidin_bpm``. Timing budgets are at the pins.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``adc_clk``
     - in
     -
     - ADC data clock, 47 MHz
   * - ``adca_d[13:0]``, ``adca_or``
     - in
     - ``adc_clk``, both edges
     - bus A: channel 0 launched on the rise, channel 1 on the fall; scan inputs on ``adca_d[7:0]`` in ``test_mode``
   * - ``adcb_d[13:0]``, ``adcb_or``
     - in
     - ``adc_clk``, both edges
     - bus B: channel 2 on the rise, channel 3 on the fall
   * - ``rev_marker``
     - in
     - ``adc_clk``, rise
     - revolution marker, high for one sample
   * - ``pm_trig``
     - in
     - ``adc_clk``, rise
     - post-mortem trigger, high for at least one sample
   * - ``dn_clk``
     - in
     -
     - downstream link clock, 50 MHz, forwarded by the host
   * - ``dn_d[3:0]``
     - in
     - ``dn_clk``, rise
     - downstream nibbles
   * - ``core_clk``
     - in
     -
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``test_mode``
     - in
     - static
     - 1 selects scan: resets from ``rst_n``, scan outputs on ``up_d[7:0]``
   * - ``scan_en``
     - in
     - static in ``func``
     - scan shift enable, clock gates' test enable
   * - ``up_clk``
     - out
     -
     - upstream clock, ``core_clk`` / 2
   * - ``up_d[10:0]``
     - out
     - ``up_clk``, rise
     - upstream word; scan outputs on ``up_d[7:0]`` in ``test_mode``

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - budget
   * - ``adca_*``, ``adcb_*``
     - valid from 1.0 ns to 4.8 ns after each ``adc_clk`` edge, held until the next launch
   * - ``rev_marker``, ``pm_trig``
     - valid from 1.0 ns to 10.0 ns after the ``adc_clk`` rise
   * - ``dn_d``
     - valid from 1.0 ns to 9.0 ns after the ``dn_clk`` rise
   * - ``up_d``
     - stable from 6.8 ns before to 1.0 ns after the ``up_clk`` rise
   * - all, in ``shift``
     - inputs 1.0 ns to 10.0 ns, outputs -1.0 ns to 10.0 ns, at 40 ns

Downstream link
---------------

The host sends one nibble on ``dn_d`` at each ``dn_clk`` rise. Between packets it sends idle nibbles (0x0). A packet is 18 nibbles, most significant nibble first:

.. list-table::
   :header-rows: 1

   * - nibbles
     - field
   * - 2
     - start pattern 0xA, 0x5
   * - 2
     - command
   * - 4
     - address
   * - 8
     - data
   * - 2
     - CRC-8 over command, address and data (polynomial 0x07, initial value 0xFF, most significant bit first, no final inversion)

A packet with a bad CRC is dropped and ``DN_ERRORS`` counts it. A packet that stops part way is seen as one with a bad CRC, because the idle nibbles that follow fill it. Its start pattern then lies inside the dropped packet, so the next packet is also dropped unless it starts at least 16 nibbles later. Good packets enter an 8-entry command FIFO into ``core_clk``. When the FIFO is full the packet is dropped and counted in ``DN_ERRORS``. ``DN_ERRORS`` counts every dropped packet while ``core_clk`` runs. While it is stopped, the drops of each cause (a bad CRC, a full FIFO) count as one if they are odd in number, else as none.

The resynchronization pattern is 24 consecutive nibbles of 0xC. Neither idle nor the start pattern contains 0xC, and the 16 nibbles after a start pattern are the longest run that a packet can hold, so no stream of legal packets contains the pattern. Once the deframer has seen it, it drops any partial packet and waits for a start pattern. The command FIFO and the packets in it are kept.

.. list-table:: Commands
   :header-rows: 1

   * - command
     - name
     - action
   * - 0x01
     - write
     - write data to the register or COEF word at the address
   * - 0x02
     - read
     - send a read response with the data at the address
   * - other
     -
     - refused: ``STATUS.cmd_error`` is set and nothing changes

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - R
     - 0x56420001 (1.0), 0x56420002 (1.1)
     - chip identifier, which gives the revision
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``run``, bit 1 ``dp_reset``, bit 2 ``adc_reset``, bit 3 ``records_on`` (send turn records), bit 4 ``tune_on``
   * - 0x0002
     - ``STATUS``
     - R, write 1 to clear bits 3:0 (bits 3:0 and 14 in 1.1)
     - 0
     - bit 0 ``fifo_overflow``, bit 1 ``cmd_error``, bit 2 ``marker_error``, bit 3 ``bist_fail``, bit 4 ``running`` (0 while the datapath is stopped, in a datapath reset or waiting for a restart marker; an ADC-domain reset restarts the datapath when it ends, so the bit stays 1 during that reset), bit 5 ``bist_busy``, bit 6 ``bist_done`` (cleared when a BIST start is accepted), bit 7 ``trk_frozen``, bit 8 ``raw_frozen``, bit 9 ``dump_busy``, bits 11:10 turn buffer state, bits 13:12 raw buffer state (0 idle, 1 armed, 2 triggered, 3 frozen), bit 14 ``adc_overrange`` (1.1 only, see below)
   * - 0x0003
     - ``TURN_LENGTH``
     - RW, stopped only
     - 44
     - bits 6:0, S from 32 to 64; a write of any other 32-bit value, bits above the field included, is refused
   * - 0x0004
     - ``FIR_TAPS``
     - RW, stopped only
     - 54
     - bits 7:0, N from 1 to 128; a write of any other 32-bit value, bits above the field included, is refused
   * - 0x0005
     - ``FIR_PHASE``
     - RW, stopped only
     - 0
     - bits 1:0, coefficient phase offset
   * - 0x0006
     - ``NCO_INC``
     - RW
     - 0x40000000
     - phase increment per sample set
   * - 0x0007
     - ``TRIG_CONFIG``
     - RW
     - 0
     - bit 0 ``pm_trig`` enable, bit 1 command enable, bit 2 threshold enable
   * - 0x0008
     - ``TRK_POST``
     - RW
     - 512
     - bits 10:0, records written after the trigger, 1 to 1024; read back as written; 0 acts as 1 and values above 1,024 as 1,024
   * - 0x0009
     - ``RAW_POST``
     - RW
     - 512
     - bits 10:0, sample sets written after the trigger, 1 to 1024; read back as written; 0 acts as 1 and values above 1,024 as 1,024
   * - 0x000A
     - ``THRESHOLD``
     - RW
     - 0x7FFF
     - bits 15:0, position trigger level for \|X\| and \|Y\|
   * - 0x000B
     - ``TUNE_RANGE``
     - RW
     - 0x7E02
     - bits 7:0 lowest bin, bits 15:8 highest bin
   * - 0x000C
     - ``COMMAND``
     - W, reads 0
     -
     - bit 0 trigger, bit 1 arm turn buffer, bit 2 arm raw buffer, bit 3 dump turn buffer, bit 4 dump raw buffer, bit 5 BIST start, bit 6 discard (with BIST start)
   * - 0x000D
     - ``BIST_MASK``
     - RW
     - 0x1FF
     - bits 8:0, macros to test: COEF, FFT0, FFT1, TRK0 to TRK3, RAW0, RAW1; read when BIST starts; a write during a run applies to the next
   * - 0x000E
     - ``TUNE_RESULT``
     - R
     - 0
     - bits 15:0 tune X, bits 31:16 tune Y
   * - 0x000F
     - ``BUFFER_COUNT``
     - R
     - 0
     - bits 10:0 turn buffer count, bits 26:16 raw buffer count
   * - 0x0010
     - ``DN_ERRORS``
     - R
     - 0
     - bits 15:0 dropped downstream packets, saturating
   * - 0x0011
     - ``BIST_FAILS``
     - R
     - 0
     - bits 15:0 failing reads of the last BIST, saturating
   * - 0x1000 to 0x10FF
     - COEF
     - RW, write stopped only
     - unknown
     - coefficient words, see the specification

A read of an unmapped address returns 0. A write to an unmapped or read-only address is refused.

Revisions
~~~~~~~~~

Revision 1.1 is a metal-only change of 1.0. Only the two registers below differ. Ports, packets, latency, the turn record and every other register are the same in both revisions.

.. list-table::
   :header-rows: 1

   * - register
     - 1.0
     - 1.1
   * - ``ID``
     - 0x56420001
     - 0x56420002
   * - ``STATUS`` bit 14
     - reads 0, a write of 1 is ignored
     - ``adc_overrange``
   * - ``STATUS`` write-1-to-clear bits
     - 3:0
     - 3:0 and 14

Release 1.2 has the registers of 1.1 and reads ``ID`` as 0x56420002 too. It differs only in its core clock of 125 MHz (:doc:`specification`, speed grades), which its marking gives. Release 1.3 has the registers, ``ID`` and timing of 1.1 at every pin. It differs only in its power (:doc:`specification`, releases and power), which its marking gives.

To tell the revisions apart, read ``ID``. Bit 14 of ``STATUS`` reads 0 on 1.0 whatever the ADC does, so you must check ``ID`` before you take a 0 there to mean that no over-range was seen.

``STATUS.adc_overrange`` is set by each sample set that the datapath takes from the capture FIFO with ``adca_or`` or ``adcb_or`` high (bit 56 or 57 of the FIFO word, see :doc:`specification`). The datapath takes a word when it reads it while ``CONTROL.run`` is 1 and the datapath is out of reset. Words that are drained and discarded while the datapath is stopped or in reset do not set the bit. It stays set until you write ``STATUS`` with bit 14 at 1. If an over-range sample set is taken in the cycle of that write, the bit stays set, as bits 3:0 do when their event meets the clear. The chip reset clears it. ``CONTROL.dp_reset`` and ``CONTROL.adc_reset`` leave it as it is. The over-range flags of each turn record (bits 114 and 115) are not affected by the bit or its clear.

Commands that meet acquisition
------------------------------

"Stopped" means ``CONTROL.run`` = 0. "Refused" means that ``STATUS.cmd_error`` is set and nothing else changes.

.. list-table::
   :header-rows: 1

   * - request
     - while
     - outcome
   * - write ``TURN_LENGTH``, ``FIR_TAPS``, ``FIR_PHASE`` or COEF
     - running, or BIST busy
     - refused
   * - write ``CONTROL`` with ``run`` from 0 to 1
     - ``FIR_TAPS`` above the limit for ``TURN_LENGTH``
     - refused, the whole write
   * - write ``CONTROL`` with ``run`` from 0 to 1
     - BIST busy
     - refused, the whole write
   * - ``COMMAND`` BIST start
     - running, the datapath still draining after ``run`` is cleared (see :doc:`specification`), BIST busy, a dump running, or a COEF read waiting
     - refused
   * - ``COMMAND`` BIST start
     - the tune estimator busy with a record or a frame, until the frame's tune report (at most 5,171 core cycles after its 256th record, see :doc:`specification`)
     - refused
   * - ``COMMAND`` BIST start without discard
     - a buffer frozen and not dumped since it froze
     - refused
   * - ``COMMAND`` BIST start with discard
     - a buffer frozen and not dumped
     - accepted: each buffer whose macros are tested returns to idle with a count of 0
   * - ``COMMAND`` BIST start
     - a buffer armed, triggered, or frozen and dumped, whose macros are tested
     - accepted: that buffer returns to idle with a count of 0 when its first macro's test begins
   * - ``COMMAND`` dump
     - a dump running, or BIST busy
     - refused
   * - ``COMMAND`` dump
     - buffer armed or triggered
     - accepted: the buffer stops writing, freezes and is dumped
   * - ``COMMAND`` arm
     - that buffer being dumped, or BIST busy
     - refused
   * - read or write COEF
     - ``CONTROL.dp_reset`` is 1
     - refused, because the FIR that owns COEF is in reset; a read answers 0
   * - read COEF
     - running
     - accepted: the FIR's read has priority, the response waits at most 10 cycles
   * - read COEF
     - BIST busy
     - accepted; the data is undefined
   * - ``COMMAND`` trigger and ``pm_trig`` in one turn
     -
     - one trigger; the first entry that carries either counts
   * - two commands in one packet
     -
     - ``COMMAND`` bits act in the order arm, trigger, dump, BIST start; a refused bit refuses the whole write

Upstream link
-------------

One word leaves per ``up_clk`` period. Between packets the link sends idle words (all zeros).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - byte
   * - 8
     - start of packet
   * - 9
     - end of packet
   * - 10
     - valid

Multi-byte fields go most significant byte first. When several packets wait, the next one is chosen at a packet boundary in the order turn record, read response, tune report, BIST log (and BIST done), dump. A read is carried out once the response before it has left, so other packets may go between the responses of reads sent back to back.

.. list-table:: Packets
   :header-rows: 1

   * - type
     - name
     - words
     - bytes after the type
   * - 0x01
     - turn record
     - 17
     - the 128-bit record
   * - 0x02
     - read response
     - 7
     - address (2), data (4)
   * - 0x03
     - tune report
     - 5
     - tune X (2), tune Y (2)
   * - 0x04
     - BIST log
     - 12
     - macro (bits 7:4) and element (bits 3:1) and background (bit 0), address (2), failing-bit mask (8)
   * - 0x05
     - BIST done
     - 3
     - failing reads (2)
   * - 0x06
     - dump header
     - 4
     - buffer (1: 0 turn, 1 raw), count (2)
   * - 0x07
     - dump data
     - 12
     - buffer and half (1: bit 4 buffer, bit 0 half of a record), entry index (2, oldest is 0), data (8)

At S = 44 the link carries 55 words per turn, of which a turn record takes 17.
