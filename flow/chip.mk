FLOW_HOME ?= /opt/orfs/flow
CHIP_RTL ?= $(sort $(wildcard rtl/*.sv))
CHIP_FLOW := flow/chip
CHIP_BUILD := build/tully_ptr
CHIP_ORFS := $(CHIP_BUILD)/orfs/results/ihp-sg13g2/tully_ptr/base
CHIP_COMMON := $(CHIP_FLOW)/load.tcl $(CHIP_FLOW)/tully_ptr.sdc

# the lane's views and its routed database, whose cell area sizes the core
CHIP_LANE_LEF ?= build/tully_lane/views/tully_lane.lef
CHIP_LANE_LIB_SLOW ?= build/tully_lane/views/tully_lane_slow.lib
CHIP_LANE_LIB_FAST ?= build/tully_lane/views/tully_lane_fast.lib
CHIP_LANE_DB ?= build/tully_lane/12_final.odb
CHIP_LANE_VIEWS := $(CHIP_LANE_LEF) $(CHIP_LANE_LIB_SLOW) $(CHIP_LANE_LIB_FAST)

# CHIP_REGIONS=1 places with the regions of flow/chip/regions.tcl, a variant that needs a build folder of its
# own (CHIP_BUILD=build/tully_ptr_regions), since the stage hashes do not see the variable
CHIP_REGIONS ?= 0

CHIP_OPENROAD := CHIP_BUILD=$(abspath $(CHIP_BUILD)) CHIP_REGIONS=$(CHIP_REGIONS) CHIP_LANE_LEF=$(abspath $(CHIP_LANE_LEF)) \
	CHIP_LANE_LIB_SLOW=$(abspath $(CHIP_LANE_LIB_SLOW)) CHIP_LANE_LIB_FAST=$(abspath $(CHIP_LANE_LIB_FAST)) \
	CHIP_LANE_DB=$(abspath $(CHIP_LANE_DB)) FLOW_HOME=$(FLOW_HOME) \
	/usr/bin/time -f "run time %e s" openroad -exit -no_splash -threads 4

.PHONY: chip-synth chip-floorplan chip-floorplan-gds chip-place chip-report chip-cts chip-groute chip-route chip-final chip-gds chip-picture chip-force

chip-synth: $(CHIP_BUILD)/1_synth.v
chip-floorplan: $(CHIP_BUILD)/4_pdn.odb
chip-place: $(CHIP_BUILD)/5_place.odb
chip-report: $(CHIP_BUILD)/reports/summary.rpt
chip-cts: $(CHIP_BUILD)/reports/6_cts/summary.rpt
chip-groute: $(CHIP_BUILD)/reports/7_global_route/summary.rpt
chip-route: $(CHIP_BUILD)/reports/8_route/summary.rpt
chip-final: $(CHIP_BUILD)/reports/9_final/summary.rpt
chip-gds: $(CHIP_BUILD)/8_final.gds

# stage inputs
CHIP_INPUTS_synth := $(CHIP_RTL) $(CHIP_FLOW)/config.mk $(CHIP_FLOW)/tully_ptr.sdc
CHIP_INPUTS_floorplan := $(CHIP_FLOW)/floorplan.tcl $(CHIP_FLOW)/pads.tcl $(CHIP_FLOW)/port_pins.tcl \
	$(CHIP_COMMON) $(CHIP_LANE_VIEWS) $(CHIP_LANE_DB) $(CHIP_BUILD)/1_synth.v
CHIP_INPUTS_macros := $(CHIP_FLOW)/macros.tcl $(CHIP_FLOW)/bands.tcl $(CHIP_COMMON) $(CHIP_BUILD)/2_floorplan.odb
CHIP_INPUTS_pdn := $(CHIP_FLOW)/pdn.tcl $(CHIP_COMMON) $(CHIP_BUILD)/3_macros.odb
CHIP_INPUTS_place := $(CHIP_FLOW)/place.tcl $(CHIP_FLOW)/regions.tcl $(CHIP_FLOW)/rebuffer_chains.tcl $(CHIP_FLOW)/scan.tcl $(CHIP_FLOW)/bands.tcl \
	$(CHIP_FLOW)/constraints.tcl $(CHIP_COMMON) $(CHIP_BUILD)/4_pdn.odb
CHIP_INPUTS_report := $(CHIP_FLOW)/report.tcl $(CHIP_FLOW)/picture.py $(CHIP_COMMON) $(CHIP_BUILD)/5_place.odb
CHIP_INPUTS_cts := $(CHIP_FLOW)/cts.tcl $(CHIP_FLOW)/rebuffer_chains.tcl $(CHIP_FLOW)/shift_hold.tcl $(CHIP_COMMON) $(CHIP_LANE_VIEWS) $(CHIP_BUILD)/5_place.odb
CHIP_INPUTS_global_route := $(CHIP_FLOW)/global_route.tcl $(CHIP_FLOW)/rebuffer_chains.tcl $(CHIP_COMMON) $(CHIP_LANE_VIEWS) $(CHIP_BUILD)/6_cts.odb
CHIP_INPUTS_report_6_cts := $(CHIP_FLOW)/stage_timing.tcl $(CHIP_COMMON) $(CHIP_LANE_VIEWS) $(CHIP_BUILD)/6_cts.odb
CHIP_INPUTS_report_7_global_route := $(CHIP_FLOW)/stage_timing.tcl $(CHIP_COMMON) $(CHIP_LANE_VIEWS) \
	$(CHIP_BUILD)/7_global_route.odb
CHIP_INPUTS_route := $(CHIP_FLOW)/route.tcl $(CHIP_COMMON) $(CHIP_LANE_VIEWS) $(CHIP_BUILD)/7_global_route.odb
CHIP_INPUTS_report_8_route := $(CHIP_FLOW)/stage_timing.tcl $(CHIP_COMMON) $(CHIP_LANE_VIEWS) $(CHIP_BUILD)/8_route.odb
CHIP_INPUTS_final := $(CHIP_FLOW)/extract.tcl $(CHIP_FLOW)/eco.tcl $(CHIP_FLOW)/edits.tcl $(CHIP_FLOW)/weak_drivers.tcl \
	$(CHIP_FLOW)/route_opens.tcl $(CHIP_COMMON) $(CHIP_LANE_VIEWS) $(CHIP_BUILD)/8_route.odb
CHIP_INPUTS_opens := $(CHIP_FLOW)/route_opens.tcl $(CHIP_COMMON) $(CHIP_LANE_VIEWS) $(CHIP_BUILD)/9_eco.odb
CHIP_INPUTS_detours := $(CHIP_FLOW)/extract.tcl $(CHIP_FLOW)/detours.tcl $(CHIP_FLOW)/edits.tcl $(CHIP_COMMON) $(CHIP_LANE_VIEWS) $(CHIP_BUILD)/9_opens.odb
CHIP_INPUTS_mend := $(CHIP_FLOW)/extract.tcl $(CHIP_FLOW)/mend.tcl $(CHIP_FLOW)/mend_route.tcl $(CHIP_FLOW)/edits.tcl $(CHIP_COMMON) $(CHIP_LANE_VIEWS) \
	$(CHIP_BUILD)/9_detours.odb
CHIP_INPUTS_hold := $(CHIP_FLOW)/extract.tcl $(CHIP_FLOW)/mend_hold.tcl $(CHIP_FLOW)/edits.tcl $(CHIP_COMMON) $(CHIP_LANE_VIEWS) \
	$(CHIP_BUILD)/9_mended.odb
CHIP_INPUTS_trim := $(CHIP_FLOW)/extract.tcl $(CHIP_FLOW)/trim.tcl $(CHIP_FLOW)/late.tcl $(CHIP_FLOW)/mend_route.tcl $(CHIP_FLOW)/edits.tcl $(CHIP_COMMON) $(CHIP_LANE_VIEWS) \
	$(CHIP_BUILD)/9_hold.odb
CHIP_INPUTS_rules := $(CHIP_FLOW)/extract.tcl $(CHIP_FLOW)/rules.tcl $(CHIP_FLOW)/late.tcl $(CHIP_FLOW)/mend_route.tcl $(CHIP_FLOW)/edits.tcl $(CHIP_COMMON) $(CHIP_LANE_VIEWS) \
	$(CHIP_BUILD)/9_trim.odb
CHIP_INPUTS_crossing := $(CHIP_FLOW)/extract.tcl $(CHIP_FLOW)/crossing_hold.tcl $(CHIP_FLOW)/late.tcl $(CHIP_FLOW)/mend_route.tcl $(CHIP_FLOW)/edits.tcl $(CHIP_COMMON) $(CHIP_LANE_VIEWS) \
	$(CHIP_BUILD)/9_rules.odb
CHIP_INPUTS_setup := $(CHIP_FLOW)/extract.tcl $(CHIP_FLOW)/clock_detours.tcl $(CHIP_FLOW)/final_setup.tcl $(CHIP_FLOW)/late.tcl $(CHIP_FLOW)/mend_route.tcl $(CHIP_FLOW)/edits.tcl $(CHIP_COMMON) $(CHIP_LANE_VIEWS) \
	$(CHIP_BUILD)/9_crossing.odb
CHIP_INPUTS_diodes := $(CHIP_FLOW)/sram_diodes.tcl $(CHIP_FLOW)/late.tcl $(CHIP_FLOW)/mend_route.tcl $(CHIP_FLOW)/edits.tcl $(CHIP_COMMON) \
	$(CHIP_BUILD)/9_setup.odb
CHIP_INPUTS_report_9_final := $(CHIP_FLOW)/stage_timing.tcl $(CHIP_COMMON) $(CHIP_LANE_VIEWS) $(CHIP_BUILD)/9_final.odb

# content hashes
# a stage reruns when the content of its inputs changes, whatever their dates
$(CHIP_BUILD)/%.inputs.sha: chip-force
	@mkdir -p $(@D)
	@sha256sum $(CHIP_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

chip-force:

$(CHIP_BUILD)/floorplan.inputs.sha: $(CHIP_BUILD)/1_synth.v
$(CHIP_BUILD)/macros.inputs.sha: $(CHIP_BUILD)/2_floorplan.odb
$(CHIP_BUILD)/pdn.inputs.sha: $(CHIP_BUILD)/3_macros.odb
$(CHIP_BUILD)/place.inputs.sha: $(CHIP_BUILD)/4_pdn.odb
$(CHIP_BUILD)/report.inputs.sha: $(CHIP_BUILD)/5_place.odb
$(CHIP_BUILD)/cts.inputs.sha: $(CHIP_BUILD)/5_place.odb
$(CHIP_BUILD)/route.inputs.sha: $(CHIP_BUILD)/7_global_route.odb
$(CHIP_BUILD)/report_8_route.inputs.sha: $(CHIP_BUILD)/8_route.odb
$(CHIP_BUILD)/final.inputs.sha: $(CHIP_BUILD)/8_route.odb
$(CHIP_BUILD)/opens.inputs.sha: $(CHIP_BUILD)/9_eco.odb
$(CHIP_BUILD)/detours.inputs.sha: $(CHIP_BUILD)/9_opens.odb
$(CHIP_BUILD)/mend.inputs.sha: $(CHIP_BUILD)/9_detours.odb
$(CHIP_BUILD)/hold.inputs.sha: $(CHIP_BUILD)/9_mended.odb
$(CHIP_BUILD)/trim.inputs.sha: $(CHIP_BUILD)/9_hold.odb
$(CHIP_BUILD)/rules.inputs.sha: $(CHIP_BUILD)/9_trim.odb
$(CHIP_BUILD)/crossing.inputs.sha: $(CHIP_BUILD)/9_rules.odb
$(CHIP_BUILD)/setup.inputs.sha: $(CHIP_BUILD)/9_crossing.odb
$(CHIP_BUILD)/diodes.inputs.sha: $(CHIP_BUILD)/9_setup.odb
$(CHIP_BUILD)/report_9_final.inputs.sha: $(CHIP_BUILD)/9_final.odb
$(CHIP_BUILD)/global_route.inputs.sha: $(CHIP_BUILD)/6_cts.odb
$(CHIP_BUILD)/report_6_cts.inputs.sha: $(CHIP_BUILD)/6_cts.odb
$(CHIP_BUILD)/report_7_global_route.inputs.sha: $(CHIP_BUILD)/7_global_route.odb

# synthesis, with the lane as a black box
$(CHIP_BUILD)/1_synth.v: $(CHIP_BUILD)/synth.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(CHIP_FLOW)/config.mk) \
		WORK_HOME=$(abspath $(CHIP_BUILD)/orfs) NUM_CORES=4 CHIP_RTL="$(CHIP_RTL)" \
		clean_synth $(abspath $(CHIP_ORFS))/1_2_yosys.v > $(CHIP_BUILD)/logs/synth.log 2>&1 \
		|| (tail -30 $(CHIP_BUILD)/logs/synth.log; exit 1)
	cp $(CHIP_ORFS)/1_2_yosys.v $@
	cp $(CHIP_BUILD)/orfs/reports/ihp-sg13g2/tully_ptr/base/synth_stat.txt $(CHIP_BUILD)/1_synth_stat.txt

# floorplan
$(CHIP_BUILD)/2_floorplan.odb: $(CHIP_BUILD)/floorplan.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs
	CHIP_NETLIST=$(abspath $(CHIP_BUILD)/1_synth.v) $(CHIP_OPENROAD) $(CHIP_FLOW)/floorplan.tcl \
		> $(CHIP_BUILD)/logs/floorplan.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/floorplan.log; exit 1)

$(CHIP_BUILD)/3_macros.odb: $(CHIP_BUILD)/macros.inputs.sha
$(CHIP_BUILD)/4_pdn.odb: $(CHIP_BUILD)/pdn.inputs.sha
$(CHIP_BUILD)/3_macros.odb $(CHIP_BUILD)/4_pdn.odb: $(CHIP_BUILD)/%.odb:
	@mkdir -p $(CHIP_BUILD)/logs
	$(CHIP_OPENROAD) $(CHIP_FLOW)/$(word 2,$(subst _, ,$*)).tcl > $(CHIP_BUILD)/logs/$*.log 2>&1 \
		|| (rm -f $@; tail -30 $(CHIP_BUILD)/logs/$*.log; exit 1)

# placement, then both modes held to be fully constrained on the stitched design
$(CHIP_BUILD)/5_place.odb: $(CHIP_BUILD)/place.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs
	$(CHIP_OPENROAD) $(CHIP_FLOW)/place.tcl > $(CHIP_BUILD)/logs/5_place.log 2>&1 \
		|| (rm -f $@; tail -30 $(CHIP_BUILD)/logs/5_place.log; exit 1)
	for mode in func shift; do \
		CHIP_MODE=$$mode $(CHIP_OPENROAD) $(CHIP_FLOW)/constraints.tcl > $(CHIP_BUILD)/logs/constraints_$$mode.log 2>&1 \
			|| { rm -f $@; tail -30 $(CHIP_BUILD)/logs/constraints_$$mode.log; exit 1; }; \
	done

# reports: slack per mode and corner, utilization, congestion and a picture
$(CHIP_BUILD)/reports/summary.rpt: $(CHIP_BUILD)/report.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs $(CHIP_BUILD)/reports
	for mode in func shift; do \
		CHIP_MODE=$$mode $(CHIP_OPENROAD) $(CHIP_FLOW)/report.tcl > $(CHIP_BUILD)/logs/report_$$mode.log 2>&1 \
			|| { tail -30 $(CHIP_BUILD)/logs/report_$$mode.log; exit 1; }; \
	done
	CHIP_BUILD=$(abspath $(CHIP_BUILD)) CHIP_LANE_LEF=$(abspath $(CHIP_LANE_LEF)) \
		klayout -zz -r $(CHIP_FLOW)/picture.py > $(CHIP_BUILD)/logs/picture.log 2>&1 \
		|| (tail -30 $(CHIP_BUILD)/logs/picture.log; exit 1)
	cat $(CHIP_BUILD)/reports/layout.rpt $(CHIP_BUILD)/reports/timing_func.rpt $(CHIP_BUILD)/reports/timing_shift.rpt > $@.new
	mv $@.new $@
	cat $@

# clock trees with repair, then global route with repair
$(CHIP_BUILD)/6_cts.odb: $(CHIP_BUILD)/cts.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs
	$(CHIP_OPENROAD) $(CHIP_FLOW)/cts.tcl > $(CHIP_BUILD)/logs/6_cts.log 2>&1 \
		|| (rm -f $@; tail -30 $(CHIP_BUILD)/logs/6_cts.log; exit 1)
	$(CHIP_OPENROAD) $(CHIP_FLOW)/shift_hold.tcl > $(CHIP_BUILD)/logs/6_cts_shift_hold.log 2>&1 \
		|| (rm -f $@; tail -30 $(CHIP_BUILD)/logs/6_cts_shift_hold.log; exit 1)

$(CHIP_BUILD)/7_global_route.odb: $(CHIP_BUILD)/global_route.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs
	$(CHIP_OPENROAD) $(CHIP_FLOW)/global_route.tcl > $(CHIP_BUILD)/logs/7_global_route.log 2>&1 \
		|| (rm -f $@; tail -30 $(CHIP_BUILD)/logs/7_global_route.log; exit 1)

# stage timing with propagated clocks, one session for each mode and corner
$(CHIP_BUILD)/reports/%/summary.rpt: $(CHIP_BUILD)/report_%.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs $(@D)
	for mode in func shift; do for corner in slow fast; do \
		CHIP_STAGE=$* CHIP_MODE=$$mode CHIP_CORNER=$$corner $(CHIP_OPENROAD) $(CHIP_FLOW)/stage_timing.tcl \
			> $(CHIP_BUILD)/logs/timing_$*_$${mode}_$$corner.log 2>&1 \
			|| { tail -30 $(CHIP_BUILD)/logs/timing_$*_$${mode}_$$corner.log; exit 1; }; \
	done; done
	for report in $(@D)/timing_*.rpt; do sed '/^Clock /,$$d' $$report; echo; done > $@.new
	mv $@.new $@
	cat $@

# detailed route, antenna rounds and fill, the long step, at twelve threads of the machine's fifteen cores
$(CHIP_BUILD)/8_route.odb: $(CHIP_BUILD)/route.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs
	$(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/route.tcl > $(CHIP_BUILD)/logs/8_route.log 2>&1 \
		|| (rm -f $@; tail -30 $(CHIP_BUILD)/logs/8_route.log; exit 1)

$(CHIP_BUILD)/8_route.def: $(CHIP_BUILD)/8_route.odb ;

# timing ECO on the extracted routes, one round a mode at twelve threads: func isolates weak drivers and
# repairs design rules, setup and hold, then shift repairs the hold misses that only its clocks show;
# the nets of the func round's isolation buffers are routed before shift's extraction, since routed
# after its hold round they moved three hold paths by 0.16 ns (run chip_final_10)
$(CHIP_BUILD)/9_eco.odb: $(CHIP_BUILD)/final.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs
	set -e; previous=8_route; for mode in func shift; do \
		CHIP_STAGE=$$previous $(CHIP_OPENROAD) $(CHIP_FLOW)/extract.tcl > $(CHIP_BUILD)/logs/9_extract_$$mode.log 2>&1 \
			|| { rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_extract_$$mode.log; exit 1; }; \
		CHIP_STAGE=$$previous CHIP_ECO_MODE=$$mode CHIP_ECO_OUT=9_eco_$$mode \
			$(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/eco.tcl > $(CHIP_BUILD)/logs/9_eco_$$mode.log 2>&1 \
			|| { rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_eco_$$mode.log; exit 1; }; \
		previous=9_eco_$$mode; \
		if [ $$mode = func ]; then \
			CHIP_STAGE=9_eco_func CHIP_OPENS_OUT=9_eco_func_routed $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) \
				$(CHIP_FLOW)/route_opens.tcl > $(CHIP_BUILD)/logs/9_eco_func_opens.log 2>&1 \
				|| { rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_eco_func_opens.log; exit 1; }; \
			previous=9_eco_func_routed; \
		fi; \
	done
	cp $(CHIP_BUILD)/9_eco_shift.odb $@

# the nets that the ECO's buffers made before its incremental global route began, routed
$(CHIP_BUILD)/9_opens.odb: $(CHIP_BUILD)/opens.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs
	CHIP_STAGE=9_eco CHIP_OPENS_OUT=9_opens $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/route_opens.tcl \
		> $(CHIP_BUILD)/logs/9_route_opens.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_route_opens.log; exit 1)

# nets on failing setup paths that the ECO's incremental route sent on detours, routed again on the
# extracted routes of 9_opens (flow/chip/detours.tcl)
$(CHIP_BUILD)/9_detours.odb: $(CHIP_BUILD)/detours.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs
	CHIP_STAGE=9_opens $(CHIP_OPENROAD) $(CHIP_FLOW)/extract.tcl > $(CHIP_BUILD)/logs/9_extract_opens.log 2>&1 \
		|| (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_extract_opens.log; exit 1)
	CHIP_STAGE=9_opens CHIP_DETOURS_OUT=9_detours $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/detours.tcl \
		> $(CHIP_BUILD)/logs/9_detours.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_detours.log; exit 1)

# design-rule misses, weak drivers on failing setup paths and slow leaf clock nets, mended on the
# extracted routes of 9_detours (flow/chip/mend.tcl, flow/chip/mend_route.tcl)
$(CHIP_BUILD)/9_mended.odb: $(CHIP_BUILD)/mend.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs
	CHIP_STAGE=9_detours $(CHIP_OPENROAD) $(CHIP_FLOW)/extract.tcl > $(CHIP_BUILD)/logs/9_extract_detours.log 2>&1 \
		|| (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_extract_detours.log; exit 1)
	CHIP_STAGE=9_detours CHIP_MEND_OUT=9_mended $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/mend.tcl \
		> $(CHIP_BUILD)/logs/9_mend.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_mend.log; exit 1)
	CHIP_MEND_OUT=9_mended $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/mend_route.tcl \
		> $(CHIP_BUILD)/logs/9_mend_route.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_mend_route.log; exit 1)

# hold misses that the mend stage's clock edits made, repaired on the extracted routes of 9_mended
# (flow/chip/mend_hold.tcl)
$(CHIP_BUILD)/9_hold.odb: $(CHIP_BUILD)/hold.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs
	CHIP_STAGE=9_mended $(CHIP_OPENROAD) $(CHIP_FLOW)/extract.tcl > $(CHIP_BUILD)/logs/9_extract_mended.log 2>&1 \
		|| (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_extract_mended.log; exit 1)
	CHIP_STAGE=9_mended CHIP_HOLD_OUT=9_hold $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/mend_hold.tcl \
		> $(CHIP_BUILD)/logs/9_mend_hold.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_mend_hold.log; exit 1)

# delay cells off failing setup paths, weak drivers, design rules and hold on branches, on the extracted
# routes of 9_hold (flow/chip/trim.tcl), routed along guides (flow/chip/mend_route.tcl)
$(CHIP_BUILD)/9_trim.odb: $(CHIP_BUILD)/trim.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs
	CHIP_STAGE=9_hold $(CHIP_OPENROAD) $(CHIP_FLOW)/extract.tcl > $(CHIP_BUILD)/logs/9_extract_hold.log 2>&1 \
		|| (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_extract_hold.log; exit 1)
	CHIP_STAGE=9_hold CHIP_MEND_OUT=9_trim $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/trim.tcl \
		> $(CHIP_BUILD)/logs/9_trim.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_trim.log; exit 1)
	CHIP_MEND_OUT=9_trim $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/mend_route.tcl \
		> $(CHIP_BUILD)/logs/9_trim_route.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_trim_route.log; exit 1)

# design-rule misses that the trim stage's routes left, on the extracted routes of 9_trim
# (flow/chip/rules.tcl), routed along guides (flow/chip/mend_route.tcl)
$(CHIP_BUILD)/9_rules.odb: $(CHIP_BUILD)/rules.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs
	CHIP_STAGE=9_trim $(CHIP_OPENROAD) $(CHIP_FLOW)/extract.tcl > $(CHIP_BUILD)/logs/9_extract_trim.log 2>&1 \
		|| (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_extract_trim.log; exit 1)
	CHIP_STAGE=9_trim CHIP_MEND_OUT=9_rules $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/rules.tcl \
		> $(CHIP_BUILD)/logs/9_rules.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_rules.log; exit 1)
	CHIP_MEND_OUT=9_rules $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/mend_route.tcl \
		> $(CHIP_BUILD)/logs/9_rules_route.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_rules_route.log; exit 1)

# hold in shift on the paths from link clocks' registers, which func does not time for hold, mended on
# branches where func setup has room, on the extracted routes of 9_rules (flow/chip/crossing_hold.tcl),
# routed along guides (flow/chip/mend_route.tcl)
$(CHIP_BUILD)/9_crossing.odb: $(CHIP_BUILD)/crossing.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs
	CHIP_STAGE=9_rules $(CHIP_OPENROAD) $(CHIP_FLOW)/extract.tcl > $(CHIP_BUILD)/logs/9_extract_rules.log 2>&1 \
		|| (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_extract_rules.log; exit 1)
	CHIP_STAGE=9_rules CHIP_CROSSING_PASS=paths $(CHIP_OPENROAD) $(CHIP_FLOW)/crossing_hold.tcl \
		> $(CHIP_BUILD)/logs/9_crossing_paths.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_crossing_paths.log; exit 1)
	CHIP_STAGE=9_rules CHIP_CROSSING_PASS=insert CHIP_MEND_OUT=9_crossing $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) \
		$(CHIP_FLOW)/crossing_hold.tcl > $(CHIP_BUILD)/logs/9_crossing_hold.log 2>&1 \
		|| (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_crossing_hold.log; exit 1)
	CHIP_MEND_OUT=9_crossing $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/mend_route.tcl \
		> $(CHIP_BUILD)/logs/9_crossing_route.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_crossing_route.log; exit 1)

# clock nets on detours routed again (flow/chip/clock_detours.tcl), then the setup misses that the
# crossing-hold stage left, on the extracted routes of 9_clocks: gates sized up, then a later clock in
# steps of a buf_4 where the paths after the register have room, then hold kept (flow/chip/final_setup.tcl),
# routed along guides (flow/chip/mend_route.tcl)
$(CHIP_BUILD)/9_setup.odb: $(CHIP_BUILD)/setup.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs
	CHIP_STAGE=9_crossing $(CHIP_OPENROAD) $(CHIP_FLOW)/extract.tcl > $(CHIP_BUILD)/logs/9_extract_crossing.log 2>&1 \
		|| (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_extract_crossing.log; exit 1)
	CHIP_STAGE=9_crossing CHIP_MEND_OUT=9_clocks $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/clock_detours.tcl \
		> $(CHIP_BUILD)/logs/9_clock_detours.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_clock_detours.log; exit 1)
	CHIP_MEND_OUT=9_clocks $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/mend_route.tcl \
		> $(CHIP_BUILD)/logs/9_clock_detours_route.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_clock_detours_route.log; exit 1)
	CHIP_STAGE=9_clocks $(CHIP_OPENROAD) $(CHIP_FLOW)/extract.tcl > $(CHIP_BUILD)/logs/9_extract_clocks.log 2>&1 \
		|| (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_extract_clocks.log; exit 1)
	CHIP_STAGE=9_clocks CHIP_MEND_OUT=9_setup $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/final_setup.tcl \
		> $(CHIP_BUILD)/logs/9_final_setup.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_final_setup.log; exit 1)
	CHIP_MEND_OUT=9_setup $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/mend_route.tcl \
		> $(CHIP_BUILD)/logs/9_final_setup_route.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_final_setup_route.log; exit 1)

# antenna diodes beside the SRAM inputs of long nets (flow/chip/sram_diodes.tcl), routed along guides
$(CHIP_BUILD)/9_final.odb: $(CHIP_BUILD)/diodes.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs
	CHIP_STAGE=9_setup CHIP_MEND_OUT=9_final $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/sram_diodes.tcl \
		> $(CHIP_BUILD)/logs/9_sram_diodes.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_sram_diodes.log; exit 1)
	CHIP_MEND_OUT=9_final $(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) $(CHIP_FLOW)/mend_route.tcl \
		> $(CHIP_BUILD)/logs/9_sram_diodes_route.log 2>&1 || (rm -f $@; tail -30 $(CHIP_BUILD)/logs/9_sram_diodes_route.log; exit 1)

$(CHIP_BUILD)/9_final.def: $(CHIP_BUILD)/9_final.odb ;

# stream, then seal ring and fill
# finish_gds.sh fails on any marker of the kit's density deck, and the stage fails with it: with the fill
# strips along the Metal2 and Metal3 corridors the chip's GDS passed the deck whole (run chip_final_f2)
# the technology file lists its LEFs relative to the DEF's folder, so it is generated for build/tully_ptr;
# the SRAMs' bit-cell frame cells are empty in the kit's GDS, as the stock platform allows for them
CHIP_KIT := $(PDK_ROOT)/ihp-sg13g2
CHIP_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
CHIP_LEFS := $(CHIP_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(CHIP_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(CHIP_KIT)/libs.ref/sg13g2_io/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
	$(foreach sram,$(CHIP_SRAMS),$(CHIP_KIT)/libs.ref/sg13g2_sram/lef/$(sram).lef) $(CHIP_LANE_LEF)
CHIP_GDS_CELLS := $(CHIP_KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(CHIP_KIT)/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
	$(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
	$(foreach sram,$(CHIP_SRAMS),$(CHIP_KIT)/libs.ref/sg13g2_sram/gds/$(sram).gds) build/tully_lane/6_final.gds
CHIP_LAYER_MAP := $(CHIP_KIT)/libs.tech/klayout/tech/sg13g2.map
CHIP_GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
CHIP_INPUTS_gds := $(CHIP_BUILD)/9_final.def $(CHIP_LEFS) $(CHIP_GDS_CELLS) $(CHIP_LAYER_MAP) \
	$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt $(FLOW_HOME)/util/def2stream.py \
	$(CHIP_FLOW)/finish_gds.sh $(CHIP_FLOW)/finish_gds.py
$(CHIP_BUILD)/gds.inputs.sha: $(CHIP_BUILD)/9_final.def

# stream DEF $(1) into GDS $(2) with the cells' layouts, log $(3); the technology file lists its LEFs
# relative to the DEF's folder, so the DEF lies in the build folder
define chip_stream
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	--output $(CHIP_BUILD)/objects/klayout.lyt --lef-files $(CHIP_LEFS) \
	--reference-dir $(CHIP_BUILD) --map-files $(CHIP_LAYER_MAP)
GDS_ALLOW_EMPTY='$(CHIP_GDS_EMPTY)' /usr/bin/time -f "run time %e s" klayout -zz \
	-rd design_name=tully_ptr -rd in_def=$(1) \
	-rd in_files="$(CHIP_GDS_CELLS)" -rd seal_file="" -rd out_file=$(2) \
	-rd tech_file=$(CHIP_BUILD)/objects/klayout.lyt -rd layer_map=$(CHIP_LAYER_MAP) \
	-r $(FLOW_HOME)/util/def2stream.py > $(3) 2>&1 || (tail -30 $(3); exit 1)
endef

$(CHIP_BUILD)/8_final.gds: $(CHIP_BUILD)/gds.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs $(CHIP_BUILD)/objects
	$(call chip_stream,$(CHIP_BUILD)/9_final.def,$(CHIP_BUILD)/objects/8_streamed.gds,$(CHIP_BUILD)/logs/gds.log)
	bash $(CHIP_FLOW)/finish_gds.sh $(CHIP_BUILD)/objects/8_streamed.gds $(CHIP_BUILD)/objects/8_final.gds $(CHIP_BUILD)/gds_work \
		> $(CHIP_BUILD)/logs/finish_gds.log 2>&1 || { tail -30 $(CHIP_BUILD)/logs/finish_gds.log; exit 1; }
	mv $(CHIP_BUILD)/objects/8_final.gds $@

# the floorplan streamed with its macros, pads and supply grid but no standard cells (flow/chip/floorplan_def.tcl),
# with seal ring and no fill; the kit's main and maximal decks on the windows of finish_gds.py (the gaps between
# facing macros and the core ring's sides among them) and its own TM2.bR check, so that a floorplan's rule misses
# show before placement; the stage fails on a marker
CHIP_INPUTS_floorplan_gds := $(CHIP_BUILD)/4_pdn.odb $(CHIP_LEFS) $(CHIP_GDS_CELLS) $(CHIP_LAYER_MAP) \
	$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt $(FLOW_HOME)/util/def2stream.py \
	$(CHIP_FLOW)/finish_gds.sh $(CHIP_FLOW)/finish_gds.py $(CHIP_FLOW)/floorplan_def.tcl
$(CHIP_BUILD)/floorplan_gds.inputs.sha: $(CHIP_BUILD)/4_pdn.odb
chip-floorplan-gds: $(CHIP_BUILD)/4_pdn.gds
$(CHIP_BUILD)/4_pdn.gds: $(CHIP_BUILD)/floorplan_gds.inputs.sha
	@mkdir -p $(CHIP_BUILD)/logs $(CHIP_BUILD)/objects
	CHIP_BUILD=$(CHIP_BUILD) openroad -exit -no_splash $(CHIP_FLOW)/floorplan_def.tcl > $(CHIP_BUILD)/logs/4_pdn_def.log 2>&1 \
		|| (tail -30 $(CHIP_BUILD)/logs/4_pdn_def.log; exit 1)
	$(call chip_stream,$(CHIP_BUILD)/4_pdn.def,$(CHIP_BUILD)/objects/4_pdn_streamed.gds,$(CHIP_BUILD)/logs/4_pdn_gds.log)
	bash $(CHIP_FLOW)/finish_gds.sh --early $(CHIP_BUILD)/objects/4_pdn_streamed.gds $(CHIP_BUILD)/objects/4_pdn.gds \
		$(CHIP_BUILD)/floorplan_gds_work > $(CHIP_BUILD)/logs/4_pdn_finish.log 2>&1 \
		|| { tail -30 $(CHIP_BUILD)/logs/4_pdn_finish.log; exit 1; }
	mv $(CHIP_BUILD)/objects/4_pdn.gds $@

# picture of the final chip for the run records
chip-picture: $(CHIP_BUILD)/8_final.gds
	CHIP_GDS=$(abspath $<) CHIP_IMAGE=$(abspath runs/tully_ptr.png) klayout -zz -r $(CHIP_FLOW)/layout_picture.py \
		> $(CHIP_BUILD)/logs/layout_picture.log 2>&1 || (tail -30 $(CHIP_BUILD)/logs/layout_picture.log; exit 1)
