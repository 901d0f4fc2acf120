SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
JOBS ?= 8

.PHONY: all test ci bench unit latency mutant-proofs signoff handoff clean FORCE

all: test

include flow/lane.mk
include flow/chip.mk
include flow/handoff.mk

# function checks of both levels
bench:
	signoff run signoff/tully_lane.toml --only lock,design,bench --out build/signoff/bench_lane -j $(JOBS)
	signoff run signoff/tully_ptr.toml --only lock,design,bench --out build/signoff/bench_ptr -j $(JOBS)

unit:
	bash tests/lane/run.sh
	bash tests/link/run.sh
	bash tests/core/run.sh

latency:
	bash tests/latency/run.sh

# the chip's surviving mutants, each proved to change no output of its unit, and the hold line bound
# that two of the proofs take as given
mutant-proofs:
	python3 tests/mutants/check.py
	python3 tests/mutants/check.py --selftest
	python3 tests/mutants/line_bound.py
	python3 tests/mutants/line_bound.py --selftest

test: ci

# each function run builds its bench three times, and only from nine jobs on does the sign-off command
# run the three builds at once
CI_FUNCTION_JOBS ?= 9
ci:
	bash scripts/steps.sh \
	  'function_ptr&' "signoff run signoff/tully_ptr.toml --only lock,design,bench,coverage,mutants --out build/ci/function_ptr -j $(CI_FUNCTION_JOBS)" \
	  'function_lane&' "signoff run signoff/tully_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/function_lane -j $(CI_FUNCTION_JOBS)" \
	  'mutant_proofs&' "python3 tests/mutants/check.py && python3 tests/mutants/check.py --selftest \
	    && python3 tests/mutants/line_bound.py && python3 tests/mutants/line_bound.py --selftest" \
	  unit_lane "bash tests/lane/run.sh" \
	  unit_link "bash tests/link/run.sh" \
	  unit_core "bash tests/core/run.sh" \
	  latency "bash tests/latency/run.sh" \
	  lane_place "$(MAKE) lane-place" \
	  early_lane "signoff run signoff/tully_lane.toml --early build/tully_lane/8_detail_place.odb --out build/ci/early_lane" \
	  chip_synth "$(MAKE) chip-synth" \
	  early_ptr "signoff run signoff/tully_ptr.toml --early build/tully_ptr/1_synth.v --out build/ci/early_ptr" \
	  floorplan_check "bash scripts/check_floorplan.sh" \
	  four_state "bash scripts/four_state.sh && bash scripts/four_state.sh --selftest" \
	  script_cases "bash tests/cases/power/run.sh && bash tests/cases/gds/run.sh && bash scripts/equiv_rtl.sh --selftest \
	    && bash scripts/antenna_strict.sh --selftest" \
	  wait "function_ptr function_lane mutant_proofs"

# both levels from a clean checkout to GDS, the sign-off command at each, then the project's own checks
# on the final layouts; every step runs, and the count line says what passed
# the lane's sign-off runs beside the chip's build, at three jobs, since the chip's long stages take
# twelve threads of the machine's fifteen cores
LANE_SIGNOFF_JOBS ?= 3
SIGNOFF_LANE := build/signoff/lane
SIGNOFF_PTR := build/signoff/ptr
FLAT_INPUTS := --chip-netlist $(SIGNOFF_PTR)/layout/final.v --chip-spef $(SIGNOFF_PTR)/parasitics/CORNER.spef \
  --lane-netlist $(SIGNOFF_LANE)/layout/final.v --lane-spef $(SIGNOFF_LANE)/parasitics/CORNER.spef \
  --stdcell-dir $(FLOW_HOME)/platforms/ihp-sg13g2/lib
signoff:
	bash scripts/steps.sh \
	  lane_gds "$(MAKE) lane-gds lane-views lane-picture" \
	  'signoff_lane&' "signoff run signoff/tully_lane.toml --out $(SIGNOFF_LANE) -j $(LANE_SIGNOFF_JOBS) --record" \
	  chip_gds "$(MAKE) chip-gds chip-picture" \
	  'antenna_strict&' "nice bash scripts/antenna_strict.sh build/tully_ptr/8_final.gds tully_ptr" \
	  wait signoff_lane \
	  signoff_ptr "signoff run signoff/tully_ptr.toml --out $(SIGNOFF_PTR) -j $(JOBS) --record" \
	  latency "bash tests/latency/run.sh" \
	  mutant_proofs "python3 tests/mutants/check.py && python3 tests/mutants/check.py --selftest \
	    && python3 tests/mutants/line_bound.py && python3 tests/mutants/line_bound.py --selftest" \
	  scan_shift "bash scripts/scan_shift.sh build/tully_ptr/9_final.odb build/tully_lane/12_final.odb" \
	  four_state "bash scripts/four_state.sh" \
	  flat_timing "bash scripts/flat_timing.sh --label final $(FLAT_INPUTS)" \
	  ir_combined "python3 scripts/ir_combined.py $(SIGNOFF_LANE) $(SIGNOFF_PTR)" \
	  pad_currents "python3 scripts/pad_currents.py --chip-run $(SIGNOFF_PTR)" \
	  outline "python3 scripts/outline.py --db build/tully_lane/12_final.odb build/tully_ptr/2_floorplan.odb \
	    --check build/tully_ptr/9_final.odb" \
	  script_selftests "bash tests/cases/power/run.sh && bash scripts/scan_shift.sh --selftest \
	    && bash scripts/four_state.sh --selftest && bash scripts/flat_timing.sh --selftest $(FLAT_INPUTS) \
	    && bash scripts/antenna_strict.sh --selftest && BONDING_SELFTEST=1 openroad -exit -no_splash scripts/bonding_list.tcl \
	    && python3 scripts/bus_plan.py --selftest --database build/tully_ptr/9_final.odb --parasitics $(SIGNOFF_PTR)/parasitics" \
	  handoff "$(MAKE) handoff"

clean:
	rm -rf build/*
