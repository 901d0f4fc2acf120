#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/scan
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
selftest=0
chip_db=""
lane_db=build/tully_lane/12_final.odb

while [ $# -gt 0 ]; do
    case $1 in
        --selftest) selftest=1 ;;
        -*) echo "usage: $0 [--selftest] [CHIP_ODB] [LANE_ODB]"; exit 2 ;;
        *)
            if [ -z "$chip_db" ]; then chip_db=$1; else lane_db=$1; fi
            ;;
    esac
    shift
done

fail() {
    echo "$1"
    echo "SCAN FAIL"
    exit 1
}

for tool in openroad yosys verilator python3; do
    command -v $tool >/dev/null || fail "$tool is not on PATH"
done

# the newest of the chip's placed, clock-tree and globally routed databases
if [ -z "$chip_db" ]; then
    chip_db=$(ls -t build/tully_ptr/7_global_route.odb build/tully_ptr/6_cts.odb build/tully_ptr/5_place.odb 2>/dev/null | head -1)
    for later in build/tully_ptr/7_global_route.odb build/tully_ptr/6_cts.odb; do
        [ "$later" = "$chip_db" ] && break
        [ -f "$later" ] && echo "$later is older than $chip_db and is left out"
    done
fi
[ -f "$chip_db" ] || fail "no chip database ${chip_db:-in build/tully_ptr}"
[ -f "$lane_db" ] || fail "no lane database $lane_db"
echo "chip $chip_db, lane $lane_db"

mkdir -p "$build"
rm -rf "$build"/selftest "$build"/obj "$build"/*.v "$build"/*.txt "$build"/*.log

# netlists and cell models
for level in chip lane; do
    if [ $level = chip ]; then db=$chip_db; netlist=$build/tully_ptr.v; else db=$lane_db; netlist=$build/tully_lane.v; fi
    SCAN_DB=$db SCAN_NETLIST=$netlist timeout 600 openroad -exit -no_splash -threads 4 tests/scan/write_netlist.tcl \
        > "$build/write_$level.log" 2>&1
    [ -s "$netlist" ] || fail "openroad wrote no $level netlist, see $build/write_$level.log"
    sed -i "1i // written by openroad write_verilog from $db" "$netlist"
done

timeout 300 yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $build/cells.v" \
    > /dev/null 2>&1 || fail "yosys could not model the cells from Liberty, see $build/cells.log"

# trace, shift and judge one pair of netlists in a folder of its own
check() {
    local folder=$1 chip=$2 lane=$3
    mkdir -p "$folder"
    python3 tests/scan/scan_chains.py check "$chip" "$lane" --output "$folder/chains.txt" --order "$folder/order" \
        > "$folder/trace.log" 2>&1
    if [ ! -s "$folder/chains.txt" ]; then
        tail -5 "$folder/trace.log"
        return 2
    fi
    local limit
    limit=$(awk '$1 == "netlist" { print $3 + 64 }' "$folder/chains.txt")

    local start=$SECONDS
    if ! timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
        -Wno-LATCH -Wno-COMBDLY -DFUNCTIONAL --timescale 1ns/1ps --x-assign unique --x-initial unique \
        --top-module scan_shift_tb -Mdir "$folder/obj" \
        "$build/cells.v" tests/scan/scan_cells.sv "$chip" "$lane" \
        "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        tests/scan/scan_shift_tb.sv > "$folder/build.log" 2>&1; then
        grep -m 5 '%Error' "$folder/build.log"
        echo "verilator could not build the bench, see $folder/build.log"
        return 2
    fi
    echo "bench built in $((SECONDS - start)) s"

    start=$SECONDS
    timeout 600 "$folder/obj/Vscan_shift_tb" +limit="$limit" +seed=1 +verilator+rand+reset+2 +verilator+seed+1 \
        > "$folder/sim.log" 2>&1
    local status=$?
    echo "shift simulated in $((SECONDS - start)) s, $(awk '$1 == "CYCLES" { print $2 }' "$folder/sim.log") cycles at 20 MHz"
    python3 tests/scan/scan_chains.py judge --output "$folder/chains.txt" --log "$folder/sim.log"
    local verdict=$?
    if [ $status -ne 0 ]; then
        echo "the simulation stopped with status $status, see $folder/sim.log"
        return 2
    fi
    return $verdict
}

if [ $selftest -eq 0 ]; then
    check "$build" "$build/tully_ptr.v" "$build/tully_lane.v"
    status=$?
    if [ $status -eq 0 ]; then echo "SCAN PASS"; else echo "SCAN FAIL"; fi
    exit $status
fi

# each damaged copy must fail, the last one in the shift alone since its trace is intact
python3 tests/scan/scan_chains.py check "$build/tully_ptr.v" "$build/tully_lane.v" --output "$build/chains.txt" \
    --order "$build/order" > "$build/trace.log" 2>&1 || fail "the intact netlists do not trace, see $build/trace.log"
caught=0
variants="swap tie enable"
for mode in $variants; do
    folder=$build/selftest/$mode
    mkdir -p "$folder"
    chip=$build/tully_ptr.v
    lane=$build/tully_lane.v
    case $mode in
        swap) target=chip; order=$build/order0.txt; inside="" ;;
        tie) target=lane; order=$build/order1.txt; inside="--inside u_lane_2" ;;
        enable) target=chip; order=$build/order1.txt; inside="" ;;
    esac
    if [ $target = chip ]; then source=$chip; chip=$folder/tully_ptr.v; else source=$lane; lane=$folder/tully_lane.v; fi
    echo "== $mode"
    python3 tests/scan/scan_chains.py break "$source" --mode $mode $inside --order "$order" \
        --output "$folder/$(basename "$source")" || fail "could not damage $source"
    check "$folder" "$chip" "$lane"
    status=$?
    if [ $status -eq 1 ]; then
        echo "$mode: the damaged netlist fails, as it must"
        caught=$((caught + 1))
    elif [ $status -eq 0 ]; then
        echo "$mode: the damaged netlist PASSES"
    else
        echo "$mode: the check did not run"
    fi
done
echo "$caught of $(echo $variants | wc -w) damaged netlists caught"
if [ "$caught" -eq "$(echo $variants | wc -w)" ]; then
    echo "SCAN SELFTEST PASS"
    exit 0
fi
echo "SCAN SELFTEST FAIL"
exit 1
