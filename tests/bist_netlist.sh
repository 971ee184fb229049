#!/bin/bash
# Memory BIST on a netlist, with faults injected through the SRAM model
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/own_lib.sh

netlist=${1:?usage: bist_netlist.sh NETLIST}
work=$own_build/bist_netlist
# COEF, bit 13 of address 0x93 stuck at 1: the checkerboard holds a 1 there
macro=${BIST_MACRO:-0}
fault_addr=${BIST_FAULT_ADDR:-147}
fault_bit=${BIST_FAULT_BIT:-13}
fault_value=${BIST_FAULT_VALUE:-1}
bench=(tb/bench_pkg.sv tb/adc_source.sv tb/dn_source.sv tb/up_monitor.sv tb/vidin_bpm_tb.sv)
failed=0
mkdir -p "$work"
rm -f "$work/fault.log" "$work/chip_bench.log"

if ! need_files "$netlist" "${netlist_models[@]}" "${bench[@]}" tests/bist_netlist_tb.sv tests/cases/bist/ops.hex; then
  echo "bist netlist FAIL"
  exit 1
fi

# One macro alone, its log packets checked against the stuck cell
echo "bist netlist: macro $macro, bit $fault_bit of address $fault_addr stuck at $fault_value, log in $work/fault.log"
simulate --netlist bist_netlist_tb "$work/fault.log" "${netlist_models[@]}" tb/bench_pkg.sv "$netlist" \
  tests/bist_netlist_tb.sv +sram_init=x +macro=$macro +fault_addr=$fault_addr +fault_bit=$fault_bit \
  +fault_value=$fault_value || failed=1
grep '^bist:' "$work/fault.log" 2>/dev/null
if grep -q '^BIST NETLIST PASS' "$work/fault.log" 2>/dev/null && ! grep -q '^BIST NETLIST FAIL' "$work/fault.log"; then
  echo "bist netlist: the stuck cell is logged with its macro, address and bit"
else
  echo "bist netlist: the stuck cell is not logged as injected"
  failed=1
fi

# The chip testbench's BIST run: every macro clean, then four faults in four macros
echo "bist netlist: chip testbench, run bist, log in $work/chip_bench.log"
simulate --netlist vidin_bpm_tb "$work/chip_bench.log" "${netlist_models[@]}" "$netlist" "${bench[@]}" \
  +test=bist || failed=1
grep -E '^bench: (BIST done|stuck)|^BENCH FAIL' "$work/chip_bench.log" 2>/dev/null | head -20
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/chip_bench.log" 2>/dev/null | tail -n 1)
if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/chip_bench.log"; then
  echo "bist netlist: chip testbench passed"
else
  echo "bist netlist: chip testbench failed"
  failed=1
fi

took "bist netlist"
if [ "$failed" -ne 0 ]; then
  echo "bist netlist FAIL"
  exit 1
fi
echo "bist netlist PASS"
