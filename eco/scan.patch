--- a/tests/scan_chains.py
+++ b/tests/scan_chains.py
@@ -8,7 +8,8 @@
 
 CHAIN_CLOCKS = ["core_clk"] * 6 + ["adc_clk", "dn_clk"]
 MIN_COMPARED = 64
-# Spare cells for metal-only changes, whose flip-flops stay out of the chains
+# Spare cells for metal-only changes. A spare flip-flop that a change took is
+# chained and checked like any other; an unused one stays out of the chains.
 SPARE_PREFIX = "spare_"
 
 
@@ -100,9 +101,32 @@
         return "input_pad"
     if cell.startswith("sg13g2_sdf"):
         return "scan_flop"
+    if cell in ("sg13g2_tielo", "sg13g2_tiehi"):
+        return "tie"
     return "other"
 
 
+def on_tie(net, instances, drivers):
+    if net in ("1'b0", "1'b1"):
+        return True
+    return net in drivers and cell_kind(instances[drivers[net][0]][0]) == "tie"
+
+
+def used_spares(spares, instances, drivers, chained):
+    """Spare flip-flops that a change took: those in a chain, and those whose D
+    or RESET_B is off the tie nets. Each maps to the reasons."""
+    used = {}
+    for name in spares:
+        pins = instances[name][1]
+        reasons = ["in a chain"] if name in chained else []
+        for pin in ("D", "RESET_B"):
+            if not on_tie(pins.get(pin), instances, drivers):
+                reasons.append(f"{pin} on {pins.get(pin) or 'no net'}")
+        if reasons:
+            used[name] = reasons
+    return used
+
+
 def trace_clock(flop, instances, drivers):
     """Follow a flip-flop's clock back to its pad: the port, and whether it is inverted."""
     net = instances[flop][1].get("CLK")
@@ -207,7 +231,10 @@
                        "edges": edges, "inverted": inverted})
     flops = [name for name, (cell, _pins) in instances.items() if cell_kind(cell) == "scan_flop"]
     spares = sorted(name for name in flops if name.startswith(SPARE_PREFIX))
-    return chains, len(flops) - len(spares), spares
+    chained = {flop for item in chains for flop in item["flops"]}
+    used = used_spares(spares, instances, drivers, chained)
+    unused = [name for name in spares if name not in used]
+    return chains, len(flops) - len(unused), unused, used
 
 
 def shift_cycles(edges):
@@ -243,7 +270,7 @@
 
 
 def command_chains(args):
-    chains, flop_count, spares = find_chains(args.netlist, args.models)
+    chains, flop_count, unused, used = find_chains(args.netlist, args.models)
     failed = False
     order = read_order(args.order) if args.order else None
     total = 0
@@ -273,27 +300,31 @@
             else:
                 line += "; agrees with the chain list"
         print(line)
-        chained_spares = [flop for flop in item["flops"] if flop.startswith(SPARE_PREFIX)]
-        if chained_spares:
-            print(f"FAIL chain {chain} holds spare flip-flops: {' '.join(chained_spares[:3])}")
-            failed = True
+        item["spares"] = [(position, flop) for position, flop in enumerate(item["flops"]) if flop in used]
+        for position, flop in item["spares"]:
+            print(f"chain {chain} holds used spare {flop} at position {position}")
     if order is not None and sorted(order) != list(range(8)):
         print(f"FAIL chain list names chains {sorted(order)}")
         failed = True
-    chained = total - sum(1 for item in chains for flop in item["flops"] if flop.startswith(SPARE_PREFIX))
-    if chained != flop_count:
-        print(f"FAIL chains hold {chained} of {flop_count} scan flip-flops that are not spares")
+    in_chains = {flop for item in chains for flop in item["flops"]}
+    for flop, reasons in sorted(used.items()):
+        print(f"used spare {flop}: {', '.join(reasons)}")
+        if flop not in in_chains:
+            print(f"FAIL used spare {flop} is in no chain")
+            failed = True
+    if total != flop_count:
+        print(f"FAIL chains hold {total} of {flop_count} scan flip-flops that are not unused spares")
         failed = True
     else:
