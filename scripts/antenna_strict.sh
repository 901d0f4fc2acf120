#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/antenna_strict
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
threads=1
selftest=0
python=${PYTHON_EXE:-python3}
arguments=()

usage() {
    echo "usage: $0 [--build DIR] [--deck FILE] [--threads N] GDS TOPCELL"
    echo "       $0 [--build DIR] --selftest"
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --selftest) selftest=1 ;;
        --build) [ $# -ge 2 ] || usage; build=$2; shift ;;
        --deck) [ $# -ge 2 ] || usage; deck=$2; shift ;;
        --threads) [ $# -ge 2 ] || usage; threads=$2; shift ;;
        -*) usage ;;
        *) arguments+=("$1") ;;
    esac
    shift
done

fail() {
    echo "$1"
    echo "ANTENNA FAIL ($2)"
    exit 1
}

# strict deck
# The kit's deck counts a diode that only a higher metal joins, and lets a net with a diode reach 20000.
# The edits drop the diode flag and zero a layer's ratio only where the diode is already joined at that layer.
make_deck() {
    local source=$1 strict=$2
    [ -f "$source" ] || { echo "no deck $source"; return 1; }
    local folder
    folder=$(cd "$(dirname "$source")" && pwd)
    mkdir -p "$(dirname "$strict")"
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$folder'|" "$source" > "$strict"
    local missed=0 pattern
    for pattern in 'area(d) > 0.16 ? 1 : 0' '{ var =>' "put('#{ratio_name}', area(#{var})" 'File.dirname(__FILE__)'; do
        if grep -qF "$pattern" "$strict"; then
            echo "the strict deck still holds \"$pattern\""
            missed=1
        fi
    done
    for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
        "script_dir = '$folder'"; do
        if ! grep -qF "$pattern" "$strict"; then
            echo "the strict deck lacks \"$pattern\""
            missed=1
        fi
    done
    return $missed
}

# one run of the strict deck and its verdict
check() {
    local gds=$1 top=$2 folder=$3 source=$4
    # klayout takes a relative report path from the folder of the GDS, so every path is made absolute
    mkdir -p "$folder"
    folder=$(cd "$folder" && pwd)
    [ -f "$gds" ] && gds=$(realpath "$gds")
    local strict=$folder/strict.drc report=$folder/antenna.lyrdb log=$folder/antenna.log
    rm -f "$strict" "$report" "$log"
    make_deck "$source" "$strict" || fail "$source does not take the strict edits" "deck not made"
    [ -f "$gds" ] || fail "no GDS $gds" "no input"
    echo "strict deck $strict from $source"

    local start=$SECONDS
    klayout -b -r "$strict" -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd threads="$threads" \
        > "$log" 2>&1
    local status=$?
    echo "klayout ran $((SECONDS - start)) s on $gds ($top), log $log"
    if [ $status -ne 0 ] || grep -q '^ERROR' "$log"; then
        grep -m 5 -i 'error' "$log"
        fail "klayout reported an error (status $status)" "klayout error"
    fi
    "$python" scripts/antenna_strict.py report "$report" --deck "$strict"
}

[[ $threads =~ ^[1-9][0-9]*$ ]] || usage
command -v klayout > /dev/null || fail "klayout is not on PATH" "no klayout"

