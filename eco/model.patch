--- a/model/bpm_model.py
+++ b/model/bpm_model.py
@@ -2,6 +2,7 @@
 # Vidin-BPM reference model
 
 import argparse
+import bisect
 import math
 import os
 import random
@@ -432,6 +433,8 @@
     "DN_ERRORS": 0x0010, "BIST_FAILS": 0x0011,
 }
 RUN, DP_RESET, ADC_RESET, RECORDS_ON, TUNE_ON = 1, 2, 4, 8, 16
+ADC_OVERRANGE = 1 << 14
+CHIP_ID = 0x56420002
 CMD_TRIGGER, ARM_TRK, ARM_RAW, DUMP_TRK, DUMP_RAW, BIST_START, DISCARD = 1, 2, 4, 8, 16, 32, 64
 IDLE, ARMED, TRIGGERED, FROZEN = 0, 1, 2, 3
 
@@ -552,6 +555,7 @@
             "TUNE_RESULT": 0, "DN_ERRORS": 0, "BIST_FAILS": 0,
         }
         self.sticky = 0
+        self.overrange_taken = []
         self.coef = [None] * 256
         self.state = "stopped"
         self.records = []
@@ -595,6 +599,9 @@
         word = self.words[k]
         marker = word >> 58 & 1
         trigger = word >> 59 & 1
+        if word >> 56 & 3:
+            self.sticky |= ADC_OVERRANGE
+            self.overrange_taken.append(k)
         self.raw.write(k, trigger and self.reg["TRIG_CONFIG"] & 1, self.reg["RAW_POST"])
         if self.state == "wait":
             if not marker:
@@ -695,7 +702,7 @@
 
     def read(self, address):
         if address == 0x0000:
-            return 0x56420001
+            return CHIP_ID
         if address == 0x0002:
             return self.status()
         if address == 0x000F:
@@ -743,7 +750,7 @@
                     self.frame = None
             return None
         if address == 0x0002:
-            self.sticky &= ~(data & 0xF)
+            self.sticky &= ~(data & (0xF | ADC_OVERRANGE))
             return None
         if address in (0x0003, 0x0004, 0x0005) or 0x1000 <= address <= 0x10FF:
             if running or self.bist_busy:
@@ -863,6 +870,7 @@
     "WAIT_RECORD": 0x05, "WAIT_READS": 0x06, "EXPECT_DUMP": 0x08,
     "WAIT_DUMPS": 0x09, "WAIT_TUNES": 0x0A, "WAIT_BIST": 0x0B, "FAULT": 0x0C,
     "CLEAR_FAULTS": 0x0D, "PIN_RESET": 0x0F, "CORE_CLOCK": 0x10, "TEST_MODE": 0x11, "NOTE": 0x13,
+    "PAIRS": 0x14,
 }
 CORE_STOP, CORE_RUN, CORE_PULSE = 0, 1, 2
 SAMPLE_NS = 21.2766
@@ -894,6 +902,7 @@
         self.core_held = False
         self.held = []
         self.command_free = 0.0
+        self.overrange_points = []
 
     def op(self, name, a=0, b=0, m=0, c=0, ref=None):
         entry = {"op": OP[name], "a": a, "b": b, "m": m, "c": c, "ref": ref}
@@ -1008,24 +1017,33 @@
             else:
                 self.actions.append(action)
 
-    def send(self, command, address, data, bad_crc=False, dropped=False):
+    def send(self, command, address, data, bad_crc=False, dropped=False, near=False):
         nibbles = packet_nibbles(command, address, data, bad_crc)
         self.op("SEND", a=int(bad_crc), c=command << 48 | address << 32 | data)
-        self.queue_nibbles(nibbles, dropped)
+        self.queue_nibbles(nibbles, dropped, {"near": True} if near else None)
 
-    def write(self, name_or_address, data):
+    def write(self, name_or_address, data, near=False):
+        # near: a STATUS clear that may meet an over-range sample on purpose
         address = REG.get(name_or_address, name_or_address)
         if address == 0x0001:
             self.records_on = bool(data & RECORDS_ON)
         if address == 0x0003:
             self.turn_length = data
-        self.send(0x01, address, data)
+        self.send(0x01, address, data, near=near)
 
-    def read(self, name_or_address, mask=0xFFFFFFFF):
+    def read(self, name_or_address, mask=0xFFFFFFFF, pair=False):
+        # A pair read of STATUS takes neither bit 14 nor bit 2 from the model,
+        # which cannot tell on which side of a close clear their sample falls.
+        # The bench checks that the two bits are equal instead.
         address = REG.get(name_or_address, name_or_address)
