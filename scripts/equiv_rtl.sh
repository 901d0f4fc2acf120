#!/bin/bash
# Sequential equivalence of one RTL unit between a git revision and the working tree, in Yosys:
# both forms are read with the kit's clock gate cell as a black box, flattened, and matched register
# by register (equiv_make), then proved with equiv_simple -seq 2 and equiv_induct; equiv_status
# -assert fails on any unproven cell. It serves RTL changes after the freeze that must not change
# behaviour, such as a restructured comparator.
#
#   bash scripts/equiv_rtl.sh REVISION MODULE FILE...    FILEs are the unit's sources, MODULE its top
#   bash scripts/equiv_rtl.sh --selftest                 the check must fail on a changed comparison
#
# Prints EQUIV PASS or EQUIV FAIL and exits 0 or 1.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${EQUIV_BUILD:-$root/build/equiv_rtl}

prove() {
  local gold_dir=$1 gate_dir=$2 top=$3 log=$4
  shift 4
  local gold_files="" gate_files="" file
  for file in "$@"; do
    gold_files="$gold_files $gold_dir/$file"
    gate_files="$gate_files $gate_dir/$file"
  done
  cat > "$work/stub.v" <<'EOF'
(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
EOF
  # each side read, flattened and stashed under its own name
  local side files reads=""
  for side in gold gate; do
    files=$gold_files
    [ "$side" = gate ] && files=$gate_files
    reads="$reads
    read_verilog -lib $work/stub.v
    read_slang --top $top $files
    hierarchy -top $top
    proc; memory; flatten; opt_clean
    rename $top $side
    design -stash $side"
  done
  yosys -q -l "$log" -p "
    $reads
    design -copy-from gold -as gold gold
    design -copy-from gate -as gate gate
    read_verilog -lib $work/stub.v
    equiv_make gold gate equiv
    hierarchy -top equiv
    async2sync
    equiv_simple -seq 2
    equiv_induct
    equiv_status -assert
  " > /dev/null 2>&1
}

if [ "${1:-}" = "--selftest" ]; then
  # the working tree's cluster unit against a copy whose comparator tells a > b instead of a >= b
  rm -rf "$work/selftest"
  mkdir -p "$work/selftest/gold/rtl" "$work/selftest/gate/rtl"
  cp "$root/rtl/cluster_unit.sv" "$root/rtl/clock_gate.sv" "$work/selftest/gold/rtl/"
  cp "$root/rtl/clock_gate.sv" "$work/selftest/gate/rtl/"
  sed 's/return generate_bits\[0\] || propagate_bits\[0\];/return generate_bits[0];/' \
    "$root/rtl/cluster_unit.sv" > "$work/selftest/gate/rtl/cluster_unit.sv"
  if cmp -s "$root/rtl/cluster_unit.sv" "$work/selftest/gate/rtl/cluster_unit.sv"; then
    echo "EQUIV SELFTEST FAIL: the comparator's return line was not found"
    exit 1
  fi
  mkdir -p "$work"
  if prove "$work/selftest/gold" "$work/selftest/gate" cluster_unit "$work/selftest.log" \
      rtl/cluster_unit.sv rtl/clock_gate.sv; then
    echo "EQUIV SELFTEST FAIL: a changed comparison was proved equal"
    exit 1
  fi
  if ! grep -q "unproven" "$work/selftest.log"; then
    echo "EQUIV SELFTEST FAIL: the check failed without naming unproven cells ($work/selftest.log)"
    exit 1
  fi
  echo "EQUIV SELFTEST PASS: the changed comparison left $(grep -o 'Found [0-9]* unproven .equiv cells in module' "$work/selftest.log" | tail -1 | cut -d' ' -f2) cells unproven"
  exit 0
fi

if [ $# -lt 3 ]; then
  echo "usage: $0 REVISION MODULE FILE... | --selftest"
  exit 2
fi
revision=$1
top=$2
shift 2
rm -rf "$work/gold"
mkdir -p "$work/gold"
for file in "$@"; do
  mkdir -p "$work/gold/$(dirname "$file")"
  if ! git -C "$root" show "$revision:$file" > "$work/gold/$file"; then
    echo "EQUIV FAIL: $file is not in $revision"
    exit 1
  fi
done
if prove "$work/gold" "$root" "$top" "$work/equiv.log" "$@"; then
  echo "EQUIV PASS: $top of the working tree equals $top of $revision ($(grep -o 'Found [0-9]* \$equiv cells' "$work/equiv.log" | tail -1))"
  exit 0
fi
echo "EQUIV FAIL: $top of the working tree differs from $top of $revision, or the check did not finish ($work/equiv.log)"
grep -i "unproven\|error" "$work/equiv.log" | head -20
exit 1
