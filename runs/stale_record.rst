The raw buffer triggered by a stale record
==========================================

A test at the pins of ``vidin_bpm`` found one more defect of the RTL, which every released chip (1.0 to 1.4) and the layouts of the mended sources (whole runs of ``a20de04`` and ``c2204cb``) carry. Commit ``341fb42`` mends it in the sources, from which every level is built, and adds its test to the bench.

The defect
----------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - arming the raw buffer with ``TRIG_CONFIG`` on the position threshold can trigger it at once on a turn record made long before, while no buffer was armed; the buffer then writes its ``RAW_POST`` sample sets and freezes on no event once ``run`` is set again, and a real trigger that comes later is lost
     - the capture buffers register ``record_valid`` and the entry data on their gated clock, which a one-cycle command pulse (trigger, arm or dump) or the last cycle of a dump or BIST run lets through; a record that leaves the position stage in that cycle stays in the registers, with ``record_valid`` at 1, while the gate is closed. The raw buffer's trigger took the threshold comparison of that record in the cycle of its arm, unqualified by any state
     - the threshold comparison triggers the raw buffer only while its present state is armed. That state, or the arm before it, kept the gate open on the edge that loaded the record, so the record it uses is always current. A record presented in the cycle of an arm is applied after the arm, as its write is

The specification has a trigger act on every armed buffer, the raw buffer take the threshold trigger with the next sample set written, and an arm start a new history (capture buffers), so a record made while the raw buffer was not armed cannot trigger it later.

Every other register of the buffers' gated clock was checked for a stale value used after the gate closes. The turn buffer's writes and entry trigger, the raw buffer's writes and the macros' data inputs are qualified by an armed or triggered state, which holds the gate open. The dump registers are read only while a dump runs, which holds the gate open too. The state, position, count and remaining registers keep their value while the gate is closed, and nothing would change them then. The low-power patch gates the record and sample data on their valids, which load on the same edge, and needs only a new hunk offset (``lp/rtl.patch``).

Test
----

``test=stale`` is the bench's eleventh run (0.4 s of the bench's time). At S = 64 with 4 taps, the position threshold as the only trigger source and ``THRESHOLD`` at 0, and with neither buffer armed, it makes 28 tries: ``run`` set, a ``COMMAND`` trigger (0x01, which changes nothing with the command source off) 2 or 3 sample sets after a marker, ``run`` cleared right after it, and about 300 core cycles later the raw buffer armed and ``STATUS`` read. The offsets were chosen on the RTL before the mend from a probe of the command's and the record's cycles: at -2 the command acts in the record's core cycle in about two tries of five with ``core_clk`` at 8.5106 ns, at -3 with 8.0 ns.

.. list-table:: the sign-off's ``bench`` check with the new run
   :header-rows: 1

   * - RTL
     - before the mend (``9993c67``)
     - after (``341fb42``)
   * - sources (117.5 MHz)
     - fails ``test=stale``, 15 of 16 items: "read of 0002: expected 00001000 (mask 00003dff), seen 00002000"
     - 16 of 16
   * - 125 MHz copy (8.0 ns)
     - fails ``test=stale``, 15 of 16 items, the same message
     - 16 of 16
   * - low-power copy (also the compact die's source)
     - fails ``test=stale``, 15 of 16 items, the same message
     - 16 of 16

On the RTL before the mend, 5 of the 28 tries read 0x2000 at 8.5106 ns and 5 at 8.0 ns (the bench alone). The 1.0 sources of commit ``c9cb156``, with the run's cases written by their own model, fail it in the same 5 and 5 tries. The other runs' cases are written byte for byte as before.

Mutants
-------

On the mended sources the sign-off's mutant check (``--only mutants``, 294 s at 6 jobs) catches 26 of 30 and 20 of 20, with the four survivors of the earlier draws (FFT0's gate test enable inverted, bit 0 of a mixer product, the datapath reset's bypass select, the tune engine's capture without its reset). On the low-power copy it catches 25 of 30 and 19 of 20, with the same five survivors 8, 12, 18, 24 and 29 as at ``c2204cb``, so the pending row of both low-power levels stands as it was.

First whole run of ``341fb42``
------------------------------

``make signoff`` in a clean checkout of commit ``341fb42`` was started at 09:05. Every level's netlist is new (the compact die's and the low-power level's synthesis gave 47,579 cells, against 47,411 at ``c2204cb``), so every layout is new. The compact die's routing stage stopped at its last fixes, which named a hold buffer of the ``c2204cb`` layout: "ECO: no instance hold18747 of sg13g2_buf_1 in this layout". The other three layouts finished (flow: slow setup 0.168 ns and fast hold 0.103 ns for the low-power level, 0.177 and 0.104 ns for 125 MHz), and the 125 MHz level's sign-off ended ``SIGNOFF PASS`` (setup 0.174 ns, hold 0.081 ns, 75.38 mW) before the run was stopped at 10:22 for the compact die's fix; the low-power level's sign-off was then at its DRC.

Compact die
-----------