-        entry = self.op("READ", m=mask, c=0x02 << 48 | address << 32)
+        entry = self.op("READ", a=int(pair), m=mask & ~(ADC_OVERRANGE | 4) if pair else mask,
+                        c=0x02 << 48 | address << 32)
         self.send_read_nibbles(address, entry)
 
+    def pairs(self):
+        # the pair reads since the last check must show both values
+        self.op("PAIRS")
+
     def send_read_nibbles(self, address, entry):
         self.queue_nibbles(packet_nibbles(0x02, address, 0), read_entry=entry)
 
@@ -1098,6 +1116,7 @@
                 chip.sample(k)
         if pointer < len(order):
             raise ModelError(f"{self.name}: actions after the end of the stimulus")
+        self.check_overrange(chip)
         self.chip = chip
 
     def apply(self, chip, k, eff, kind, payload, slack, extra, fault_slots, marker_samples):
@@ -1115,6 +1134,7 @@
             for name in ("records", "tunes", "bist_packets", "dumps", "faults"):
                 setattr(fresh, name, getattr(chip, name))
             fresh.true_range = chip.true_range
+            self.check_overrange(chip)
             if chip.state != "stopped":
                 self.mark_optional(chip, k, 0)
             chip.__dict__.update(fresh.__dict__)
@@ -1140,6 +1160,11 @@
         if command == 0x02:
             entry = extra
             entry["b"] = chip.read(address)
+            if address == 0x0002 and entry["a"] & 1:
+                if bool(entry["b"] & ADC_OVERRANGE) != bool(entry["b"] & 4):
+                    raise ModelError(f"{self.name}: pair read at sample {k} sees bits 14 and 2 apart")
+            elif address == 0x0002 and entry["m"] & ADC_OVERRANGE:
+                self.overrange_points.append((eff, slack, "read"))
             return
         if command != 0x01:
             chip.refuse()
@@ -1148,10 +1173,29 @@
             self.check_quiet(chip, k, slack, data, marker_samples)
             if chip.state != "stopped" and (chip.reg["CONTROL"] ^ data) & RECORDS_ON:
                 self.mark_undecided(chip, k, slack)
+        if address == 0x0002 and data & ADC_OVERRANGE and not (extra and extra.get("near")):
+            self.overrange_points.append((eff, slack, "clear"))
         before_state = chip.state
+        accepting = bool(chip.accepting())
         chip.write(address, data, slack)
         if before_state in ("run", "wait") and chip.state == "stopped":
             self.mark_optional(chip, k, slack)
+        if bool(chip.accepting()) != accepting:
+            self.overrange_points.append((eff, slack, "control"))
+
+    def check_overrange(self, chip):
+        # Over-range samples must keep clear of the reads and clears of bit 14
+        # and of the CONTROL writes that start or stop taking samples, because
+        # the model knows their times only to the slack and the crossing.
+        every = [k for k, word in enumerate(self.words) if word >> 56 & 3]
+        for eff, slack, kind in self.overrange_points:
+            samples = every if kind == "control" else chip.overrange_taken
+            guard = slack + 8
+            index = bisect.bisect_left(samples, eff - guard)
+            if index < len(samples) and samples[index] <= eff + guard:
+                raise ModelError(f"{self.name}: over-range sample {samples[index]} near the {kind} "
+                                 f"at sample {eff:.0f}")
+        self.overrange_points = []
 
     def check_quiet(self, chip, k, slack, data, marker_samples):
         old = chip.reg["CONTROL"]
@@ -2140,7 +2184,129 @@
     return run
 
 
