#!/bin/bash
# usage: tests/reset_overlap/run.sh [--rtl folder] [--seeds power-ups per WINDOW] [--jobs parallel runs]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
seeds=16
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl folder] [--seeds count] [--jobs count]"; exit 2 ;;
  esac
done
work=${RESET_OVERLAP_BUILD_DIR:-$root/build/reset_overlap}
export TMPDIR=/tmp
run_seconds=150
started=$SECONDS

if [ ! -d "$rtl" ]; then
  echo "reset_overlap: FAIL: no RTL folder $rtl"
  exit 1
fi
rtl=$(cd "$rtl" && pwd)
rm -rf "$work/data" "$work/logs" "$work"/obj_w*
mkdir -p "$work/data" "$work/logs"

# design.json names the files under rtl/, which --rtl replaces
sources=$(python3 - "$root/design.json" "$rtl" <<'PYTHON'
import json, sys
from pathlib import Path
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    path = Path(sys.argv[2]) / Path(name).relative_to("rtl")
    if not path.is_file():
        sys.exit("missing %s" % path)
    print(path)
PYTHON
) || { echo "reset_overlap: FAIL: the RTL file list does not resolve in $rtl"; exit 1; }

# expected words, beside the two builds
python3 "$root/tests/reset_overlap/gen_expected.py" "$work/data" > "$work/logs/gen_expected.log" 2>&1 &
generator=$!

# the clock gate cell has no RTL model, so the shift test's cell models stand in for it
build() {
  local window=$1
  verilator --binary --timing --top-module reset_overlap_tb -GWINDOW="$window" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -CFLAGS -O1 -j 2 -Mdir "$work/obj_w$window" -o sim \
    "$root/tests/reset_overlap/reset_overlap_tb.sv" $sources "$root"/tb/macros/*.sv "$root/tests/scan_shift/cells.v" \
    > "$work/logs/build_w$window.log" 2>&1
}
build 3 &
build_3=$!
build 7 &
build_7=$!

failed=0
if ! wait $generator; then
  tail -5 "$work/logs/gen_expected.log"
  echo "reset_overlap: FAIL: no expected words from the reference model"
  failed=1
fi
for window in 3 7; do
  pid_name=build_$window
  if ! wait ${!pid_name} || [ ! -x "$work/obj_w$window/sim" ]; then
    grep -m 3 '%Error' "$work/logs/build_w$window.log"
    echo "reset_overlap: FAIL: the bench does not build for WINDOW $window (see $work/logs/build_w$window.log)"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  exit 1
fi
sed 's/^/reset_overlap: /' "$work/logs/gen_expected.log"
echo "reset_overlap: built in $((SECONDS - started)) s from $rtl"

# runs: name, WINDOW, seed, plusargs
runs=()
for window in 3 7; do
  for offset in 0 1 2; do
    runs+=("overlap_w${window}_offset$offset $window $((window * 1000 + 500 + offset)) +scenario=overlap +offset=$offset")
  done
  for ((seed = 1; seed <= seeds; seed++)); do
    runs+=("powerup_w${window}_seed$seed $window $((window * 1000 + seed)) +scenario=powerup +ring_phase_ps=$((seed * 977 % 5000))")
  done
done

run_one() {
  local name=$1 window=$2 seed=$3
  shift 3
  local log=$work/logs/$name.log
  local begin=$SECONDS
  local reason=""
  timeout $run_seconds "$work/obj_w$window/sim" +verilator+rand+reset+2 +verilator+seed+$seed "$@" +data="$work/data" \
    > "$log" 2>&1
  local code=$?
  if [ $code -eq 124 ]; then
    reason="no verdict within $run_seconds s"
  elif grep -q '^BENCH FAIL' "$log"; then
    reason=$(grep -m 1 '^BENCH FAIL' "$log" | sed 's/^BENCH FAIL: //')
  elif grep -q '^%Error' "$log"; then
    reason=$(grep -m 1 '^%Error' "$log")
  elif [ $code -ne 0 ] || ! grep -qx 'BENCH PASS' "$log"; then
    reason="exit code $code, last line: $(tail -n 1 "$log")"
  fi
  if [ -z "$reason" ]; then
    printf '%-24s PASS %4d s\n' "$name" $((SECONDS - begin)) > "$work/logs/$name.verdict"
  else
    printf '%-24s FAIL %4d s  %s\n' "$name" $((SECONDS - begin)) "$reason" > "$work/logs/$name.verdict"
  fi
  cat "$work/logs/$name.verdict"
}

running=0
for run in "${runs[@]}"; do
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_one $run &
  running=$((running + 1))
done
wait

passed=0
failed=0
for run in "${runs[@]}"; do
  name=${run%% *}
  if [ -f "$work/logs/$name.verdict" ] && grep -q "^$name  *PASS " "$work/logs/$name.verdict"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "reset_overlap: ${#runs[@]} runs, $passed passed, $failed failed, $((SECONDS - started)) s (RTL $rtl)"
[ $failed -eq 0 ] && [ $passed -eq ${#runs[@]} ]