The compact die was laid out again at 8 threads with the swap list empty and the five delay cells in front of packet bits 80, 87, 91, 99 and 101 kept (829 s from synthesis to GDS; the flow read slow setup 0.219 ns and fast hold 0.040 ns). The sign-off's ``power``, ``slack``, ``electrical`` and ``clocks`` checks on that layout alone (``--only``, 652 s at 6 jobs) passed: power 49.455 mW against 50.0 mW, slack 63 of 63 with setup 0.203 ns and hold 0.0039 ns, electrical 28 of 28, clocks 33 of 33. The thinnest hold runs from ``u_mbist.bist_en[5]`` to FFT0's read register (``u_tune.u_fft0.dout[19]``) at the fast corner in every mode; the next is 0.025 ns, from ``u_up_link.record[50]`` to ``packet[33]``. Commit ``105ef4f`` empties the swap list; the swap of the ``c2204cb`` layout stays in the stage's comment and runs at that commit.

Whole run of ``105ef4f``
------------------------

``make signoff`` in a clean checkout of commit ``105ef4f``, 10:25 to 13:13 (168 minutes, two sign-offs at a time, beside CI), exit 0:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ns)
     - power (mW)
     - final DEF MD5
   * - 117.5 MHz
     - SIGNOFF PASS, 29 checks
     - 0.398 / 0.104
     - 73.72
     - ``b256f3d9``
   * - 125 MHz
     - SIGNOFF PASS, 29 checks
     - 0.174 / 0.081
     - 75.38
     - ``1ee2159a``
   * - low power
     - SIGNOFF OPEN, 28 passed, mutants pending (25 of 30, 19 of 20)
     - 0.130 / 0.095
     - 48.33
     - ``23f97d7d``
   * - compact die
     - SIGNOFF OPEN, 28 passed, mutants pending (25 of 30, 19 of 20)
     - 0.203 / 0.0039
     - 49.45 (limit 50.0)
     - ``b241818f``

The own checks passed on all four layouts (EM worst 33.2%, 36.6%, 26.3% and 37.4% of the allowed). The 117.5, 125 MHz and low-power layouts are byte for byte those of the stopped run of ``341fb42``, and the compact layout that of the trial above. CI from a clean clone of ``105ef4f`` with an empty home passed 30 of 30 steps in 1,148 s beside this run.

.. image:: ../doc/images/stale_c_layout.png
   :width: 400
   :alt: routed compact die of commit 105ef4f (DEF MD5 b241818f)

Whole run of ``f153866`` and its record
---------------------------------------

The whole run of ``105ef4f`` wrote its figures with ``--record`` into the ``runs/signoff.csv`` of its checkout, and that file was not committed, so the commit after it still held the figures of the whole run of ``c2204cb``: 77.79 mW for the 125 MHz level against 75.38 (3.1% off) and 49.47 mW for the low-power level against 48.33 (2.3% off), beyond the 2% of the sign-off's ``record`` check. The checkout and its file were removed afterwards.

``make signoff`` in a clean checkout of commit ``f153866`` (documents only beyond ``105ef4f``), 15:28 to 18:43 (195 minutes, two sign-offs at a time, alone on 15 cores), exit 0, with ``--record``:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ns)
     - power (mW)
     - synthesized cells
     - final DEF MD5
   * - 117.5 MHz
     - SIGNOFF PASS, 29 checks
     - 0.397551 / 0.104347
     - 73.7245
     - 55,476
     - ``b256f3d9``
   * - 125 MHz
     - SIGNOFF PASS, 29 checks
     - 0.174321 / 0.080771
     - 75.3818
     - 55,619
     - ``1ee2159a``
   * - low power
     - SIGNOFF OPEN, 28 passed, mutants pending (25 of 30)
     - 0.13022 / 0.095371
     - 48.3327
     - 47,552
     - ``23f97d7d``
   * - compact die
     - SIGNOFF OPEN, 28 passed, mutants pending (25 of 30)
     - 0.203425 / 0.003924
     - 49.4546 (limit 50.0)
     - 47,552
     - ``b241818f``

The four final DEFs are byte for byte those of the whole run of ``105ef4f``, and every figure of the four reports equals that run's; only the bench's simulation time differs. Every check's items are the same, and the own checks passed on all four layouts with the same EM and IR figures. The layout pictures made from the new DEFs equal ``doc/images/stale_layout.png`` and ``stale_c_layout.png`` byte for byte. The mutant check, tried again in this run, gave the same 25 of 30 on both low-power levels.

The run rewrote 24 rows of ``runs/signoff.csv``, six for each level (cell area, hold and setup slack, power, synthesized cells, wire length), and the commit after ``f153866`` holds that file as the run wrote it. The rows of ``vidin_bpm_eco1`` are not written by this run and stay as they were. With that file, ``signoff run signoff/vidin_bpm_125.toml --only power,slack,record`` on the same build, without ``--record`` (482 s at 6 jobs), passed its ``record`` check, 5 of 5 figures within bounds (power 75.382 mW, setup 0.17432 ns, hold 0.080771 ns).
