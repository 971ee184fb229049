#!/bin/bash
# Memory BIST log fill with stuck bit lines
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/own_lib.sh

sources_arg=${1:?usage: bist_log_fill.sh RTL_LIST_OR_DESIGN_JSON}
work=$own_build/bist_log_fill
faults=$work/faults.txt
watch=$work/log_watch.sv
mask=101
sim_seconds=${SIM_SECONDS:-300}
mkdir -p "$work"
rm -f "$work/run.log" "$own_build/bist_log_fill.log"

# List the RTL, from a design description or from a file of one source a line
read_sources() {
  "$python" - "$1" <<'PY'
import json
import sys

path = sys.argv[1]
if path.endswith(".json"):
    names = json.load(open(path))["files"]
else:
    names = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
if not names:
    sys.exit(f"no sources in {path}")
print("\n".join(names))
PY
}

# Stuck-at-1 fails every read of elements 1, 3 and 5 on the solid background
# and stuck-at-0 every read of elements 2 and 4, so failures come back to back
# for whole elements. The checkerboard adds pairs of failing reads.
cat > "$faults" <<'EOF'
# run macro address bit value address-mask
0 0 000 31 1 000
0 8 000 63 0 000
EOF

# The watch is bound into mbist, so it runs on the RTL only.
cat > "$watch" <<'EOF'
module bist_log_watch (
  input logic       clk,
  input logic       busy,
  input logic       done,
  input logic       stall,
  input logic [2:0] log_count
);

  int busy_cycles = 0;
  int full_cycles = 0;
  int stall_cycles = 0;
  int most = 0;

  always @(posedge clk) begin
    if (busy) begin
      busy_cycles++;
      full_cycles += log_count >= 3'd4;
      stall_cycles += stall;
      most = log_count > most ? log_count : most;
    end
    if (done) begin
      $display("BIST LOG %0d busy cycles, full %0d, stalled %0d, most %0d entries", busy_cycles, full_cycles,
               stall_cycles, most);
      busy_cycles = 0;
      full_cycles = 0;
      stall_cycles = 0;
      most = 0;
    end
  end

endmodule

bind mbist bist_log_watch u_log_watch (.clk(gclk), .busy(busy), .done(done), .stall(stall), .log_count(log_count));
EOF

run_checks() {
  local failed=0 listing pattern
  if ! need_files "$sources_arg" || ! listing=$(read_sources "$sources_arg"); then
    echo "bist log fill FAIL"
    return 1
  fi
  mapfile -t sources <<< "$listing"
  if ! need_files "${sources[@]}" "${rtl_models[@]}" tb/bench_pkg.sv tests/bist_faults_tb.sv tests/bist_faults.py; then
    echo "bist log fill FAIL"
    return 1
  fi

  # Run COEF and RAW1 once, each with one bit stuck in every word
  echo "bist log fill: ${#sources[@]} sources from $sources_arg, BIST_MASK $mask, log in $work/run.log"
  grep -v '^#' "$faults" | sed 's/^/bist log fill: fault /'
  simulate bist_faults_tb "$work/run.log" "${rtl_models[@]}" tb/bench_pkg.sv "${sources[@]}" \
    tests/bist_faults_tb.sv "$watch" +runs=1 +mask=$mask +faults=$faults &
  follow "$work/run.log" '^bist: run' $! || failed=1

  # Judge every log packet, the done count and the result registers
  "$python" tests/bist_faults.py "$faults" "$work/run.log" --runs 1 || failed=1

  # Report how long the log stayed full
  pattern='^BIST LOG ([0-9]+) busy cycles, full ([0-9]+), stalled ([0-9]+), most ([0-9]+) entries'
  if [ "$(grep -cE "$pattern" "$work/run.log" 2> /dev/null)" != 1 ]; then
    echo "FAIL no single log watch line in $work/run.log"
    failed=1
  elif [[ $(grep -E "$pattern" "$work/run.log") =~ $pattern ]]; then
    echo "bist log fill: log full for ${BASH_REMATCH[2]} of ${BASH_REMATCH[1]} busy cycles," \
      "sequence stalled for ${BASH_REMATCH[3]}, at most ${BASH_REMATCH[4]} entries"
    if [ "${BASH_REMATCH[2]}" -eq 0 ]; then
      echo "FAIL the log never filled, so no failure could have been lost"
      failed=1
    fi
  fi

  took "bist log fill"
  if [ "$failed" -ne 0 ]; then
    echo "bist log fill FAIL"
    return 1
  fi
  echo "bist log fill PASS"
}

run_checks 2>&1 | tee "$own_build/bist_log_fill.log"
exit "${PIPESTATUS[0]}"
