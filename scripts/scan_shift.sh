#!/bin/bash
# Scan shift simulation of the lane or the top netlist: scan_shift.sh lane|top
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scan_shift.sh lane|top}
lane_odb=${LANE_ODB:-build/srhv_lane/final.odb}
top_odb=${TOP_ODB:-build/srhv/6_final.odb}
# The chain lists come from the build that wrote each database, so that a
# database from another build folder is checked against its own chains.
lane_chains=${LANE_CHAINS:-$(dirname "$lane_odb")/scan_chains.txt}
top_chains=${TOP_CHAINS:-$(dirname "$top_odb")/scan_chains.txt}
out=${CHECKS_DIR:-build/checks}/scan_$level
compare=${SCAN_COMPARE:-256}

fail() {
  echo "scan_shift $level: FAIL: $*"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
for file in "$lane_odb" "$lane_chains"; do
  [ -s "$file" ] || fail "missing $file"
done
if [ "$level" = top ]; then
  for file in "$top_odb" "$top_chains"; do
    [ -s "$file" ] || fail "missing $file"
  done
elif [ "$level" != lane ]; then
  fail "level is lane or top, not $level"
fi

# Netlists and cell models
write_netlist() {
  NETLIST_ODB=$1 NETLIST_OUT=$2 openroad -threads 1 -no_init -no_splash -exit \
    -log "$out/$(basename "$2" .v).log" scripts/write_netlist.tcl > /dev/null || fail "write_verilog from $1"
  [ -s "$2" ] || fail "no netlist from $1"
}
write_netlist "$lane_odb" "$out/srhv_lane.v"
netlists=("$out/srhv_lane.v")
scripts/cell_models.sh "$out/models" > /dev/null || fail "cell models"

# Chain list: scan bit, flops, inversions at the last flop
# The lane's chains reach the top's scan_in and scan_out bits 4k to 4k + 3 of
# lane k. The top's own chains carry their bit numbers in the order file.
lane_list=$(awk '!/^#/ { length_of[$1] = $2; inversions[$1] = $4 }
  END { for (c in length_of) print c, length_of[c], inversions[c] }' "$lane_chains" | sort -n)
[ "$(echo "$lane_list" | wc -l)" -eq 4 ] || fail "$lane_chains lists $(echo "$lane_list" | wc -l) chains, not 4"

scan_bits() {
  local msb
  msb=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' "$1")
  [ -n "$msb" ] || fail "no scan_in port in $1"
  echo $((msb + 1))
}

if [ "$level" = lane ]; then
  echo "$lane_list" > "$out/chains.txt"
  define=""
  bits=$(scan_bits "$out/srhv_lane.v")
  [ "$bits" -eq 4 ] || fail "the lane has $bits scan bits"
else
  write_netlist "$top_odb" "$out/srhv.v"
  netlists+=("$out/srhv.v")
  lanes=$(grep -c '^ *srhv_lane ' "$out/srhv.v" || true)
  bits=$(scan_bits "$out/srhv.v")
  [ "$bits" -eq $((4 * lanes + 5)) ] || fail "scan_in has $bits bits for $lanes lanes"
  {
    for ((lane = 0; lane < lanes; lane++)); do
      echo "$lane_list" | awk -v base=$((4 * lane)) '{ print base + $1, $2, $3 }'
    done
    awk '!/^#/ { length_of[$1] = $2; inversions[$1] = $4 }
      END { for (c in length_of) print c, length_of[c], inversions[c] }' "$top_chains" | sort -n
  } > "$out/chains.txt"
  define="-DTOP_LEVEL"
fi
echo "scan_shift $level: $(wc -l < "$out/chains.txt") chains on $bits scan bits"

# Simulation
iverilog -g2012 -DSCAN_BITS=$bits $define -s scan_shift_tb -o "$out/sim.vvp" \
  "$out/models/cells.v" "$out/models/icg.v" sim/fakeram_256x128.sv "${netlists[@]}" \
  scripts/scan_shift_tb.sv > "$out/compile.log" 2>&1 || { tail -5 "$out/compile.log"; fail "iverilog"; }
vvp -n "$out/sim.vvp" +chains="$out/chains.txt" +compare="$compare" > "$out/sim.log" 2>&1 || true
grep -v '^chain ' "$out/sim.log" | tail -8
grep -q '^SCAN PASS' "$out/sim.log" || fail "see $out/sim.log"
echo "scan_shift $level: PASS"
