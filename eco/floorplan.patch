--- a/scripts/check_floorplan.sh
+++ b/scripts/check_floorplan.sh
@@ -1,5 +1,5 @@
 #!/bin/bash
-# Floorplan and scan check on a placed DEF
+# Floorplan and scan check on a placed or routed DEF
 set -euo pipefail
 cd "$(dirname "$0")/.."
 
@@ -14,7 +14,7 @@
 export KEEPOUT_UM=300
 export UTIL_MIN_PCT=${UTIL_MIN_PCT:-50}
 export UTIL_MAX_PCT=${UTIL_MAX_PCT:-60}
-export FLOW_SETTINGS=flow/settings.tcl
+export FLOW_SETTINGS=${FLOW_SETTINGS:-flow/settings.tcl}
 
 echo "floorplan check of $def"
 openroad -no_splash -exit scripts/check_floorplan.tcl
--- a/scripts/check_floorplan.tcl
+++ b/scripts/check_floorplan.tcl
@@ -284,6 +284,7 @@
 
 set chains {}
 set chain_problems {}
+set used_spares 0
 set chain_flops 0
 for {set bit 0} {$bit < 8} {incr bit} {
   set mux [$block findInst "u_core/u_scan_port/g_bit\\\[$bit\\\].u_mux"]
@@ -306,6 +307,7 @@
   set length 0
   set order {}
   set head ""
+  set link_inverters 0
   while {$net ne "NULL" && $length < 100000} {
     set driver [driver_of $net]
     if {$driver eq ""} {
@@ -319,6 +321,10 @@
       break
     }
     if {[string match sg13g2_sdf* $master]} {
+      if {$link_inverters % 2} {
+        lappend chain_problems "chain $bit inverts the link into [$inst getName]"
+      }
+      set link_inverters 0
       incr length
       set root [clock_root [$inst findITerm CLK]]
       lappend domains [lindex $root 0]
@@ -326,6 +332,10 @@
       set net [[$inst findITerm SCD] getNet]
     } elseif {[string match *buf* $master] || [string match *dly* $master]} {
       set net [[$inst findITerm A] getNet]
+    } elseif {[string match *inv* $master]} {
+      # the routing stage's repairs put inverter pairs on some links
+      incr link_inverters
+      set net [[$inst findITerm A] getNet]
     } else {
       set head "stopped at $master [$inst getName]"
       break
@@ -347,6 +357,19 @@
       lappend chain_problems "chain $bit ends on synchronizer stage $last"
     }
   }
+  for {set index 0} {$index < [llength $order]} {incr index} {
+    lassign [lindex $order $index] name edge
+    if {![string match spare_* $name]} {
+      continue
+    }
+    foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
+      if {$neighbour >= 0 && $neighbour < [llength $order] && [lindex $order $neighbour 1] != $edge} {
+        lappend chain_problems "chain $bit: $name sits beside [lindex $order $neighbour 0] of the other clock edge"
+      }
+    }
+    incr used_spares
+    puts "INFO chain $bit holds the used spare $name, [expr {$index + 1}] flip-flops from the scan output"
+  }
   lappend chains [list $bit $length $domain_set]
   puts "INFO chain $bit: $length flops, clock [lindex $domain_set 0]"
 }
@@ -367,21 +390,20 @@
 close $handle
 result routing_layers [regexp {MAX_ROUTING_LAYER\s+Metal5} $text] "the flow's top signal layer is Metal5 in $settings"
 set high_wires 0