-        print(f"chains hold all {flop_count} scan flip-flops that are not spares")
-    in_chains = {flop for item in chains for flop in item["flops"]}
-    outside = [flop for flop in spares if flop not in in_chains]
-    if outside:
-        print(f"spare flip-flops outside the chains: {len(outside)}, named {SPARE_PREFIX}*")
+        print(f"chains hold all {flop_count} scan flip-flops that are not unused spares, "
+              f"{len(used)} of them used spares")
+    if unused:
+        print(f"unused spare flip-flops outside the chains: {len(unused)}, named {SPARE_PREFIX}*")
     with open(args.json, "w") as handle:
         json.dump([{key: item[key] for key in ("chain", "clock", "expected_cycles", "nominal_cycles", "late_falls",
                                                "inverted")}
-                   | {"length": len(item["flops"])} for item in chains], handle, indent=1)
+                   | {"length": len(item["flops"]), "spares": [flop for _position, flop in item["spares"]]}
+                   for item in chains], handle, indent=1)
     return 1 if failed else 0
 
 
@@ -326,8 +357,9 @@
                    if seen[delay:] == pattern[:cycles - delay]]
         nominal = item["nominal_cycles"]
         if matches == [expected] and expected == nominal:
+            spares = f", with used spare {' '.join(item['spares'])}" if item["spares"] else ""
             print(f"chain {chain}: {cycles - expected} pattern bits out after exactly {expected} cycles, "
-                  f"length {item['length']}")
+                  f"length {item['length']}{spares}")
             continue
         failed = True
         if matches == [expected]:
--- a/tests/scan_capture.py
+++ b/tests/scan_capture.py
@@ -133,7 +133,7 @@
 class Netlist:
     """Zero-delay three-valued model of the netlist's flip-flops, clock gates and logic."""
 
-    def __init__(self, netlist, models, liberty):
+    def __init__(self, netlist, models, liberty, used_spares=()):
         outputs = scan_chains.cell_directions(models)
         self.instances, self.drivers, self.loads = scan_chains.read_netlist(netlist, outputs)
         self.liberty = Liberty(liberty)
@@ -147,7 +147,7 @@
         sram_outputs = self.sram_outputs(netlist)
         for name, (cell, pins) in self.instances.items():
             kind = scan_chains.cell_kind(cell)
-            if kind == "scan_flop" and name.startswith(scan_chains.SPARE_PREFIX):
+            if kind == "scan_flop" and name.startswith(scan_chains.SPARE_PREFIX) and name not in used_spares:
                 self.spares.append(name)
             elif kind == "scan_flop":
                 self.flops.append(name)
@@ -407,12 +407,15 @@
     for clock in ("core_clk", "adc_clk", "dn_clk"):
         inputs[clock] = 0
     print(f"scan capture: reference from {args.reference}")
-    model = Netlist(args.reference, args.models, args.liberty)
-    chains = scan_chains.find_chains(args.reference, args.models)[0]
+    chains, _count, _unused, used = scan_chains.find_chains(args.reference, args.models)
+    model = Netlist(args.reference, args.models, args.liberty, used)
     print(f"scan capture: {len(model.flops)} flip-flops, {len(model.gates)} clock gates, "
           f"{len(model.unknown_sources)} SRAM outputs taken as unknown")
+    if used:
+        print(f"scan capture: used spare flip-flops taken as registers: {' '.join(sorted(used))}")
     if model.spares:
-        print(f"scan capture: {len(model.spares)} spare flip-flops, named {scan_chains.SPARE_PREFIX}*, left out")
+        print(f"scan capture: {len(model.spares)} unused spare flip-flops, named {scan_chains.SPARE_PREFIX}*, "
+              f"left out")
     failed = False
     if model.undriven:
         print(f"FAIL nets read but not driven: {len(model.undriven)}, such as {' '.join(model.undriven[:3])}")
