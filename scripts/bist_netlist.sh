#!/bin/bash
# BIST of every lane on the final netlists, with good macros and with one stuck bit
set -euo pipefail
cd "$(dirname "$0")/.."

lane_odb=${LANE_ODB:-build/srhv_lane/final.odb}
top_odb=${TOP_ODB:-build/srhv/6_final.odb}
out=${CHECKS_DIR:-build/checks}/bist_netlist
stuck_lane=${BIST_STUCK_LANE:-5}
stuck_macro=${BIST_STUCK_MACRO:-u_key1}
stuck_bit=${BIST_STUCK_BIT:-77}
fail_lane=${BIST_FAIL_LANE:-$stuck_lane}

fail() {
  echo "bist_netlist: FAIL: $*"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
for file in "$lane_odb" "$top_odb"; do
  [ -s "$file" ] || fail "missing $file"
done

# Netlists and cell models
for level in srhv_lane:"$lane_odb" srhv:"$top_odb"; do
  NETLIST_ODB=${level#*:} NETLIST_OUT=$out/${level%%:*}.v openroad -threads 1 -no_init -no_splash -exit \
    -log "$out/${level%%:*}_netlist.log" scripts/write_netlist.tcl > /dev/null || fail "write_verilog from ${level#*:}"
  [ -s "$out/${level%%:*}.v" ] || fail "no netlist from ${level#*:}"
done
scripts/cell_models.sh "$out/models" > /dev/null || fail "cell models"
lanes=$(grep -c '^ *srhv_lane ' "$out/srhv.v" || true)
[ "$lanes" -gt 0 ] || fail "no srhv_lane instance in the top netlist"
grep -q "^ *fakeram_256x128 \\\\u_table\\.$stuck_macro\\.u_macro " "$out/srhv_lane.v" \
  || fail "no macro u_table.$stuck_macro.u_macro in the lane netlist"
[ "$stuck_lane" -lt "$lanes" ] || fail "lane $stuck_lane does not exist, the top has $lanes"

# Bench
# srhv_tb reaches nothing inside dut and runs on the netlists unchanged. It is
# built for the netlist's lane count, and the runs start from random state to
# make the resets bring the design to a known state.
echo "bist_netlist: building the bench on $lanes lanes of $lane_odb and $top_odb"
start=$SECONDS
timeout 3600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -DSRHV_LANES=$lanes \
  --top-module srhv_tb -Mdir "$out/obj" -o srhv_tb \
  rtl/srhv_pkg.sv sim/fakeram_256x128.sv "$out/models/cells.v" "$out/models/icg.v" \
  "$out/srhv_lane.v" "$out/srhv.v" model/srhv_model_pkg.sv tb/srhv_tb_pkg.sv tb/srhv_tb.sv \
  > "$out/build.log" 2>&1 || { grep -A3 '%Error' "$out/build.log" | head -12 || true; fail "verilator, see $out/build.log"; }
echo "bist_netlist: built in $((SECONDS - start)) s"

# Good macros, then one stuck bit in one macro of one lane
stuck_path=g_lane[$stuck_lane].u_lane.u_table.$stuck_macro
runs=(
  "good +test=bist"
  "stuck +test=bist_fail +fakeram_stuck=$stuck_path +fakeram_stuck_bit=$stuck_bit +fail_lane=$fail_lane"
)
start=$SECONDS
for run in "${runs[@]}"; do
  name=${run%% *}
  (
    status=0
    # shellcheck disable=SC2086
    timeout 1200 "$out/obj/srhv_tb" ${run#* } +trace +period_ns=1.0 +verilator+rand+reset+2 +verilator+seed+7 \
      > "$out/$name.log" 2>&1 || status=$?
    echo "$status" > "$out/$name.status"
  ) &
done
wait
echo "bist_netlist: ran in $((SECONDS - start)) s"

# Results
# Besides the bench's verdict, the last BIST_FAIL read (0x02C) must name the
# failing lane alone. The model's lines must show the stuck bit in the one
# macro named and in no other, or the run would not show that the BIST finds
# a single faulty macro.
result=0
for run in "${runs[@]}"; do
  name=${run%% *}
  log=$out/$name.log
  status=$(cat "$out/$name.status" 2>/dev/null || echo none)
  last=$(grep -v '^- ' "$log" | tail -1 || true)
  bist_fail=$(sed -n 's/.*apb read  0x02c \([0-9a-f]*\).*/\1/p' "$log" | tail -1)
  stuck=$(grep -c 'stuck at 1' "$log" || true)
  stuck_elsewhere=$(grep 'stuck at 1' "$log" | grep -vFc "$stuck_path.u_macro:" || true)
  if [ "$name" = good ]; then
    expected_fail=00000000
    expected_stuck=0
  else
    expected_fail=$(printf '%08x' $((1 << fail_lane)))
    expected_stuck=1
  fi
  summary="BIST_FAIL ${bist_fail:-not read}, stuck macros $stuck"
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log" \
     && [ "$bist_fail" = "$expected_fail" ] && [ "$stuck" -eq "$expected_stuck" ] && [ "$stuck_elsewhere" -eq 0 ]; then
    echo "bist_netlist $name: PASS: $summary"
  else
    grep -m 5 '^ERROR' "$log" || true
    echo "bist_netlist $name: FAIL: $summary (expected $expected_fail and $expected_stuck), exit $status, last line '$last', see $log"
    result=1
  fi
done
[ "$result" -eq 0 ] || fail "see $out"
echo "bist_netlist: PASS"