-RUNS = [run_workload, run_tune, run_trigger, run_config, run_turns, run_resets, run_bist, run_history, run_stall]
+def run_overrange(hints=None):
+    rng = random.Random(20)
+    run = Run("overrange", 0xABCDEF1, 3000, 6000, 4000, 0, hints)
+    S, N = 44, 54
+    run.note("reset values")
+    run.read("ID")
+    run.read("STATUS")
+    configure(run, S, N, [0], rng)
+    run.wait_reads()
+    first = run.settle() + 40
+    run.at(first - 40)
+    base = RUN | RECORDS_ON
+    run.write("CONTROL", base)
+    run.stimulus.block(0, 25, [0] * 8)
+
+    # one over-range half at a time, both buses and both edges
+    run.note("traffic")
+    t = 8
+    for flags in (0x04, 0x20, 0x08, 0x10):
+        run.at(first + t * S + 5)
+        run.read("STATUS", 0x4000)
+        run.stimulus.event(first + (t + 1) * S + 17, flags)
+        run.at(first + (t + 2) * S + 5)
+        run.read("STATUS", 0x4000)
+        if flags == 0x04:
+            # kept over turns and by a write of bits 3:0; a refused write
+            # sets bit 1, which the clear of bit 14 leaves
+            run.at(first + (t + 9) * S + 5)
+            run.read("STATUS", 0x400F)
+            run.write("STATUS", 0xF)
+            run.write("TURN_LENGTH", 40)
+            run.read("STATUS", 0x400F)
+            run.at(first + (t + 11) * S + 5)
+            run.write("STATUS", ADC_OVERRANGE)
+            run.read("STATUS", 0x400F)
+            run.write("STATUS", 2)
+            run.read("STATUS", 0x400F)
+            t += 13
+        else:
+            run.write("STATUS", ADC_OVERRANGE)
+            run.read("STATUS", 0x400F)
+            t += 4
+
+    # Flag every sample while the datapath is stopped, then while each reset
+    # holds it with run at 1. None of these words is taken.
+    run.note("not taken")
+    for control in (RECORDS_ON, base | DP_RESET, base | ADC_RESET):
+        run.at(first + t * S + 2)
+        run.write("CONTROL", control)
+        for sample in range(first + t * S + 40, first + (t + 2) * S + 30):
+            run.stimulus.event(sample, 0x3C)
+        run.at(first + (t + 3) * S + 5)
+        run.read("STATUS", 0x4000)
+        t += 4
+
+    # taken again after the release, then kept by each reset alone
+    run.note("resets leave it")
+    run.at(first + t * S + 2)
+    run.write("CONTROL", base)
+    run.stimulus.event(first + (t + 2) * S + 30, 0x04)
+    run.at(first + (t + 3) * S + 5)
+    run.read("STATUS", 0x4000)
+    t += 4
+    for control in (base | DP_RESET, base | ADC_RESET):
+        run.at(first + t * S + 2)
+        run.write("CONTROL", control)
+        run.at(first + (t + 1) * S + 2)
+        run.write("CONTROL", base)
+        run.read("STATUS", 0x4000)
+        t += 3
+    run.at(first + t * S + 2)
+    run.write("CONTROL", RECORDS_ON)
+    run.read("STATUS", 0x4000)
+    run.wait_reads()
+    steady_beam(run, first, t + 2, S, 40, level=3000, seed=20)
+    mark = run.stimulus.markers(first, t + 1, S)
+
+    # Every marker comes 48 samples after the last, so at S = 64 each one
+    # after the first is early. Its sample set raises the marker error and
+    # the over-range flag together, so bits 2 and 14 are set in one cycle,
+    # and one write clears both. Each trial starts the write 1.28 ns earlier
+    # against the flagged set (48 samples are 51 dn_clk periods and 1.28 ns),
+    # and from trial 17 on one sample earlier still, so that the clear walks
+    # from three cycles after the take of the flagged set to two before it.
+    # The bench sees no cycle. It checks that both bits agree after every
+    # trial and that both values come up. A probe of the 1.1 RTL showed the
+    # clear in the take cycle itself in trials 21 to 28.
+    run.note("clear meets set")
+    run.write("TURN_LENGTH", 64)
+    run.wait_reads()
+    start = max(run.settle(), mark + 20)
+    run.at(start)
+    run.write("CONTROL", RUN)
+    run.stimulus.block(start, 25, [0] * 8)
+    mark = start + 40
+    trials = 32
+    for trial in range(trials + 2):
+        run.stimulus.event(mark + 48 * trial, 0x01 | (0 if trial == 0 else (0x04 if trial % 2 else 0x20)))
+    for trial in range(1, trials + 1):
+        lead = 18 if trial <= trials // 2 else 19
+        run.at(mark + 48 * trial - lead)
+        run.write("STATUS", ADC_OVERRANGE | 4, near=True)
+        run.read("STATUS", pair=True)
+    run.wait_reads()
+    run.pairs()
+
+    # the chip reset clears it, and the first access after it reads 0
+    run.note("chip reset")
+    flagged = run.settle(60)
+    run.stimulus.event(flagged, 0x3C)
+    run.at(flagged + 30)
+    run.read("STATUS", 0x4000)
+    run.wait_reads()
+    run.pin_reset()
+    run.read("STATUS")
+    run.read("ID")
+    run.read("CONTROL")
+    run.wait_reads()
+    run.finish()
+    return run
+
+
+RUNS = [run_workload, run_tune, run_trigger, run_config, run_turns, run_resets, run_bist, run_history, run_stall, run_overrange]
 
 
 # self-checks of the arithmetic