if [ $selftest -eq 0 ]; then
    [ ${#arguments[@]} -eq 2 ] || usage
    check "${arguments[0]}" "${arguments[1]}" "$build" "$deck"
    exit $?
fi

# self-test
[ ${#arguments[@]} -eq 0 ] || usage
folder=$build/selftest
rm -rf "$folder"
mkdir -p "$folder/cases" "$folder/decks"
"$python" scripts/antenna_strict.py cases "$folder/cases" --deck "$deck" || fail "cannot write the test layouts" "selftest"

# each kit deck that lacks one of the edited lines
sed 's/area(d) > 0.16 ? 1 : 0/area(d) >= 0.16 ? 1 : 0/' "$deck" > "$folder/decks/diode_flag.drc"
sed 's/{ var =>/{ var.to_s =>/' "$deck" > "$folder/decks/layer_hash.drc"
sed 's/area(#{var})/area( #{var} )/' "$deck" > "$folder/decks/ratio.drc"
sed 's/script_dir/deck_dir/g' "$deck" > "$folder/decks/script_dir.drc"
echo "# antenna rules moved" > "$folder/decks/empty.drc"
head -c 2000 "$deck" > "$folder/decks/truncated.drc"

passed=0
total=0
expect() {
    local name=$1 verdict=$2 text=$3
    shift 3
    total=$((total + 1))
    bash scripts/antenna_strict.sh --build "$folder/$name" "$@" > "$folder/$name.log" 2>&1
    local status=$?
    local line
    line=$(grep -E '^ANTENNA (PASS|FAIL)' "$folder/$name.log" | tail -1)
    if [[ $line != "ANTENNA $verdict"* ]]; then
        echo "$name: expected $verdict, got '${line:-no result line}'"
    elif { [ "$verdict" = PASS ] && [ $status -ne 0 ]; } || { [ "$verdict" = FAIL ] && [ $status -eq 0 ]; }; then
        echo "$name: $line, but exit status $status"
    elif [ -n "$text" ] && ! grep -qF "$text" "$folder/$name.log"; then
        echo "$name: $line, but the output lacks \"$text\""
    else
        echo "$name: $line"
        passed=$((passed + 1))
    fi
}

cases=$folder/cases
kit=(--deck "$deck")
expect clean PASS "ANTENNA PASS (0 markers" "${kit[@]}" "$cases/clean.gds" clean
expect plate FAIL "Ant.b_Metal1: count 1, limit 200.0, worst ratio 800.0" "${kit[@]}" "$cases/plate.gds" plate
expect margin PASS "7 markers stand between 200 and 220" "${kit[@]}" "$cases/margin.gds" margin
expect over FAIL "Ant.b_Metal1: count 1, limit 200.0, worst ratio 230.0" "${kit[@]}" "$cases/over.gds" over
expect diode PASS "ANTENNA PASS (0 markers" "${kit[@]}" "$cases/diode.gds" diode
expect diode_metal2 FAIL "Ant.b_Metal1: count 1, limit 200.0, worst ratio 800.0" "${kit[@]}" "$cases/diode_metal2.gds" diode_metal2
expect top_cell FAIL "klayout error" "${kit[@]}" "$cases/clean.gds" no_such_cell
expect no_gds FAIL "no input" "${kit[@]}" "$cases/absent.gds" clean
for variant in diode_flag layer_hash ratio script_dir empty truncated; do
    expect "deck_$variant" FAIL "deck not made" --deck "$folder/decks/$variant.drc" "$cases/plate.gds" plate
done
expect deck_absent FAIL "deck not made" --deck "$folder/decks/absent.drc" "$cases/plate.gds" plate

# reports cut short or lacking rule categories
report_case() {
    local name=$1 report=$2 strict=$3 text=$4
    total=$((total + 1))
    if "$python" scripts/antenna_strict.py report "$report" --deck "$strict" > "$folder/$name.log" 2>&1 \
        || ! grep -qF "$text" "$folder/$name.log"; then
        echo "$name: not caught"
    else
        echo "$name: $(tail -1 "$folder/$name.log")"
        passed=$((passed + 1))
    fi
}

head -c 1500 "$folder/plate/antenna.lyrdb" > "$folder/cut.lyrdb"
report_case cut_report "$folder/cut.lyrdb" "$folder/plate/strict.drc" "ANTENNA FAIL (no readable report)"
grep -v '<name>Ant.b_TopMetal2</name>' "$folder/clean/antenna.lyrdb" > "$folder/partial.lyrdb"
report_case partial_report "$folder/partial.lyrdb" "$folder/clean/strict.drc" "ANTENNA FAIL (incomplete report)"

echo "$passed of $total cases as expected"
if [ $passed -eq $total ]; then
    echo "ANTENNA SELFTEST PASS"
    exit 0
fi
echo "ANTENNA SELFTEST FAIL"
exit 1