-foreach net [$block getNets] {
-  if {[$net getSigType] in {POWER GROUND}} {
-    continue
-  }
-  set wire [$net getWire]
-  if {$wire eq "NULL"} {
-    continue
-  }
-  foreach shape [$wire getGeometry] {
-    set layer [$shape getTechLayer]
-    if {$layer ne "NULL" && [string match TopMetal* [$layer getName]]} {
-      incr high_wires
-    }
+# Count top-metal shapes in the DEF's regular nets, where the router's wires
+# stand
+set handle [open [env_or_fail DEF_FILE]]
+set in_nets 0
+while {[gets $handle line] >= 0} {
+  if {[regexp {^NETS } $line]} {
+    set in_nets 1
+  } elseif {[regexp {^END NETS} $line]} {
+    set in_nets 0
+  } elseif {$in_nets && [regexp {TopMetal} $line]} {
+    incr high_wires
   }
 }
+close $handle
 result signal_top_layer [expr {$high_wires == 0}] "$high_wires signal wire shapes above Metal5"
 
 puts "$checks checks, $failures failed"
--- a/scripts/check_floorplan_selftest.sh
+++ b/scripts/check_floorplan_selftest.sh
@@ -1,10 +1,10 @@
 #!/bin/bash
-# Floorplan check against deliberately broken copies of a placed DEF
+# Floorplan check against deliberately broken copies of a placed or routed DEF
 set -uo pipefail
 cd "$(dirname "$0")/.."
 
-def=${1:?usage: check_floorplan_selftest.sh PLACED_DEF}
-work=build/check_floorplan_selftest
+def=${1:?usage: check_floorplan_selftest.sh DEF}
+work=${OWN_BUILD:-build}/check_floorplan_selftest
 mkdir -p "$work"
 failed=0
 
@@ -31,6 +31,69 @@
 awk -v spot="$adc" 'done == 0 && / u_pad_up_clk / { pending = 1 } pending && /PLACED|FIXED/ { sub(/(PLACED|FIXED) \( [0-9-]+ [0-9-]+ \) [A-Z]+/, spot); pending = 0; done = 1 } { print }' "$def" > "$work/pad_side.def"
 expect_fail pad_side pad_sides "$work/pad_side.def"
 
+# give a falling-edge flip-flop of a core_clk chain a spare's name, so that a
+# used spare sits beside flip-flops of the other edge
+sed 's/u_core\.u_up_link\.up_clk\$_DFF_NN0_/spare_selftest_edge/g' "$def" > "$work/spare_edge.def"
+expect_fail spare_edge scan_chains "$work/spare_edge.def"
+
+# Take one inverter out of an inverter pair on a scan link, by moving the
+# scan input from the second inverter's output to the first one's
+if python3 - "$def" "$work/odd_link.def" <<'PY'
+import re
+import sys
+
+source, target = sys.argv[1:]
+text = open(source).read()
+start = text.index("\nNETS ")
+end = text.index("END NETS")
+components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
+masters = dict(re.findall(r"\n\s*- (\S+) (\S+)", components))
+blocks = re.split(r"\n(?=\s*- )", text[start:end])
+drivers = {}
+pins = {}
+for index, block in enumerate(blocks):
+    name = re.match(r"\s*- (\S+)", block)
+    if not name:
+        continue
+    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+ ROUTED")[0])
+    pins[name.group(1)] = (index, connections)
+    for instance, pin in connections:
+        if pin == "Y" and "inv" in masters.get(instance, ""):
+            drivers[name.group(1)] = instance
+inputs = {}
+for net, (index, connections) in pins.items():
+    for instance, pin in connections:
+        if pin == "A" and "inv" in masters.get(instance, ""):
+            inputs[instance] = net
+for net, instance in drivers.items():
+    first = inputs.get(instance)
+    if first not in drivers:
+        continue
+    for flop, pin in pins[net][1]:
+        if pin == "SCD":
+            moved = f"( {flop} SCD )"
+            second_index = pins[net][0]
+            first_index = pins[first][0]
+            blocks[second_index] = blocks[second_index].replace(moved, "", 1)
+            blocks[first_index] = re.sub(r"(\s*- \S+)", lambda match: match.group(1) + " " + moved, blocks[first_index], count=1)
+            open(target, "w").write(text[:start] + "\n".join(blocks) + text[end:])
+            print(f"selftest: {flop} takes its scan input before the second inverter of {net}")
+            sys.exit(0)
+sys.exit(1)
+PY
+then
+  expect_fail odd_link scan_chains "$work/odd_link.def"
+else
+  echo "FAIL selftest odd_link: no scan link with an inverter pair to break"
+  failed=1
+fi
+
+# move one routed signal segment onto TopMetal1, where a routed DEF has wires
+if grep -q ' ROUTED Metal' "$def"; then
+  awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } nets && done == 0 && / ROUTED Metal5 / { sub(/ ROUTED Metal5 /, " ROUTED TopMetal1 "); done = 1 } { print }' "$def" > "$work/top_metal.def"
+  expect_fail top_metal signal_top_layer "$work/top_metal.def"
+fi
+
 if [ $failed -ne 0 ]; then
   echo "floorplan check selftest FAILED"
   exit 1
