#!/bin/bash
set -u
cd "$(dirname "$0")/.."

chip_netlist=""
chip_spef=""
chip_db=""
lane_netlist=build/signoff/lane/layout/final.v
lane_spef=build/signoff/lane/parasitics/CORNER.spef
label=""
stdcell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
sessions="func_slow func_fast shift_slow shift_fast"
selftest=0

usage() {
    echo "usage: $0 [--chip-netlist V --chip-spef S] [--chip-db ODB] [--lane-netlist V --lane-spef S]"
    echo "       [--stdcell-dir DIR] [--label NAME] [--only 'MODE_CORNER ...'] [--selftest]"
    echo "S names one SPEF for each corner by the word CORNER (slow_1p08V_125C, fast_1p32V_m40C)"
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --chip-netlist) chip_netlist=$2; shift ;;
        --chip-spef) chip_spef=$2; shift ;;
        --chip-db) chip_db=$2; shift ;;
        --lane-netlist) lane_netlist=$2; shift ;;
        --lane-spef) lane_spef=$2; shift ;;
        --label) label=$2; shift ;;
        --stdcell-dir) stdcell_dir=$2; shift ;;
        --only) sessions=$2; shift ;;
        --selftest) selftest=1 ;;
        *) usage ;;
    esac
    [ $# -gt 0 ] || usage
    shift
done
if [ -n "$chip_netlist" ] && [ -z "$chip_spef" ] || [ -z "$chip_netlist" ] && [ -n "$chip_spef" ]; then
    echo "--chip-netlist and --chip-spef go together"
    exit 2
fi

# chip's newest database, when no routed netlist is given
if [ -z "$chip_netlist" ] && [ -z "$chip_db" ]; then
    chip_db=$(ls -t build/tully_ptr/7_global_route.odb build/tully_ptr/6_cts.odb 2>/dev/null | head -n 1)
    chip_db=${chip_db:-build/tully_ptr/6_cts.odb}
fi
if [ -z "$label" ]; then
    if [ -n "$chip_netlist" ]; then label=given; else label=$(basename "$chip_db" .odb); fi
fi

corner_name() {
    case $1 in
        slow) echo slow_1p08V_125C ;;
        fast) echo fast_1p32V_m40C ;;
    esac
}

# an RST simple table from tab-separated lines, the first of them the header
rst_table() {
    awk -F '\t' '
        {
            for (i = 1; i <= NF; i++) {
                cell[NR, i] = $i == "" ? "-" : $i
                if (length(cell[NR, i]) > width[i]) width[i] = length(cell[NR, i])
            }
            if (NF > columns) columns = NF
        }
        END {
            for (i = 1; i <= columns; i++) {
                bar = sprintf("%" width[i] "s", "")
                gsub(/ /, "=", bar)
                border = border (i > 1 ? "  " : "") bar
            }
            print border
            for (r = 1; r <= NR; r++) {
                row = ""
                for (i = 1; i <= columns; i++) row = row (i > 1 ? "  " : "") sprintf("%-" width[i] "s", cell[r, i])
                sub(/ +$/, "", row)
                print row
                if (r == 1) print border
            }
            print border
        }'
}

figure() {
    awk -F '\t' -v key="$2" '$1 == key { value = $2 } END { print (value == "" ? "-" : value) }' "$1/figures.tsv" 2>/dev/null \
        || echo -
}

negative() {
    awk -v value="$1" 'BEGIN { exit !(value == "-" || value + 0 < 0) }'
}