--- a/tests/scan_shift.sh
+++ b/tests/scan_shift.sh
@@ -92,7 +92,7 @@
   if [ -n "${OWN_DEF:-}" ] && [ -f "$OWN_DEF" ]; then
     echo "layout md5 $(md5sum < "$OWN_DEF" | cut -d' ' -f1), written $(date -u -r "$OWN_DEF" '+%Y-%m-%d %H:%M UTC')"
   fi
-  summary='^(FAIL|chains hold|scan shift: [0-9]+ of|chain [0-9]+: [0-9]+ flip-flops|scan capture: [0-9]+|scan shift (took|PASS|FAIL))'
+  summary='^(FAIL|chains hold|(un)?used spare|chain [0-9]+ holds used spare|scan shift: [0-9]+ of|chain [0-9]+: [0-9]+ (flip-flops|pattern bits)|scan capture: ([0-9]+|used spare)|scan shift (took|PASS|FAIL))'
   grep -E "$summary" "$own_build/scan_shift.log"
 } > "$own_build/scan_shift_excerpt.txt"
 exit "$status"
--- a/tests/scan_shift_selftest.sh
+++ b/tests/scan_shift_selftest.sh
@@ -43,11 +43,11 @@
 # Drop one flip-flop of that chain from the chain list
 awk -v chain="$target" '$1 == chain && !dropped && ++seen == 3 { dropped = 1; next } { print }' "$chain_list" > "$work/short_list.txt"
 
-# Give the middle flip-flop of that chain a spare's name, and add a copy of it
-# outside every chain under a name that is not a spare's
-"$python" - "$netlist" "$chain_list" "$target" "$work/spare_in_chain.v" "$work/spare_list.txt" "$work/unchained.v" <<'PY' || exit 1
+# Copy the middle flip-flop of that chain outside every chain under a name
+# that is not a spare's
+"$python" - "$netlist" "$chain_list" "$target" "$work/unchained.v" <<'PY' || exit 1
 import re, sys
