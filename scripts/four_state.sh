#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/four_state
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
lane_netlist=build/tully_lane/1_synth.v
selftest=0

case ${1:-} in
    --selftest) selftest=1 ;;
    "") ;;
    *) echo "usage: $0 [--selftest]"; exit 2 ;;
esac

fail() {
    echo "$1"
    echo "FOUR-STATE FAIL"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool is not on PATH"
done

rm -rf "$build"
mkdir -p "$build"
models="$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_io/verilog/sg13g2_io.v"

# one copy of the RTL, compiled and run
simulate() {
    local folder=$1 rtl=$2
    mkdir -p "$folder"
    local sources
    sources=$(ls "$rtl"/*.sv)
    local lane=""

    # Icarus rejects loop variables as indices of packed arrays on the left in tully_lane.sv,
    # so the lane falls back to its synthesized netlist when the whole RTL does not compile
    if ! iverilog -g2012 -DFUNCTIONAL -o "$folder/rtl.vvp" -s tully_ptr $sources $models > "$folder/rtl.log" 2>&1; then
        [ -f "$lane_netlist" ] || { echo "Icarus rejects the RTL and there is no $lane_netlist"; return 2; }
        grep ' rtl/' build/tully_lane/synth.inputs.sha | sha256sum --check --quiet > "$folder/lane_sha.log" 2>&1 \
            || { echo "$lane_netlist was synthesized from other lane RTL"; return 2; }
        sources=$(ls "$rtl"/*.sv | grep -v -e '/tully_lane\.sv$' -e '/lane_[a-z_]*\.sv$')
        lane=$lane_netlist
        echo "source: RTL, with tully_lane from its gate netlist $lane_netlist, since Icarus rejects the lane RTL:"
        grep -m 1 'error' "$folder/rtl.log"
    else
        echo "source: RTL"
    fi

    python3 tests/four_state/probes.py $(ls "$rtl"/*.sv) ${lane:+--leaf tully_lane} --output "$folder/probes.svh" \
        > "$folder/probes.log" 2>&1 || { cat "$folder/probes.log"; return 2; }
    if ! iverilog -g2012 -DFUNCTIONAL -I"$folder" -o "$folder/bench.vvp" -s four_state_tb \
        tests/four_state/four_state_tb.sv $sources $lane $models > "$folder/build.log" 2>&1; then
        grep -v sorry "$folder/build.log" | head -5
        echo "Icarus could not build the bench, see $folder/build.log"
        return 2
    fi

    local start=$SECONDS
    timeout 600 vvp -n "$folder/bench.vvp" > "$folder/sim.log" 2>&1
    local status=$?
    grep -E '^(UNKNOWN|[0-9]+ ports|[0-9]+ output words)' "$folder/sim.log"
    echo "simulated in $((SECONDS - start)) s"
    [ $status -eq 0 ] || { echo "vvp stopped with status $status"; return 2; }
    local verdict
    verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$folder/sim.log" | tail -1)
    [ "$verdict" = "FOUR-STATE PASS" ] && return 0
    [ "$verdict" = "FOUR-STATE FAIL" ] && return 1
    echo "the bench ended without a verdict"
    return 2
}

if [ $selftest -eq 0 ]; then
    simulate "$build" rtl
    status=$?
    if [ $status -eq 0 ]; then echo "FOUR-STATE PASS"; else echo "FOUR-STATE FAIL"; fi
    exit $status
fi

# each damaged copy must show an unknown port that the intact RTL does not
echo "== intact"
simulate "$build/selftest/intact" rtl
[ $? -le 1 ] || fail "the intact RTL did not simulate"
caught=0
variants="undriven reset"
for variant in $variants; do
    folder=$build/selftest/$variant
    mkdir -p "$folder/rtl"
    cp rtl/*.sv "$folder/rtl/"
    case $variant in
        undriven) file=tully_ptr.sv; pattern='assign scan_out_core =' ;;
        reset) file=tx_link.sv; pattern="bytes_left <= 3'd0;" ;;
    esac
    sed -i "0,/$pattern/{/$pattern/d}" "$folder/rtl/$file"
    if cmp -s "rtl/$file" "$folder/rtl/$file"; then
        echo "$variant: '$pattern' not found in rtl/$file"
        continue
    fi
    echo "== $variant: removed the first '$pattern' from $file"
    simulate "$folder" "$folder/rtl" > "$folder/report.log"
    status=$?
    cat "$folder/report.log"
    new=$(comm -13 <(grep '^UNKNOWN' "$build/selftest/intact/sim.log" | awk '{print $2}' | sort) \
        <(grep '^UNKNOWN' "$folder/sim.log" | awk '{print $2}' | sort))
    if [ $status -eq 1 ] && [ -n "$new" ]; then
        echo "$variant: caught, newly unknown $(echo $new)"
        caught=$((caught + 1))
    else
        echo "$variant: NOT caught"
    fi
done
echo "$caught of $(echo $variants | wc -w) damaged copies caught"
if [ "$caught" -eq "$(echo $variants | wc -w)" ]; then
    echo "FOUR-STATE SELFTEST PASS"
    exit 0
fi
echo "FOUR-STATE SELFTEST FAIL"
exit 1
