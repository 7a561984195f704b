#!/bin/bash
# Scan capture on the lane or top netlist, checked against the RTL: scan_capture.sh lane|top
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scan_capture.sh lane|top}
lane_build=${CAPTURE_LANE_BUILD:-build/srhv_lane}
top_build=${CAPTURE_TOP_BUILD:-build/srhv}
lane_netlist=${CAPTURE_LANE_NETLIST:-$lane_build/final.v}
top_netlist=${CAPTURE_TOP_NETLIST:-$top_build/6_final.v}
lane_chains=${CAPTURE_LANE_CHAINS:-$lane_build/scan_chains.txt}
top_chains=${CAPTURE_TOP_CHAINS:-$top_build/scan_chains.txt}
names=${CAPTURE_NAMES:-scripts/scan_capture_names.txt}
seed=${CAPTURE_SEED:-1}
patterns=${CAPTURE_PATTERNS:-1}
out=${CAPTURE_DIR:-build/checks}/capture_$level
python=${PYTHON_EXE:-python3}

fail() {
  echo "scan_capture $level: FAIL: $*"
  exit 1
}

case $level in
  lane) inputs=("$lane_netlist" "$lane_chains" "$names") ;;
  top) inputs=("$lane_netlist" "$lane_chains" "$top_netlist" "$top_chains" "$names") ;;
  *) fail "level is lane or top, not $level" ;;
esac
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done
for tool in iverilog vvp "$python"; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
rm -rf "$out"
mkdir -p "$out/rtl" "$out/gates"
start=$SECONDS

# Netlists without physical-only cells
# Fill and tap cells are the only instances without connections.
strip_physical() {
  grep -vE '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);$' "$1" > "$2" || fail "cannot read $1"
}
strip_physical "$lane_netlist" "$out/srhv_lane.v"
netlists=("$out/srhv_lane.v")
map_args=(--level "$level" --lane-netlist "$out/srhv_lane.v" --lane-chains "$lane_chains")
define=""
if [ "$level" = top ]; then
  strip_physical "$top_netlist" "$out/srhv.v"
  netlists+=("$out/srhv.v")
  lanes=$(sed -n 's/^ *localparam int LANES = \([0-9]*\);/\1/p' rtl/srhv_pkg.sv | tail -1)
  [ -n "$lanes" ] || fail "no LANES in rtl/srhv_pkg.sv"
  map_args+=(--top-netlist "$out/srhv.v" --top-chains "$top_chains" --lanes "$lanes")
  define="-DTOP_LEVEL"
fi
scripts/cell_models.sh "$out/models" > /dev/null || fail "cell models"

# Flop list and hierarchical references
"$python" scripts/scan_capture_map.py "${map_args[@]}" --names "$names" --out "$out" > "$out/map.log" 2>&1 \
  || { tail -5 "$out/map.log"; fail "no flop list"; }
cat "$out/map.log"
[ -s "$out/flops.txt" ] || fail "no flop list"
echo "scan_capture $level: netlists read in $((SECONDS - start)) s"

# RTL reference, from the sources of the testbench
rtl_sources=(rtl/srhv_pkg.sv sim/*.sv)
for file in rtl/*.sv; do
  [ "$file" != rtl/srhv_pkg.sv ] && rtl_sources+=("$file")
done
step=$SECONDS
iverilog -g2012 $define -I "$out/rtl" -s scan_capture_tb -o "$out/rtl.vvp" \
  "${rtl_sources[@]}" scripts/scan_capture_tb.sv > "$out/rtl_compile.log" 2>&1 \
  || { head -8 "$out/rtl_compile.log"; fail "iverilog on the RTL, see $out/rtl_compile.log"; }
timeout 600 vvp -n "$out/rtl.vvp" +flops="$out/flops.txt" +expected="$out/expected.txt" +seed="$seed" +patterns="$patterns" \
  > "$out/rtl_sim.log" 2>&1 || true
grep -q '^CAPTURE RTL' "$out/rtl_sim.log" || { tail -5 "$out/rtl_sim.log"; fail "RTL run, see $out/rtl_sim.log"; }
echo "scan_capture $level: RTL reference in $((SECONDS - step)) s"

# Netlist: load, capture, unload
step=$SECONDS
iverilog -g2012 -DGATE_LEVEL $define -I "$out/gates" -s scan_capture_tb -o "$out/gates.vvp" \
  "$out/models/cells.v" "$out/models/icg.v" sim/fakeram_256x128.sv "${netlists[@]}" \
  scripts/scan_capture_tb.sv > "$out/gates_compile.log" 2>&1 \
  || { head -8 "$out/gates_compile.log"; fail "iverilog on the netlist, see $out/gates_compile.log"; }
timeout $((1200 * (patterns + 1))) vvp -n "$out/gates.vvp" +flops="$out/flops.txt" +expected="$out/expected.txt" +seed="$seed" +patterns="$patterns" \
  > "$out/gates_sim.log" 2>&1 || true
grep -E '^(load|mismatch|CAPTURE)' "$out/gates_sim.log" || true
echo "scan_capture $level: netlist run in $((SECONDS - step)) s"
grep -q '^CAPTURE PASS' "$out/gates_sim.log" || fail "see $out/gates_sim.log"
echo "scan_capture $level: PASS in $((SECONDS - start)) s"