-netlist, chain_list, target, spare_netlist, spare_list, unchained_netlist = sys.argv[1:]
+netlist, chain_list, target, unchained_netlist = sys.argv[1:]
 lines = open(chain_list).read().splitlines()
 names = [line.split()[1].replace("\\", "") for line in lines if line.split()[:1] == [target]]
 name = names[len(names) // 2]
@@ -57,33 +57,69 @@
     sys.exit(f"no instance {name}")
 start = match.start()
 end = text.index(";", start)
-renamed = "spare_sdff_selftest" + text[match.end() - 1:end] if match.group(0).endswith("(") else "spare_sdff_selftest " + text[match.end():end]
-open(spare_netlist, "w").write(text[:start] + renamed + text[end:])
-with open(spare_list, "w") as handle:
-    for line in lines:
-        fields = line.split()
-        handle.write(f"{target} spare_sdff_selftest\n" if fields[:1] == [target] and fields[1].replace("\\", "") == name else line + "\n")
 statement_start = text.rindex(";", 0, start) + 1
 copy, count = re.subn(r"\.Q\([^)]*\)", ".Q()", text[statement_start:end])
 if count != 1:
     sys.exit(f"no single Q pin on {name}")
 copy = copy.replace(match.group(0), "selftest_unchained_flop " if match.group(0).startswith("\\") else "selftest_unchained_flop (", 1)
 open(unchained_netlist, "w").write(text[:end + 1] + copy + ";" + text[end + 1:])
-print(f"selftest: {name} of chain {target} named as a spare, and copied outside the chains")
+print(f"selftest: {name} of chain {target} copied outside the chains")
 PY
 
+# Move the D input of one unused spare flip-flop, and the RESET_B of another,
+# off the tie nets onto nets of that chain's middle flip-flop. Both spares are
+# then used, but no chain holds them.
+spares=$("$python" - "$netlist" "$chain_list" "$target" "$work/spare_d.v" "$work/spare_reset.v" <<'PY'
+import re, sys
+netlist, chain_list, target, d_netlist, reset_netlist = sys.argv[1:]
+text = open(netlist).read()
+ties = set(re.findall(r"\.L_(?:LO|HI)\(\s*(\\\S+ |[^()\s]+)\s*\)", text))
+statements = {}
+for match in re.finditer(r"\bsg13g2_sdf\w+\s+(\\\S+ |\w+)\s*\((.*?)\);", text, re.S):
+    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)", match.group(2)))
+    statements[match.group(1).strip().lstrip("\\")] = (match.start(), match.end(), pins)
+chained = {line.split()[1].replace("\\", "") for line in open(chain_list) if line.split()}
+unused = sorted(name for name, (_start, _end, pins) in statements.items()
+                if name.startswith("spare_") and name not in chained
+                and pins.get("D") in ties and pins.get("RESET_B") in ties)
+if len(unused) < 2:
+    sys.exit("fewer than two unused spare flip-flops")
+names = [line.split()[1].replace("\\", "") for line in open(chain_list) if line.split()[:1] == [target]]
+middle = names[len(names) // 2]
+reset = next((statements[name][2]["RESET_B"] for name in names[len(names) // 2:]
+              if statements[name][2].get("RESET_B") not in ties), None)
+if reset is None:
+    sys.exit(f"no flip-flop of chain {target} after {middle} has a reset net")
+
+def move(spare, pin, net, out):
+    start, end, _pins = statements[spare]
+    net += " " if net.startswith("\\") else ""
+    statement, count = re.subn(r"\." + pin + r"\([^)]*\)", lambda _match: f".{pin}({net})", text[start:end])
+    if count != 1:
+        sys.exit(f"no single {pin} pin on {spare}")
+    open(out, "w").write(text[:start] + statement + text[end:])
+
+move(unused[0], "D", statements[middle][2]["D"], d_netlist)
+move(unused[1], "RESET_B", reset, reset_netlist)
+print(unused[0], unused[1])
+PY
+) || { echo "scan shift selftest FAIL: no spare flip-flops to use"; exit 1; }
+read -r spare_d spare_reset <<< "$spares"
+echo "selftest: $spare_d takes its D from chain $target, and $spare_reset its RESET_B"
+
 # Pick a compared flip-flop whose D input comes straight from an inverter.
 # Turn that inverter into a buffer in the reference only, tie the same
-# flip-flop's SCE high in a copy of the netlist, and leave its D open in another.
+# flip-flop's SCE high in a copy of the netlist, leave its D open in another,
+# and drive that D from the output of the unused spare in a third.
 if ! grep -q '^scan shift PASS' "$work/baseline.log"; then
   grep -E '^(FAIL|scan shift)' "$work/baseline.log"
   echo "scan shift selftest FAIL: the netlist as it is fails, so a broken capture cannot be told apart"
   exit 1
 fi
 capture=$("$python" - "$netlist" "$work/baseline/scan_shift/capture.json" "$work/inverter.v" \
-    "$work/capture_scan_enable.v" "$work/floating.v" <<'PY'
+    "$work/capture_scan_enable.v" "$work/floating.v" "$spare_d" "$work/spare_output.v" <<'PY'
 import json, re, sys
-netlist, records, inverter_netlist, scan_enable_netlist, floating_netlist = sys.argv[1:]
+netlist, records, inverter_netlist, scan_enable_netlist, floating_netlist, spare, spare_netlist = sys.argv[1:]
 text = open(netlist).read()
 
 def statement(name):
@@ -115,6 +151,16 @@
     open(scan_enable_netlist, "w").write(text[:start] + flop + text[end:])
     flop = text[start:end].replace(pin.group(0), ".D(selftest_floating)", 1)
     open(floating_netlist, "w").write(text[:start] + flop + text[end:])
+    spare_start, spare_end = statement(spare)
+    output, count = re.subn(r"\.Q\([^)]*\)", ".Q(selftest_spare_out)", text[spare_start:spare_end])
+    if count == 0:
+        output = re.sub(r"\(", "(.Q(selftest_spare_out),\n    ", output, count=1)
+    flop = text[start:end].replace(pin.group(0), ".D(selftest_spare_out)", 1)
+    edits = sorted([(start, end, flop), (spare_start, spare_end, output)], reverse=True)
+    edited = text
+    for edit_start, edit_end, replacement in edits:
+        edited = edited[:edit_start] + replacement + edited[edit_end:]
+    open(spare_netlist, "w").write(edited)
     print(record["chain"], record["position"], record["flop"])
     break
 else:
@@ -141,14 +187,18 @@
 
 expect_fail scan_enable "^FAIL chain $target: pattern not seen" "$work/scan_enable.v" "$chain_list"
 expect_fail chain_list "^FAIL chain $target: the chain list has" "$netlist" "$work/short_list.txt"
-expect_fail spare_in_chain "^FAIL chain $target holds spare flip-flops" "$work/spare_in_chain.v" "$work/spare_list.txt"
-expect_fail unchained "^FAIL chains hold [0-9]+ of [0-9]+ scan flip-flops that are not spares" "$work/unchained.v" "$chain_list"
+expect_fail unchained "^FAIL chains hold [0-9]+ of [0-9]+ scan flip-flops that are not unused spares" \
+  "$work/unchained.v" "$chain_list"
+expect_fail spare_d "^FAIL used spare $spare_d is in no chain" "$work/spare_d.v" "$chain_list"
+expect_fail spare_reset "^FAIL used spare $spare_reset is in no chain" "$work/spare_reset.v" "$chain_list"
 expect_fail capture_reference "^FAIL chain $capture_chain position $capture_position: " \
   "$netlist" "$chain_list" "$work/inverter.v"
 expect_fail capture_scan_enable "^FAIL .* takes its scan input at the .* of the capture" \
   "$work/capture_scan_enable.v" "$chain_list"
 expect_fail floating "^FAIL nets read but not driven: 1, such as selftest_floating" \
   "$work/floating.v" "$chain_list"
+expect_fail spare_output "^FAIL nets read but not driven: 1, such as selftest_spare_out" \
+  "$work/spare_output.v" "$chain_list"
 
 if [ $failed -ne 0 ]; then
   echo "scan shift selftest FAIL"
--- a/tests/own_lib.sh
+++ b/tests/own_lib.sh
@@ -1,6 +1,8 @@
 # Settings shared by the own checks
 
 python=${PYTHON:-/usr/bin/python3}
+# the project's root, where the hooks are; a patched copy of the scripts runs elsewhere
+project_root=${PROJECT_ROOT:-.}
 own_build=${OWN_BUILD:-build/own}
 sim_seconds=${SIM_SECONDS:-900}
 kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
@@ -37,7 +39,7 @@
 # Run the simulation hook under a time limit
 simulate() {
   local status
-  timeout "$sim_seconds" tools/simulate.sh "$@"
+  timeout "$sim_seconds" "$project_root/tools/simulate.sh" "$@"
   status=$?
   if [ $status -eq 124 ]; then
     echo "simulation stopped after $sim_seconds s"
--- a/tests/xcheck.sh
+++ b/tests/xcheck.sh
@@ -16,10 +16,12 @@
 failed=0
 mkdir -p "$work"
 
-# Take the RTL list from design.json, with any replacement of the same file name
+# Take the RTL list from design.json, whose paths start at the project's root,
+# with any replacement of the same file name
 rtl=$("$python" -c '
 import json, os, sys
-files = json.load(open("design.json"))["files"]
+files = [os.path.normpath(os.path.join(os.environ.get("PROJECT_ROOT", "."), path))
+         for path in json.load(open("design.json"))["files"]]
 replacements = {os.path.basename(path): path for path in sys.argv[1:]}
 unused = set(replacements) - {os.path.basename(path) for path in files}
 if not files or unused:
