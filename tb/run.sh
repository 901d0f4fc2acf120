#!/bin/sh

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TB_BUILD:-$root/build/tb}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root" || exit 1

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
macros="$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
    -DFUNCTIONAL --timescale 1ns/1ps -Itb -Itests/cases --top-module tully_ptr_tb -Mdir "$build/obj" \
    $rtl $macros tb/kit_cells.sv tb/tully_ptr_tb.sv > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
while read -r run; do
  [ -z "$run" ] && continue
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$build/$name.log
  start=$(date +%s.%N)
  timeout 600 "$build/obj/Vtully_ptr_tb" $run "$@" +period_ns=8.333 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-32s pass  %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-32s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 -E '^ERROR|watchdog' "$log")"
  fi
  grep '^FIGURE' "$log"
done <<RUNS
+test=workload +seed=1
+test=registers
+test=same_strip
+test=ghosts,window_edges +seed=2
+test=retire,retire_order,retire_wrap,free_cycle +seed=3
+test=epoch,quiet_horizon
+test=stall_pairs,stall,cluster_pause,later_head,later_head_reserved,later_head_read
+test=link_reset,line_reuse
+test=resets,reset_in_flight
+test=mixed,mixed +seed=4
+test=test_mode
+test=config_order,slow_core +period_ns=25 +seed=7
RUNS

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
