#!/usr/bin/env bash
cd "$(dirname "$0")/../../.."
cases=tests/cases/gds
work=build/gds_work/cases
log=$(mktemp)
passed=0
failed=0
mkdir -p $work

# a case holds when the last line is the verdict and the log names the reason
expect() {
  local name=$1 verdict=$2 reason=$3
  shift 3
  "$@" >"$log" 2>&1
  local status=$?
  if [[ $(tail -n 1 "$log") == "$verdict" ]] && [[ $verdict == *PASS || $status -ne 0 ]] && grep -q -e "$reason" "$log"; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name, expected $verdict with '$reason', got exit $status:"
    tail -n 40 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# inputs, built from the kit's cells at run time
klayout -b -r $cases/cases.py -rd die=$work/die.gds

expect "finish, small die with flip-flops and straps" "GDS FINISH PASS" "0 markers in .*/finished/density.lyrdb" \
  flow/chip/finish_gds.sh $work/die.gds $work/die_finished.gds $work/finished

klayout -b -r $cases/cases.py -rd strip=$work/die_finished.gds -rd output=$work/die_unfilled.gds
expect "check, fill removed" "GDS FINISH FAIL" "marker AFil.g in tully_ptr: 1" \
  flow/chip/finish_gds.sh --check $work/die_unfilled.gds $work/unfilled
klayout -b -r $cases/cases.py -rd spoil=$work/die_finished.gds -rd kind=tm2 -rd output=$work/die_tm2.gds
expect "check, TopMetal2 line 3 um beside a strap" "GDS FINISH FAIL" "TM2.bR own check: 1 places" \
  flow/chip/finish_gds.sh --check $work/die_tm2.gds $work/tm2
klayout -b -r $cases/cases.py -rd spoil=$work/die_finished.gds -rd kind=metal1 -rd output=$work/die_metal1.gds
expect "check, Metal1 space in a window away from the origin" "GDS FINISH FAIL" "main deck markers in window ring_south" \
  flow/chip/finish_gds.sh --check $work/die_metal1.gds $work/metal1
expect "finish, no chip in the input" "GDS FINISH FAIL" "has no cell tully_ptr" \
  flow/chip/finish_gds.sh $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $work/stdcell.gds $work/stdcell

rm -f "$log"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
