#!/usr/bin/env bash
set -euo pipefail

# IN.gds OUT.gds: seal ring and fill, then the kit's density deck on the whole and its main and maximal
# decks on the windows; --early IN.gds OUT.gds: seal ring and the windows' decks, no fill and no density
# deck, for a floorplan's stream; --check FINISHED.gds: no seal ring or fill added, the decks, windows and
# own TM2.bR check again on a finished GDS
early=0
if [[ ${1:-} == --early ]]; then
  early=1
  shift
fi
if (($# < 2)); then
  echo "usage: $0 [--early] IN.gds OUT.gds [WORK] | $0 --check FINISHED.gds [WORK]"
  exit 2
fi
flow=$(dirname "$(readlink -f "$0")")
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
decks=$kit/tech/drc
export PDK=ihp-sg13g2 KLAYOUT_PATH=$kit
gds=$2
work=${3:-build/gds_work}
mkdir -p "$work"

# the decks place a relative report path beside their input, so the work folder is made absolute
work=$(readlink -f "$work")
rm -f "$work"/windows.txt "$work"/window_* "$work"/density.* "$work"/tm2_br.txt

# seal ring and fill, or on a finished GDS neither; then the windows and the own TM2.bR check
if [[ $1 == --check ]]; then
  mode=(-rd check=1 -rd input="$gds")
elif ((early)); then
  mode=(-rd nofill=1 -rd input="$1" -rd output="$gds")
else
  mode=(-rd input="$1" -rd output="$gds")
fi
/usr/bin/time -f "finish: run time %e s, peak memory %M KB" \
  klayout -n sg13g2 -zz -r "$flow/finish_gds.py" "${mode[@]}" -rd work="$work" \
  > "$work/finish.log" 2>&1 || { tail -30 "$work/finish.log"; echo "miss: finish_gds.py stopped"; echo "GDS FINISH FAIL"; exit 1; }
grep '^\[' "$work/finish.log"
tail -1 "$work/finish.log"

# the kit's main and maximal decks on each window, two windows at a time, beside its density deck
# the decks run on two threads a window there, and the density deck on four
touch "$work/windows.txt"
window_decks() {
  local name=$1
  /usr/bin/time -f "window $name: run time %e s, peak memory %M KB" \
    klayout -b -r "$decks/ihp-sg13g2.drc" -rd input="$work/window_$name.gds" -rd topcell=tully_ptr \
    -rd report="$work/window_$name.lyrdb" -rd threads=2 > "$work/window_$name.log" 2>&1 || true
  /usr/bin/time -f "window $name, maximal deck: run time %e s, peak memory %M KB" \
    klayout -b -r "$decks/rule_decks/sg13g2_maximal.drc" -rd input="$work/window_$name.gds" -rd topcell=tully_ptr \
    -rd report="$work/window_${name}_maximal.lyrdb" -rd threads=2 -rd run_mode=deep \
    > "$work/window_${name}_maximal.log" 2>&1 || true
}
(
  while read -r name inside; do
    while (($(jobs -rp | wc -l) >= 2)); do wait -n || true; done
    window_decks "$name" &
  done < "$work/windows.txt"
  wait
) &
windows=$!

if ((early)); then
  echo "density: not run on an early layout" > "$work/density.log"
else
  /usr/bin/time -f "density: run time %e s, peak memory %M KB" \
    klayout -b -r "$decks/rule_decks/density.drc" -rd input="$gds" -rd topcell=tully_ptr -rd report="$work/density.lyrdb" \
    -rd threads=4 -rd run_mode=deep -rd drc_json="$kit/python/sg13g2_pycell_lib/sg13g2_tech_mod.json" \
    -rd drc_json_default="$decks/rule_decks/sg13g2_tech_default.json" > "$work/density.log" 2>&1 || true
fi
wait $windows

# verdict
misses=()
tail -1 "$work/density.log"
if ((early)); then
  :
elif grep -q "density table completed" "$work/density.log"; then
  grep -E "Total Area|Density %" "$work/density.log" | sed 's/^.*) : //'
  klayout -b -r "$flow/finish_gds.py" -rd markers="$work/density.lyrdb" || misses+=("density markers in $work/density.lyrdb")
else
  misses+=("the density deck did not finish, see $work/density.log")
fi
# the own TM2.bR check of finish_gds.py on the top cell's TopMetal2
if grep -q "^TM2.bR own check: 0 places" "$work/tm2_br.txt" 2>/dev/null; then
  tail -1 "$work/tm2_br.txt"
elif [[ -f $work/tm2_br.txt ]]; then
  head -5 "$work/tm2_br.txt"
  misses+=("$(tail -1 "$work/tm2_br.txt"), see $work/tm2_br.txt")
else
  misses+=("the TM2.bR own check wrote no $work/tm2_br.txt")
fi
while read -r name inside; do
  for deck in main maximal; do
    log=$work/window_$name.log report=$work/window_$name.lyrdb
    if [[ $deck == maximal ]]; then
      log=$work/window_${name}_maximal.log report=$work/window_${name}_maximal.lyrdb
    fi
    grep "^window $name[:,]" "$log" || true
    if grep -q "completed in" "$log"; then
      klayout -b -r "$flow/finish_gds.py" -rd markers="$report" -rd inside="$inside" \
        || misses+=("$deck deck markers in window $name inside $inside")
    else
      misses+=("the $deck deck did not finish on window $name, see $log")
    fi
  done
done < "$work/windows.txt"

if ((${#misses[@]})); then
  printf 'miss: %s\n' "${misses[@]}"
  echo "GDS FINISH FAIL"
  exit 1
fi
echo "GDS FINISH PASS"
