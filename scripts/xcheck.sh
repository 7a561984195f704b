#!/bin/bash
# Four-state simulation after reset, on the RTL or the netlists: xcheck.sh rtl|netlist
set -euo pipefail
cd "$(dirname "$0")/.."

source_kind=${1:?usage: xcheck.sh rtl|netlist}
lane_odb=${LANE_ODB:-build/srhv_lane/final.odb}
top_odb=${TOP_ODB:-build/srhv/6_final.odb}
rtl=${RTL_DIR:-rtl}
out=${CHECKS_DIR:-build/checks}/xcheck_$source_kind

fail() {
  echo "xcheck $source_kind: FAIL: $*"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

case $source_kind in
  rtl)
    sources=("$rtl/srhv_pkg.sv" sim/kit_cells.sv)
    for file in "$rtl"/*.sv; do
      [ "$file" != "$rtl/srhv_pkg.sv" ] && sources+=("$file")
    done
    lanes=$(sed -n 's/^ *localparam int LANES = \([0-9]*\);/\1/p' "$rtl/srhv_pkg.sv" | tail -1)
    ;;
  netlist)
    for file in "$lane_odb" "$top_odb"; do
      [ -s "$file" ] || fail "missing $file"
    done
    for level in srhv_lane:"$lane_odb" srhv:"$top_odb"; do
      NETLIST_ODB=${level#*:} NETLIST_OUT=$out/${level%%:*}.v openroad -threads 1 -no_init -no_splash -exit \
        -log "$out/${level%%:*}_netlist.log" scripts/write_netlist.tcl > /dev/null || fail "write_verilog from ${level#*:}"
    done
    scripts/cell_models.sh "$out/models" > /dev/null || fail "cell models"
    sources=("$out/models/cells.v" "$out/models/icg.v" "$out/srhv_lane.v" "$out/srhv.v")
    lanes=$(grep -c '^ *srhv_lane ' "$out/srhv.v" || true)
    ;;
  *)
    fail "source is rtl or netlist, not $source_kind"
    ;;
esac
[ -n "$lanes" ] && [ "$lanes" -gt 0 ] || fail "cannot tell the lane count"

# Simulation
iverilog -g2012 -DSCAN_BITS=$((4 * lanes + 5)) -s xcheck_tb -o "$out/sim.vvp" \
  sim/fakeram_256x128.sv "${sources[@]}" scripts/xcheck_tb.sv > "$out/compile.log" 2>&1 \
  || { grep -v 'sorry' "$out/compile.log" | tail -5 || true; fail "iverilog"; }
vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || true
tail -12 "$out/sim.log" | grep -v finish || true
grep -q '^XCHECK PASS' "$out/sim.log" || fail "see $out/sim.log"
echo "xcheck $source_kind: PASS"
