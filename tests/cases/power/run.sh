#!/usr/bin/env bash
cd "$(dirname "$0")/../../.."
python=${PYTHON_EXE:-python3}
cases=tests/cases/power
log=$(mktemp)
passed=0
failed=0

# a case holds when the last line is the verdict and the log names the reason
expect() {
  local name=$1 verdict=$2 reason=$3
  shift 3
  "$python" "$@" >"$log" 2>&1
  local status=$?
  if [[ $(tail -n 1 "$log") == "$verdict" ]] && [[ $verdict == *PASS || $status -ne 0 ]] && grep -q -e "$reason" "$log"; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name, expected $verdict with '$reason', got exit $status:"
    sed 's/^/      /' "$log"
    failed=$((failed + 1))
  fi
}

# combined IR drop
expect "ir, both levels in range" "IR PASS" "| VDD | 2.000 |" \
  scripts/ir_combined.py $cases/ir_good $cases/ir_good
expect "ir, sum over the limit" "IR FAIL" "miss: VDD: 40.000 mV over 36.0 mV" \
  scripts/ir_combined.py $cases/ir_over_limit $cases/ir_over_limit
expect "ir, unreadable voltage and an unmeasured rail" "IR FAIL" "drop/VSS was not measured" \
  scripts/ir_combined.py $cases/ir_good $cases/ir_unparsed
expect "ir, voltage file with a bad number" "IR FAIL" "miss: VDD: .*ValueError" \
  scripts/ir_combined.py $cases/ir_good $cases/ir_unparsed
expect "ir, missing chip run" "IR FAIL" "report.json: no ir check" \
  scripts/ir_combined.py $cases/ir_good $cases/no_such_run
expect "ir, no lane instance in the chip run" "IR FAIL" "no instance matches u_lane_9" \
  scripts/ir_combined.py $cases/ir_good $cases/ir_good --lane-instances "u_lane_9"

# supply pad currents
expect "pads, within the limits" "PADS PASS" "| VDD | sg13g2_IOPadVdd | 1 |" \
  scripts/pad_currents.py --lane-run $cases/ir_good --chip-mw 20 --pad-mw 70 --bonding $cases/bonding_one_each.txt
expect "pads, no core supply pad" "PADS FAIL" "VDD: no sg13g2_IOPadVdd in the bonding list" \
  scripts/pad_currents.py --lane-run $cases/ir_good --chip-mw 20 --pad-mw 70 --bonding $cases/bonding_no_vdd.txt
expect "pads, core current over the limit" "PADS FAIL" "miss: VDD: .* mA per pad over 747 mA" \
  scripts/pad_currents.py --lane-run $cases/ir_good --chip-mw 4000 --pad-mw 70 --bonding $cases/bonding_one_each.txt
expect "pads, lane run without a chip-level estimate" "PADS FAIL" "no chip-level estimate" \
  scripts/pad_currents.py --lane-run $cases/ir_good --pad-mw 70 --bonding $cases/bonding_one_each.txt
expect "pads, missing bonding list" "PADS FAIL" "bonding list .*No such file" \
  scripts/pad_currents.py --lane-run $cases/ir_good --chip-mw 20 --pad-mw 70 --bonding $cases/no_such_bonding.txt

# outline
expect "outline, three lanes" "OUTLINE FAIL" "miss: content: 3 lanes, 10 SRAMs" \
  scripts/outline.py --netlist $cases/outline_lane.v $cases/outline_three_lanes.v --check $cases/no_such.odb
expect "outline, missing netlist" "OUTLINE FAIL" "netlist $cases/no_such.v is missing" \
  scripts/outline.py --netlist $cases/outline_lane.v $cases/no_such.v

rm -f "$log"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
