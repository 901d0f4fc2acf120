#!/usr/bin/env bash
set -euo pipefail

if (($# < 2)); then
  echo "usage: $0 IN.gds OUT.gds [WORK] | $0 --check FINISHED.gds [WORK]"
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
rm -f "$work"/windows.txt "$work"/window_* "$work"/density.*

# seal ring and fill
if [[ $1 != --check ]]; then
  /usr/bin/time -f "finish: run time %e s, peak memory %M KB" \
    klayout -n sg13g2 -zz -r "$flow/finish_gds.py" -rd input="$1" -rd output="$gds" -rd work="$work" \
    > "$work/finish.log" 2>&1 || { tail -30 "$work/finish.log"; echo "miss: the fill step stopped"; echo "GDS FINISH FAIL"; exit 1; }
  grep '^\[' "$work/finish.log"
  tail -1 "$work/finish.log"
fi

# the kit's main deck on the windows, beside its density deck
# the main deck runs on two threads there, and the density deck on four
touch "$work/windows.txt"
(
  while read -r name inside; do
    /usr/bin/time -f "window $name: run time %e s, peak memory %M KB" \
      klayout -b -r "$decks/ihp-sg13g2.drc" -rd input="$work/window_$name.gds" -rd topcell=tully_ptr \
      -rd report="$work/window_$name.lyrdb" -rd threads=2 > "$work/window_$name.log" 2>&1 || true
  done < "$work/windows.txt"
) &
windows=$!

/usr/bin/time -f "density: run time %e s, peak memory %M KB" \
  klayout -b -r "$decks/rule_decks/density.drc" -rd input="$gds" -rd topcell=tully_ptr -rd report="$work/density.lyrdb" \
  -rd threads=4 -rd run_mode=deep -rd drc_json="$kit/python/sg13g2_pycell_lib/sg13g2_tech_mod.json" \
  -rd drc_json_default="$decks/rule_decks/sg13g2_tech_default.json" > "$work/density.log" 2>&1 || true
wait $windows

# verdict
misses=()
tail -1 "$work/density.log"
if grep -q "density table completed" "$work/density.log"; then
  grep -E "Total Area|Density %" "$work/density.log" | sed 's/^.*) : //'
  klayout -b -r "$flow/finish_gds.py" -rd markers="$work/density.lyrdb" || misses+=("density markers in $work/density.lyrdb")
else
  misses+=("the density deck did not finish, see $work/density.log")
fi
while read -r name inside; do
  grep "^window $name:" "$work/window_$name.log" || true
  if grep -q "completed in" "$work/window_$name.log"; then
    klayout -b -r "$flow/finish_gds.py" -rd markers="$work/window_$name.lyrdb" -rd inside="$inside" \
      || misses+=("main deck markers in window $name inside $inside")
  else
    misses+=("the main deck did not finish on window $name, see $work/window_$name.log")
  fi
done < "$work/windows.txt"

if ((${#misses[@]})); then
  printf 'miss: %s\n' "${misses[@]}"
  echo "GDS FINISH FAIL"
  exit 1
fi
echo "GDS FINISH PASS"
