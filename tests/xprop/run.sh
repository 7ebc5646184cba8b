#!/bin/bash
# usage: tests/xprop/run.sh [netlist] [--force-x signal]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$root/build/synth/results/asap7/gftt/base/1_2_yosys.v
forced=""
while [ $# -gt 0 ]; do
  case $1 in
    --force-x) forced=$2; shift 2 ;;
    *) netlist=$1; shift ;;
  esac
done
work=${XPROP_BUILD_DIR:-$root/build/xprop}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"
if [ ! -r "$netlist" ]; then
  echo "xprop: FAIL: no netlist $netlist"
  exit 1
fi

# cell models for every Vt flavor
# the kit ships the RVT models only, and the other flavors differ in the name suffix alone
# its empty.v leaves out two physical cells of the approved list
models=()
for flavor in R L SL; do
  for source in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v"; do
    target=$work/$(basename "$source" .v)_$flavor.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$source" > "$target"
    models+=("$target")
  done
  printf 'module %s_ASAP7_75t_%s;\nendmodule\n' DECAPx2b "$flavor" TAPCELL_WITH_FILLER "$flavor" >> "$work/empty_$flavor.v"
done

# optional fault for a failing run
extra=()
if [ -n "$forced" ]; then
  cat > "$work/force_x.v" <<FORCE
\`timescale 1ns/1ps
module force_x;
  initial #100 force xprop_tb.dut.$forced = 1'bx;
endmodule
FORCE
  extra=("$work/force_x.v")
fi

iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb ${forced:+-s force_x} \
  "$root/tests/xprop/xprop_tb.sv" "$netlist" "$root"/tb/macros/*.sv "${models[@]}" "${extra[@]}" \
  2> >(grep -v "sorry: ifnone with an edge-sensitive path" >&2)
cd "$work"
failed=0
for startup in together minimum; do
  vvp -n xprop.vvp +startup=$startup | tee xprop_$startup.log || failed=1
  grep -q "^xprop: PASS" xprop_$startup.log || failed=1
done
exit $failed
