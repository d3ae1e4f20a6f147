#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 OUT_DIR FILE..." >&2
  exit 2
fi
out=$1
shift
timeout_seconds=${FOUR_STATE_TIMEOUT:-1200}
bench=tb/four_state_tb.sv

for file in "$bench" "$@"; do
  if [ ! -f "$file" ]; then
    echo "FOURSTATE FAIL: $file is missing"
    exit 1
  fi
done
mkdir -p "$out"

# COMPILE
# FUNCTIONAL selects the SRAM model without timing checks. Icarus has no $past, so the RTL's
# assertions are left to the Verilator bench.
start=$SECONDS
if ! timeout "$timeout_seconds" iverilog -g2012 -gno-assertions -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" \
    "$bench" "$@" > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/compile.log" | tail -n 20 || true
  echo "FOURSTATE FAIL: iverilog failed, see $out/compile.log"
  exit 1
fi
compile_seconds=$((SECONDS - start))

# RUN
start=$SECONDS
status=0
timeout "$timeout_seconds" vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1 || status=$?
run_seconds=$((SECONDS - start))
grep '^FOURSTATE' "$out/run.log" || true
if [ "$status" -ne 0 ]; then
  echo "FOURSTATE FAIL: vvp exited with $status after $run_seconds s, see $out/run.log"
  exit 1
fi

# Any line but the bench's own and the closing $finish counts as a failure, because it can
# only be an assertion or a simulator complaint.
unexpected=$(grep -v -E '^FOURSTATE (UNKNOWN|ERROR|PASS|FAIL) |\$finish called at' "$out/run.log" || true)
if [ -n "$unexpected" ]; then
  echo "$unexpected" | head -n 10
  echo "FOURSTATE FAIL: unexpected simulator output"
  exit 1
fi
passes=$(grep -c '^FOURSTATE PASS ' "$out/run.log" || true)
if [ "$passes" -ne 1 ] || grep -q -E '^FOURSTATE (UNKNOWN|ERROR|FAIL) ' "$out/run.log"; then
  echo "FOURSTATE FAIL: compile $compile_seconds s, run $run_seconds s"
  exit 1
fi
echo "four-state check passed: compile $compile_seconds s, run $run_seconds s"
