#!/bin/bash
# usage: tests/scan_shift/run.sh [database.odb | netlist.v] [scan_chains.txt]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
design=${1:-$root/build/pnr/3_place.odb}
chain_list=${2:-$(dirname "$design")/scan_chains.txt}
work=${SCAN_BUILD_DIR:-$root/build/scan_shift}
mkdir -p "$work"
for input in "$design" "$chain_list"; do
  if [ ! -r "$input" ]; then
    echo "scan_shift: FAIL: cannot read $input"
    exit 1
  fi
done

# netlist from a database
netlist=$design
if [[ $design == *.odb ]]; then
  netlist=$work/netlist.v
  echo "read_db $design" > "$work/write_netlist.tcl"
  echo "write_verilog $netlist" >> "$work/write_netlist.tcl"
  openroad -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || {
    tail -5 "$work/write_netlist.log"
    echo "scan_shift: FAIL: no netlist from $design"
    exit 1
  }
fi

# chain list against the netlist
# every scan flop must sit in exactly one chain
awk '{ sub(/^scan_in\[/, "", $1); sub(/\]$/, "", $1); sub(/^scan_out\[/, "", $2); sub(/\]$/, "", $2); print $1, $2, $3 }' \
  "$chain_list" > "$work/chains.txt"
chains=$(wc -l < "$work/chains.txt")
listed=$(awk '{ total += $3 } END { print total + 0 }' "$chain_list")
unique=$(awk '{ for (field = 4; field <= NF; field++) print $field }' "$chain_list" | sort -u | wc -l)
flops=$(grep -cE '^\s*SDFH[a-z0-9]*_ASAP7_75t_(R|L|SL)\s' "$netlist" || true)
echo "scan_shift: $chains chains, $listed flops listed ($unique distinct), $flops scan flops in the netlist"
if [ "$chains" -ne 8 ] || [ "$listed" -ne "$flops" ] || [ "$unique" -ne "$flops" ]; then
  echo "scan_shift: FAIL: the chain list does not cover the scan flops once each"
  exit 1
fi

# cell models from the approved libraries
# Liberty gives the clock gates no function, so their models and the empty physical cells come from cells.v
lib_dir=${LIB_DIR:-$root/build/lib}
libraries=("$lib_dir"/*_TT_*.lib*)
if [ ! -r "${libraries[0]}" ]; then
  echo "scan_shift: FAIL: no TT Liberty under $lib_dir"
  exit 1
fi
yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/liberty_cells.v" \
  > "$work/cells.log" 2>&1 || {
  tail -5 "$work/cells.log"
  echo "scan_shift: FAIL: no cell models"
  exit 1
}

# scan_en is a constant, so Verilator folds the functional logic away and only the chains remain
rm -rf "$work/obj"
verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -CFLAGS -O0 \
  --top-module scan_shift_tb -Mdir "$work/obj" \
  "$root/tests/scan_shift/scan_shift_tb.sv" "$netlist" "$root"/tb/macros/*.sv \
  "$work/liberty_cells.v" "$root/tests/scan_shift/cells.v" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "scan_shift: FAIL: the bench does not build"
  exit 1
}
cd "$work"
./obj/Vscan_shift_tb +chains="$work/chains.txt" | tee scan_shift.log
grep -q "^scan_shift: PASS" scan_shift.log