# one flat run into build/flat/NAME; returns 0 on FLAT PASS
run_flat() {
    local name=$1 out=build/flat/$1
    local chip_netlist=$2 chip_spef=$3 chip_db=$4 lane_netlist=$5 lane_spef=$6
    local misses=() start=$(date +%s) session mode corner file design

    rm -rf "$out"
    mkdir -p "$out"
    echo "flat timing $name"

    # inputs
    [ -f "$lane_netlist" ] || misses+=("input: lane netlist $lane_netlist is missing")
    for corner in slow fast; do
        file=${lane_spef//CORNER/$(corner_name $corner)}
        [ -f "$file" ] || misses+=("input: lane SPEF $file is missing")
    done
    if [ -z "$chip_netlist" ]; then
        if [ ! -f "$chip_db" ]; then
            misses+=("input: chip database $chip_db is missing")
        else
            mkdir -p "$out/chip"
            cp "$chip_db" "$out/chip/tully_ptr.odb"
            estimate=placement
            case $chip_db in *global_route*) estimate=global_routing ;; esac
            echo "chip netlist and parasitics from $chip_db, estimated from $estimate"
            if ! CHIP_BUILD=$PWD/build/tully_ptr FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
                CHIP_LANE_LEF=$PWD/build/tully_lane/views/tully_lane.lef \
                CHIP_LANE_LIB_SLOW=$PWD/build/tully_lane/views/tully_lane_slow.lib \
                CHIP_LANE_LIB_FAST=$PWD/build/tully_lane/views/tully_lane_fast.lib \
                FLAT_CHIP_DB=$PWD/$out/chip/tully_ptr.odb FLAT_OUT=$PWD/$out/chip FLAT_ESTIMATE=$estimate \
                timeout 1200 openroad -no_splash -no_init -threads 4 -exit flow/flat/chip_views.tcl \
                >"$out/chip/views.log" 2>&1; then
                misses+=("input: openroad did not write the chip's netlist and parasitics, see $out/chip/views.log")
            fi
            chip_netlist=$out/chip/tully_ptr.v
            chip_spef=$out/chip/tully_ptr_CORNER.spef
        fi
    fi
    if [ -n "$chip_netlist" ]; then
        [ -f "$chip_netlist" ] || misses+=("input: chip netlist $chip_netlist is missing")
        for corner in slow fast; do
            file=${chip_spef//CORNER/$(corner_name $corner)}
            [ -f "$file" ] || misses+=("input: chip SPEF $file is missing")
        done
    fi

    # designs named in the files
    if [ -f "$lane_netlist" ] && ! grep -q '^module tully_lane\b' "$lane_netlist"; then
        misses+=("input: $lane_netlist defines no module tully_lane")
    fi
    if [ -f "$chip_netlist" ] && ! grep -q '^module tully_ptr\b' "$chip_netlist"; then
        misses+=("input: $chip_netlist defines no module tully_ptr")
    fi
    for corner in slow fast; do
        for pair in "tully_ptr ${chip_spef//CORNER/$(corner_name $corner)}" "tully_lane ${lane_spef//CORNER/$(corner_name $corner)}"; do
            set -- $pair
            [ -f "$2" ] || continue
            design=$(sed -n 's/^\*DESIGN "\(.*\)"/\1/p;/^\*NAME_MAP/q' "$2" | head -n 1)
            [ "$design" = "$1" ] || misses+=("input: $2 is a SPEF of '$design', not of $1")
        done
    done

    # content hashes, taken again at the end
    local files=()
    for file in "$lane_netlist" "$chip_netlist" ${lane_spef//CORNER/slow_1p08V_125C} ${lane_spef//CORNER/fast_1p32V_m40C} \
        ${chip_spef//CORNER/slow_1p08V_125C} ${chip_spef//CORNER/fast_1p32V_m40C} flow/chip/tully_ptr.sdc; do
        [ -f "$file" ] && files+=("$file")
    done
    [ -f "$out/chip/tully_ptr.odb" ] && files+=("$out/chip/tully_ptr.odb")
    sha256sum "${files[@]}" >"$out/inputs.sha256"

    # sessions, one for each mode and corner
    if [ ${#misses[@]} -eq 0 ]; then
        for session in $sessions; do
            mode=${session%_*}
            corner=$(corner_name ${session#*_})
            mkdir -p "$out/$session"
            (
                begin=$(date +%s)
                FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$PWD/$out/$session \
                    FLAT_CHIP_NETLIST=$(realpath "$chip_netlist") FLAT_CHIP_SPEF=$(realpath "${chip_spef//CORNER/$corner}") \
                    FLAT_LANE_NETLIST=$(realpath "$lane_netlist") FLAT_LANE_SPEF=$(realpath "${lane_spef//CORNER/$corner}") \
                    FLAT_SDC=$PWD/flow/chip/tully_ptr.sdc FLAT_STDCELL_DIR=$stdcell_dir \
                    timeout 1800 sta -no_splash -no_init -threads 2 -exit flow/flat/session.tcl >"$out/$session/session.log" 2>&1
                echo $? >"$out/$session/exit"
                echo $(( $(date +%s) - begin )) >"$out/$session/seconds"
            ) &
        done
        wait
    fi
    if ! sha256sum --quiet -c "$out/inputs.sha256" >"$out/inputs.check" 2>&1; then
        misses+=("input: files changed during the run: $(grep -v ': OK' "$out/inputs.check" | tr '\n' ' ')")
    fi

    # verdicts of the sessions
    local results=() edges=() latency=() method=()
    results+=("mode	corner	setup ns	setup TNS ns	setup failing	hold ns	hold TNS ns	hold failing	run time s")
    edges+=("mode	corner	into lanes, setup ns	into lanes, hold ns	out of lanes, setup ns	out of lanes, hold ns")
    latency+=("mode	corner	clock	chip registers mean ns	chip registers max ns	lane clock pins ns	lane registers mean ns	lane minus chip ns")
    method+=("mode	corner	bond pads	black boxes	SPEF messages	unannotated	bond nets	dangling	partial	SDC misses	ideal clocks")
    for session in $sessions; do
        [ ${#misses[@]} -gt 0 ] && [ ! -d "$out/$session" ] && continue
        local dir=$out/$session
        mode=${session%_*}
        corner=$(corner_name ${session#*_})
        if [ "$(figure "$dir" done)" != 1 ]; then
            misses+=("session: $session stopped with exit $(cat "$dir/exit" 2>/dev/null || echo '?') before the end, see $dir/session.log")
            continue
        fi
        [ "$(figure "$dir" liberty_errors)" = 0 ] || misses+=("link: $session, Liberty errors, see $dir/liberty.log")
        [ "$(figure "$dir" link_messages)" = 0 ] \
            || misses+=("link: $session, $(figure "$dir" link_messages) warnings or errors in linking, see $dir/link.log")
        [ "$(figure "$dir" lanes_linked)" = 4 ] \
            || misses+=("link: $session, $(figure "$dir" lanes_linked) of 4 lanes linked from the lane netlist")
        [ "$(figure "$dir" black_boxes)" = 0 ] || misses+=("link: $session, $(figure "$dir" black_boxes) black boxes")
        [ "$(figure "$dir" bond_pads)" = 0 ] || [ "$(figure "$dir" bond_pads)" = 61 ] \
            || misses+=("link: $session, $(figure "$dir" bond_pads) bond pads, not the chip's 61")
        [ "$(figure "$dir" spef_messages)" = 0 ] \
            || misses+=("annotation: $session, $(figure "$dir" spef_messages) warnings in reading SPEF, see $dir/spef.log")
        [ "$(figure "$dir" partially_unannotated)" = 0 ] \
            || misses+=("annotation: $session, $(figure "$dir" partially_unannotated) partially annotated nets")
        # every driven net inside the core must be annotated; the bond nets between ports and pads
        # have no wire in either view and can't outnumber the ports
        [ "$(figure "$dir" unannotated)" = 0 ] \
            || misses+=("annotation: $session, $(figure "$dir" unannotated) unannotated nets with loads, limit 0, first $(figure "$dir" unannotated_first)")
        [ "$(figure "$dir" unannotated_bond)" -le "$(figure "$dir" ports)" ] 2>/dev/null \
            || misses+=("annotation: $session, $(figure "$dir" unannotated_bond) unannotated bond nets for $(figure "$dir" ports) ports")
        [ "$(figure "$dir" sdc_misses)" = 0 ] || misses+=("constraints: $session, names that match nothing, see $dir/sdc.log")
        [ "$(figure "$dir" ideal_clocks)" = 0 ] || misses+=("constraints: $session, clocks not propagated")
        for check in setup hold; do
            if negative "$(figure "$dir" ${check}_worst)"; then
                misses+=("slack: $session, $check $(figure "$dir" ${check}_worst) ns, TNS $(figure "$dir" ${check}_tns) ns, $(figure "$dir" ${check}_failing) endpoints failing")
            fi
        done

        results+=("$mode	$corner	$(figure "$dir" setup_worst)	$(figure "$dir" setup_tns)	$(figure "$dir" setup_failing)	$(figure "$dir" hold_worst)	$(figure "$dir" hold_tns)	$(figure "$dir" hold_failing)	$(cat "$dir/seconds")")
        edges+=("$mode	$corner	$(awk -F '\t' '
            NR > 1 && $4 != "-" { key = $2 " " $3; if (!(key in worst) || $4 + 0 < worst[key]) { worst[key] = $4 + 0; lane[key] = $1 } }
            END { n = split("in setup,in hold,out setup,out hold", keys, ",")
                  for (i = 1; i <= n; i++) printf "%s%s", (i > 1 ? "\t" : ""), (keys[i] in worst) ? sprintf("%.3f (%s)", worst[keys[i]], lane[keys[i]]) : "-" }' "$dir/crossing.tsv")")
        latency+=("$mode	$corner	$(awk -F '\t' '
            $1 == "clk" && $2 == "chip" { mean = $5; max = $6 }
            $1 == "clk" && $2 ~ /^u_lane_[0-9]$/ { lanes += $5 * $3; count += $3 }
            $1 == "clk" && $2 ~ /_clk_pin$/ { if (low == "" || $4 < low) low = $4; if ($6 > high) high = $6 }
            END {
                if (!count) { printf "clk\t%s\t%s\t-\t-\t-", mean, max; exit }
                printf "clk\t%s\t%s\t%s to %s\t%.3f\t%+.3f", mean, max, low, high, lanes / count, lanes / count - mean
            }' "$dir/latency.tsv")")
        method+=("$mode	$corner	$(figure "$dir" bond_pads)	$(figure "$dir" black_boxes)	$(figure "$dir" spef_messages)	$(figure "$dir" unannotated)	$(figure "$dir" unannotated_bond)	$(figure "$dir" unannotated_dangling)	$(figure "$dir" partially_unannotated)	$(figure "$dir" sdc_misses)	$(figure "$dir" ideal_clocks)")
    done

    # the chip's own stage timing of the same database and SDC, with the lanes by their Liberty views
    local stage_rows=()
    if [ -n "$chip_db" ] && [ -f "$out/chip/tully_ptr.odb" ]; then
        local stage=$(basename "$chip_db" .odb)
        mkdir -p "$out/stage/logs"
        ln -f "$out/chip/tully_ptr.odb" "$out/stage/$stage.odb"
        for session in $sessions; do
            CHIP_BUILD=$PWD/$out/stage CHIP_STAGE=$stage CHIP_MODE=${session%_*} CHIP_CORNER=${session#*_} \
                CHIP_LANE_LIB_SLOW=$PWD/build/tully_lane/views/tully_lane_slow.lib \
                CHIP_LANE_LIB_FAST=$PWD/build/tully_lane/views/tully_lane_fast.lib FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
                timeout 1200 openroad -exit -no_splash -threads 2 flow/chip/stage_timing.tcl \
                >"$out/stage/logs/$session.log" 2>&1 &
        done
        wait
        stage_rows+=("mode	corner	flat setup ns	stage setup ns	flat hold ns	stage hold ns	flat lane registers ns	Liberty lane registers ns")
        for session in $sessions; do
            file=$out/stage/reports/$stage/timing_$session.rpt
            if [ ! -f "$file" ]; then
                stage_rows+=("${session%_*}	$(corner_name ${session#*_})	$(figure "$out/$session" setup_worst)	not run	$(figure "$out/$session" hold_worst)	not run	-	-")
                continue
            fi
            stage_rows+=("${session%_*}	$(corner_name ${session#*_})	$(figure "$out/$session" setup_worst)	$(sed -n 's/^worst setup \([-0-9.]*\) ns.*/\1/p' "$file")	$(figure "$out/$session" hold_worst)	$(sed -n 's/.*worst hold \([-0-9.]*\) ns.*/\1/p' "$file")	$(awk -F '\t' '$1 == "clk" && $2 ~ /^u_lane_[0-9]$/ { sum += $5 * $3; n += $3 } END { if (n) printf "%.3f", sum / n }' "$out/$session/latency.tsv")	$(awk '$1 == "clk" && $2 == "lane_regs" { print $5 }' "$file")")
        done
    fi

    # summary
    local summary=$out/summary.rst verdict="FLAT PASS" elapsed=$(( $(date +%s) - start ))
    [ ${#misses[@]} -eq 0 ] || verdict="FLAT FAIL"
    {
        echo "Flat timing of tully_ptr, $name"
        echo "$(echo "Flat timing of tully_ptr, $name" | sed 's/./=/g')"
        echo
        echo "Generated by scripts/flat_timing.sh on $(date -u '+%Y-%m-%d %H:%M UTC') in $elapsed s."
        echo "Both levels' netlists are linked, each with its own parasitics, and timed in OpenSTA at one corner a session with propagated clocks."
        echo
        echo "Inputs"
        echo "------"
        echo
        {
            echo "file	sha256"
            awk '{ print $2 "\t" $1 }' "$out/inputs.sha256"
            cat "$out"/*/liberty.list 2>/dev/null | sort -u | xargs -r sha256sum | awk '{ print $2 "\t" $1 }'
        } | rst_table
        echo
        if [ -n "$chip_db" ]; then
            echo "The chip's netlist and SPEF were written by flow/flat/chip_views.tcl from $out/chip/tully_ptr.odb, a copy of $chip_db, with parasitics estimated from ${estimate:-placement}."
            echo
        fi
        echo "Slack"
        echo "-----"
        echo
        printf '%s\n' "${results[@]}" | rst_table
        echo
        if [ ${#stage_rows[@]} -gt 0 ]; then
            echo "The flow's stage timing (flow/chip/stage_timing.tcl) of the same database and SDC, with the lanes by their Liberty views, and the mean clock arrival at the lanes' registers in each."
            echo
            printf '%s\n' "${stage_rows[@]}" | rst_table
            echo
        fi
        echo "Lane edges"
        echo "----------"
        echo
        echo "Worst paths through the lanes' input and output pins, over the four lanes."
        echo
        printf '%s\n' "${edges[@]}" | rst_table
        echo
        echo "Clock latency"
        echo "-------------"
        echo
        printf '%s\n' "${latency[@]}" | rst_table
        echo
        echo "Linking and annotation"
        echo "----------------------"
        echo
        echo "Dangling drivers have no load and delay nothing. Bond nets join a port to its pad's pad pin and carry no wire in either view. Bond pads are metal alone and link as black boxes of their own count."
        echo
        printf '%s\n' "${method[@]}" | rst_table
        echo
        if [ ${#misses[@]} -gt 0 ]; then
            echo "Misses"
            echo "------"
            echo
            printf -- '- %s\n' "${misses[@]}"
            echo
        fi
        echo "$verdict"
    } >"$summary"
    cat "$summary"
    [ "$verdict" = "FLAT PASS" ]
}

if [ $selftest -eq 0 ]; then
    run_flat "$label" "$chip_netlist" "$chip_spef" "$chip_db" "$lane_netlist" "$lane_spef"
    exit
fi

# self-test
# the good inputs must fail on slack alone, if at all, and each bad input on the kind of miss named
sessions=${sessions%% *}
cases=build/flat/selftest/cases
rm -rf build/flat/selftest
mkdir -p "$cases"
passed=0
failed=0

run_flat selftest/good "$chip_netlist" "$chip_spef" "$chip_db" "$lane_netlist" "$lane_spef" >"$cases/good.out"
if grep -E '^- (input|link|annotation|constraints|session):' build/flat/selftest/good/summary.rst; then
    failed=$((failed + 1))
    echo "== good: FAIL, the good inputs miss more than slack"
elif ! grep -qx 'FLAT \(PASS\|FAIL\)' build/flat/selftest/good/summary.rst; then
    failed=$((failed + 1))
    echo "== good: FAIL, no verdict"
else
    passed=$((passed + 1))
    echo "== good: pass, $(tail -n 1 build/flat/selftest/good/summary.rst) on slack alone"
fi
if [ -z "$chip_netlist" ]; then
    chip_netlist=build/flat/selftest/good/chip/tully_ptr.v
    chip_spef=build/flat/selftest/good/chip/tully_ptr_CORNER.spef
fi
slow_chip_spef=${chip_spef//CORNER/slow_1p08V_125C}

# bad copies
sed 's/^\*DESIGN "tully_ptr"/*DESIGN "tully_lane"/' "$slow_chip_spef" >"$cases/renamed_slow_1p08V_125C.spef"
cp "$cases/renamed_slow_1p08V_125C.spef" "$cases/renamed_fast_1p32V_m40C.spef"
sed '0,/^ *sg13g2_buf_1 /s//  sg13g2_buf_99 /' "$lane_netlist" >"$cases/unknown_cell.v"
head -c 4000000 "${lane_spef//CORNER/slow_1p08V_125C}" >"$cases/truncated_slow_1p08V_125C.spef"
cp "$cases/truncated_slow_1p08V_125C.spef" "$cases/truncated_fast_1p32V_m40C.spef"

# name, expected kind of miss, lane netlist, lane SPEF, chip SPEF
while IFS='|' read -r name kind netlist spef chip; do
    run_flat "selftest/$name" "$chip_netlist" "$chip" "" "$netlist" "$spef" >"$cases/$name.out"
    if tail -n 1 "build/flat/selftest/$name/summary.rst" | grep -qx 'FLAT FAIL' \
        && grep -q "^- $kind:" "build/flat/selftest/$name/summary.rst"; then
        passed=$((passed + 1))
        echo "== $name: pass, $(grep -m 1 "^- $kind:" "build/flat/selftest/$name/summary.rst")"
    else
        failed=$((failed + 1))
        echo "== $name: FAIL, no '$kind' miss, see build/flat/selftest/$name/summary.rst"
    fi
done <<EOF
missing_lane_netlist|input|$cases/none.v|$lane_spef|$chip_spef
chip_spef_for_lane|input|$lane_netlist|$chip_spef|$chip_spef
renamed_chip_spef_for_lane|annotation|$lane_netlist|$cases/renamed_CORNER.spef|$chip_spef
lane_spef_for_chip|input|$lane_netlist|$lane_spef|$lane_spef
unknown_lane_cell|link|$cases/unknown_cell.v|$lane_spef|$chip_spef
truncated_lane_spef|annotation|$lane_netlist|$cases/truncated_CORNER.spef|$chip_spef
EOF

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
