HANDOFF_OUT ?= build/handoff
HANDOFF_RUN ?= $(notdir $(HANDOFF_OUT))
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_THREADS ?= 1
HANDOFF_OPENROAD := /usr/bin/time -f "run time %e s" openroad -exit -no_splash -threads $(HANDOFF_THREADS)

# signed-off databases and the sign-off runs that judged them
HANDOFF_CHIP_DB := build/tully_ptr/9_final.odb
HANDOFF_CHIP_GDS := build/tully_ptr/8_final.gds
HANDOFF_LANE_DB := build/tully_lane/12_final.odb
HANDOFF_LANE_GDS := build/tully_lane/6_final.gds
HANDOFF_LANE_VIEWS := build/tully_lane/views
HANDOFF_SIGNOFF_PTR ?= build/signoff/ptr
HANDOFF_SIGNOFF_LANE ?= build/signoff/lane
HANDOFF_SDC := flow/chip/tully_ptr.sdc
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl

HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
handoff_short = $(firstword $(subst _, ,$1))

# libraries of the sign-off timing session, by corner
HANDOFF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
	RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
HANDOFF_IO_slow_1p08V_125C := slow_1p08V_3p0V_125C
HANDOFF_IO_typ_1p20V_25C := typ_1p2V_3p3V_25C
HANDOFF_IO_fast_1p32V_m40C := fast_1p32V_3p6V_m40C
HANDOFF_SRAM_slow_1p08V_125C := slow_1p08V_125C
HANDOFF_SRAM_typ_1p20V_25C := typ_1p20V_25C
HANDOFF_SRAM_fast_1p32V_m40C := fast_1p32V_m55C
handoff_libraries = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$1.lib \
	$(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_$(HANDOFF_IO_$1).lib \
	$(HANDOFF_LANE_VIEWS)/tully_lane_$(call handoff_short,$1).lib \
	$(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(sram)_$(HANDOFF_SRAM_$1).lib)

# copies: destination, source, and the run recorded for it
# The SDC of each mode is the effective SDC that the sign-off timing wrote (write_sdc of what the timer held
# after reading flow/chip/tully_ptr.sdc or flow/lane/tully_lane.sdc in that mode). The committed SDCs source
# the sign-off command's helper and pick reference pins at run time, so outside this machine they cannot be
# read. The lane's effective SDC differs by corner in those reference pins, so both levels get one per corner.
HANDOFF_PTR_RUN := $(patsubst build/%,%,$(HANDOFF_SIGNOFF_PTR))
HANDOFF_LANE_RUN := $(patsubst build/%,%,$(HANDOFF_SIGNOFF_LANE))
HANDOFF_COPIES := \
	gds/tully_ptr.gds:$(HANDOFF_CHIP_GDS):$(HANDOFF_PTR_RUN) \
	gds/tully_lane.gds:$(HANDOFF_LANE_GDS):$(HANDOFF_LANE_RUN) \
	lef/tully_lane.lef:$(HANDOFF_LANE_VIEWS)/tully_lane.lef:$(HANDOFF_PTR_RUN) \
	$(foreach corner,$(HANDOFF_CORNERS), \
		lib/tully_lane_$(corner).lib:$(HANDOFF_LANE_VIEWS)/tully_lane_$(call handoff_short,$(corner)).lib:$(HANDOFF_PTR_RUN) \
		spef/tully_ptr_$(corner).spef:$(HANDOFF_SIGNOFF_PTR)/parasitics/$(corner).spef:$(HANDOFF_PTR_RUN) \
		spef/tully_lane_$(corner).spef:$(HANDOFF_SIGNOFF_LANE)/parasitics/$(corner).spef:$(HANDOFF_LANE_RUN) \
		$(foreach mode,$(HANDOFF_MODES), \
			sdc/tully_ptr_$(mode)_$(corner).sdc:$(HANDOFF_SIGNOFF_PTR)/timing/$(mode)/$(corner)/effective.sdc:$(HANDOFF_PTR_RUN) \
			sdc/tully_lane_$(mode)_$(corner).sdc:$(HANDOFF_SIGNOFF_LANE)/timing/$(mode)/$(corner)/effective.sdc:$(HANDOFF_LANE_RUN)))
handoff_field = $(word $2,$(subst :, ,$1))
HANDOFF_COPIED := $(foreach copy,$(HANDOFF_COPIES),$(HANDOFF_OUT)/$(call handoff_field,$(copy),1))

# files that the sign-off runs must have judged, with the run that holds each
HANDOFF_JUDGED := $(HANDOFF_CHIP_DB):$(HANDOFF_SIGNOFF_PTR) $(HANDOFF_CHIP_GDS):$(HANDOFF_SIGNOFF_PTR) \
	$(HANDOFF_LANE_DB):$(HANDOFF_SIGNOFF_LANE) $(HANDOFF_LANE_GDS):$(HANDOFF_SIGNOFF_LANE) \
	$(HANDOFF_LANE_VIEWS)/tully_lane.lef:$(HANDOFF_SIGNOFF_PTR) \
	$(foreach corner,slow typ fast,$(HANDOFF_LANE_VIEWS)/tully_lane_$(corner).lib:$(HANDOFF_SIGNOFF_PTR))

# generated files
HANDOFF_CHIP_LEF := $(HANDOFF_OUT)/lef/tully_ptr.lef
HANDOFF_CHIP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/lib/tully_ptr_$(corner).lib)
HANDOFF_NETLISTS := $(HANDOFF_OUT)/netlist/tully_ptr.v $(HANDOFF_OUT)/netlist/tully_lane.v
HANDOFF_BONDING := $(HANDOFF_OUT)/bonding/tully_ptr_bonding.txt
HANDOFF_BUS_PLAN := $(HANDOFF_OUT)/bus_plan

# stage inputs
# every generated stage reads its script from this file, so the file is an input of each
HANDOFF_INPUTS_judged := $(HANDOFF_SIGNOFF_PTR)/report.json $(HANDOFF_SIGNOFF_LANE)/report.json \
	$(foreach entry,$(HANDOFF_JUDGED),$(call handoff_field,$(entry),1))
HANDOFF_INPUTS_copies := $(foreach copy,$(HANDOFF_COPIES),$(call handoff_field,$(copy),2))
HANDOFF_INPUTS_chip_lef := flow/handoff.mk $(HANDOFF_CHIP_DB)
HANDOFF_INPUTS_netlist_tully_ptr := flow/handoff.mk $(HANDOFF_CHIP_DB)
HANDOFF_INPUTS_netlist_tully_lane := flow/handoff.mk $(HANDOFF_LANE_DB)
$(foreach corner,$(HANDOFF_CORNERS),$(eval HANDOFF_INPUTS_model_$(corner) := flow/handoff.mk $(HANDOFF_CHIP_DB) \
	$(HANDOFF_SIGNOFF_PTR)/parasitics/$(corner).spef $(HANDOFF_SDC) $(HANDOFF_SDC_HELPER) $(call handoff_libraries,$(corner))))
HANDOFF_INPUTS_bonding := scripts/bonding_list.tcl $(HANDOFF_CHIP_DB)
HANDOFF_INPUTS_bus_plan := scripts/bus_plan.py scripts/bus_plan.tcl scripts/bus_list.tcl $(HANDOFF_CHIP_DB) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF_PTR)/parasitics/$(corner).spef)

.PHONY: handoff-force

handoff: $(HANDOFF_OUT)/MANIFEST.tsv
	@echo "handoff: $$(($$(grep -vc '^#' $<) - 1)) files in $(HANDOFF_OUT), listed in $<"

# content hashes
# a stage reruns when the content of its inputs changes, whatever their dates
$(HANDOFF_WORK)/%.inputs.sha: handoff-force
	@mkdir -p $(@D)/logs
	@sha256sum $(HANDOFF_INPUTS_$*) > $@.new || { rm -f $@.new; echo "handoff: an input of stage $* is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

handoff-force:

$(HANDOFF_WORK)/logs:
	mkdir -p $@

# provenance
# the hand-off is made only from files whose content a sign-off run recorded among its inputs
$(HANDOFF_WORK)/judged.tsv: $(HANDOFF_WORK)/judged.inputs.sha
	@for entry in $(HANDOFF_JUDGED); do \
		file=$${entry%%:*}; run=$${entry#*:}; \
		recorded=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], "none"))' \
			$$run/report.json $$file) || { rm -f $@.new; exit 1; }; \
		actual=$$(sha256sum < $$file | cut -d' ' -f1); \
		if [ "$$recorded" != "$$actual" ]; then \
			echo "handoff: $$file is not the file that $$run judged (recorded $$recorded)" >&2; rm -f $@.new; exit 1; \
		fi; \
		printf '%s\t%s\t%s\n' $$file $$actual $${run#build/}; \
	done > $@.new
	mv $@.new $@

# copies from the builds and the sign-off runs
$(HANDOFF_COPIED) &: $(HANDOFF_WORK)/copies.inputs.sha | $(HANDOFF_WORK)/judged.tsv
	@for copy in $(HANDOFF_COPIES); do \
		destination=$(HANDOFF_OUT)/$${copy%%:*}; rest=$${copy#*:}; \
		mkdir -p $$(dirname $$destination) && cp $${rest%%:*} $$destination || exit 1; \
	done

# die abstract
# like the lane's, every routing layer that the die uses is obstructed whole, and the pins are the ports'
# shapes as the database holds them
define HANDOFF_LEF_TCL
# generated by flow/handoff.mk
read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_VIEW)
endef

$(HANDOFF_CHIP_LEF): $(HANDOFF_WORK)/chip_lef.inputs.sha | $(HANDOFF_WORK)/judged.tsv $(HANDOFF_WORK)/logs
	@mkdir -p $(@D)
	$(file >$(HANDOFF_WORK)/chip_lef.tcl,$(value HANDOFF_LEF_TCL))
	HANDOFF_DB=$(HANDOFF_CHIP_DB) HANDOFF_VIEW=$@.body $(HANDOFF_OPENROAD) $(HANDOFF_WORK)/chip_lef.tcl \
		> $(HANDOFF_WORK)/logs/chip_lef.log 2>&1 || (rm -f $@.body; tail -30 $(HANDOFF_WORK)/logs/chip_lef.log; exit 1)
	{ echo "# generated by flow/handoff.mk with OpenROAD write_abstract_lef from $(HANDOFF_CHIP_DB)"; cat $@.body; } > $@
	rm $@.body

# routed netlists
# Fillers, pad fillers, corners and bond pads carry no logic and are left out, as the sign-off netlists
# leave out cells without signal pins. The supply pads stay, since the RTL instantiates them.
define HANDOFF_NETLIST_TCL
# generated by flow/handoff.mk
read_db $::env(HANDOFF_DB)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
  set pad_cell [expr {[$master getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}}]
  if {[$master isCover] || (!$signals && !$pad_cell)} { dict set physical [$master getName] 1 }
}
write_verilog -remove_cells [dict keys $physical] $::env(HANDOFF_VIEW)
endef

$(HANDOFF_OUT)/netlist/tully_ptr.v: $(HANDOFF_WORK)/netlist_tully_ptr.inputs.sha
$(HANDOFF_OUT)/netlist/tully_ptr.v: HANDOFF_NETLIST_DB := $(HANDOFF_CHIP_DB)
$(HANDOFF_OUT)/netlist/tully_lane.v: $(HANDOFF_WORK)/netlist_tully_lane.inputs.sha
$(HANDOFF_OUT)/netlist/tully_lane.v: HANDOFF_NETLIST_DB := $(HANDOFF_LANE_DB)
$(HANDOFF_NETLISTS): $(HANDOFF_OUT)/netlist/%.v: | $(HANDOFF_WORK)/judged.tsv $(HANDOFF_WORK)/logs
	@mkdir -p $(@D)
	$(file >$(HANDOFF_WORK)/netlist_$*.tcl,$(value HANDOFF_NETLIST_TCL))
	HANDOFF_DB=$(HANDOFF_NETLIST_DB) HANDOFF_VIEW=$@.body $(HANDOFF_OPENROAD) $(HANDOFF_WORK)/netlist_$*.tcl \
		> $(HANDOFF_WORK)/logs/netlist_$*.log 2>&1 || (rm -f $@.body; tail -30 $(HANDOFF_WORK)/logs/netlist_$*.log; exit 1)
	{ echo "// generated by flow/handoff.mk with OpenROAD write_verilog from $(HANDOFF_NETLIST_DB)"; cat $@.body; } > $@
	rm $@.body

# timing models of the chip, one session a corner
# the session reads what the sign-off timing reads: its libraries, the final database, the corner's SPEF
# and the func SDC with propagated clocks
# The SDC's helper measures clock arrivals, after which the timer keeps each net's reduced parasitics and
# would miss the SDC's port loads, so the SPEF is read again after the SDC, as the sign-off does.
# tx_clk_out is the source of the generated clock tx_clk_fwd, so the model's arcs of that port start at the
# port itself and readers drop them (OpenSTA warning 1212). The models carry no delay from tx_clk to
# tx_clk_out, and the transmit window at the pads is the one in tully-ptr interface, section Pads.
define HANDOFF_MODEL_TCL
# generated by flow/handoff.mk
foreach library $::env(HANDOFF_LIBRARIES) { read_liberty $library }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name tully_ptr_$::env(HANDOFF_CORNER) -cell_name tully_ptr $::env(HANDOFF_VIEW)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_OUT)/lib/tully_ptr_$(corner).lib: $(HANDOFF_WORK)/model_$(corner).inputs.sha))
$(HANDOFF_CHIP_LIBS): $(HANDOFF_OUT)/lib/tully_ptr_%.lib: | $(HANDOFF_WORK)/judged.tsv $(HANDOFF_WORK)/logs
	@mkdir -p $(@D)
	$(file >$(HANDOFF_WORK)/model_$*.tcl,$(value HANDOFF_MODEL_TCL))
	HANDOFF_CORNER=$* HANDOFF_LIBRARIES="$(call handoff_libraries,$*)" HANDOFF_DB=$(HANDOFF_CHIP_DB) \
		HANDOFF_SPEF=$(HANDOFF_SIGNOFF_PTR)/parasitics/$*.spef HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_VIEW=$@.body \
		$(HANDOFF_OPENROAD) $(HANDOFF_WORK)/model_$*.tcl > $(HANDOFF_WORK)/logs/model_$*.log 2>&1 \
		|| (rm -f $@.body; tail -30 $(HANDOFF_WORK)/logs/model_$*.log; exit 1)
	{ echo "/* generated by flow/handoff.mk with OpenSTA write_timing_model from $(HANDOFF_CHIP_DB)," \
		"$(HANDOFF_SIGNOFF_PTR)/parasitics/$*.spef and $(HANDOFF_SDC) in mode func */"; cat $@.body; } > $@
	rm $@.body

# bonding list
$(HANDOFF_BONDING): $(HANDOFF_WORK)/bonding.inputs.sha | $(HANDOFF_WORK)/judged.tsv $(HANDOFF_WORK)/logs
	BONDING_ODB=$(HANDOFF_CHIP_DB) BONDING_OUT=$@ $(HANDOFF_OPENROAD) scripts/bonding_list.tcl \
		> $(HANDOFF_WORK)/logs/bonding.log 2>&1 || (rm -f $@; tail -30 $(HANDOFF_WORK)/logs/bonding.log; exit 1)

# bus plan tables, into an empty folder so that no table of an earlier plan stays
$(HANDOFF_WORK)/bus_plan.done: $(HANDOFF_WORK)/bus_plan.inputs.sha | $(HANDOFF_WORK)/judged.tsv $(HANDOFF_WORK)/logs
	rm -rf $(HANDOFF_BUS_PLAN) $@
	mkdir -p $(HANDOFF_BUS_PLAN)
	python3 scripts/bus_plan.py --database $(HANDOFF_CHIP_DB) --parasitics $(HANDOFF_SIGNOFF_PTR)/parasitics \
		--run $(HANDOFF_RUN) --out $(HANDOFF_BUS_PLAN) \
		> $(HANDOFF_WORK)/logs/bus_plan.log 2>&1 || (tail -30 $(HANDOFF_WORK)/logs/bus_plan.log; exit 1)
	@test -n "$$(ls -A $(HANDOFF_BUS_PLAN))" || { echo "handoff: scripts/bus_plan.py wrote no tables"; exit 1; }
	touch $@

# run, commit and the state of the working tree, rewritten only when they change
$(HANDOFF_WORK)/state.txt: handoff-force | $(HANDOFF_WORK)/logs
	@{ echo "run $(HANDOFF_RUN)"; echo "commit $$(git rev-parse HEAD)"; \
		git status --porcelain -- rtl flow signoff scripts | sed 's/^/uncommitted /'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# manifest
# every file in the hand-off folder, with the run that made it: a sign-off run for the files it judged or
# wrote, the hand-off run for the rest
HANDOFF_MADE := $(HANDOFF_CHIP_LEF):$(HANDOFF_CHIP_DB) \
	$(HANDOFF_OUT)/netlist/tully_ptr.v:$(HANDOFF_CHIP_DB) $(HANDOFF_OUT)/netlist/tully_lane.v:$(HANDOFF_LANE_DB) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/lib/tully_ptr_$(corner).lib:$(HANDOFF_CHIP_DB),$(HANDOFF_SIGNOFF_PTR)/parasitics/$(corner).spef,$(HANDOFF_SDC)) \
	$(HANDOFF_BONDING):$(HANDOFF_CHIP_DB)
$(HANDOFF_OUT)/MANIFEST.tsv: $(HANDOFF_COPIED) $(HANDOFF_CHIP_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_CHIP_LIBS) $(HANDOFF_BONDING) \
		$(HANDOFF_WORK)/bus_plan.done $(HANDOFF_WORK)/judged.tsv $(HANDOFF_WORK)/state.txt
	@{ \
		for copy in $(HANDOFF_COPIES); do \
			rest=$${copy#*:}; printf '%s\t%s\t%s\n' $${copy%%:*} $${rest##*:} $${rest%:*}; \
		done; \
		for made in $(HANDOFF_MADE); do \
			printf '%s\t%s\t%s\n' $${made%%:*} $(HANDOFF_RUN) $${made#*:}; \
		done | sed 's|^$(HANDOFF_OUT)/||'; \
		for table in $$(cd $(HANDOFF_OUT) && find bus_plan -type f | sort); do \
			printf '%s\t%s\t%s\n' $$table $(HANDOFF_RUN) $(HANDOFF_CHIP_DB),$(HANDOFF_SIGNOFF_PTR)/parasitics; \
		done; \
	} | LC_ALL=C sort > $(HANDOFF_WORK)/sources.tsv
	@cd $(HANDOFF_OUT) && find . -path ./work -prune -o -type f ! -name MANIFEST.tsv -print | sed 's|^\./||' \
		| LC_ALL=C sort | LC_ALL=C join -v1 - <(cut -f1 work/sources.tsv) > work/stray.txt
	@if [ -s $(HANDOFF_WORK)/stray.txt ]; then \
		echo "handoff: files in $(HANDOFF_OUT) that the hand-off did not write:"; cat $(HANDOFF_WORK)/stray.txt; exit 1; \
	fi
	@{ \
		echo "# generated by flow/handoff.mk, run $(HANDOFF_RUN)"; \
		commit=$$(sed -n 's/^commit //p' $(HANDOFF_WORK)/state.txt); \
		if grep -q '^uncommitted ' $(HANDOFF_WORK)/state.txt; then \
			echo "# commit $$commit, with uncommitted changes in rtl/, flow/ or signoff/"; \
			sed -n 's/^uncommitted /# uncommitted /p' $(HANDOFF_WORK)/state.txt; \
		else \
			echo "# commit $$commit"; \
		fi; \
		for run in $(HANDOFF_SIGNOFF_PTR) $(HANDOFF_SIGNOFF_LANE); do \
			verdict=$$(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print(report["name"], report["verdict"])' \
				$$run/report.json) || exit 1; \
			echo "# $${run#build/}: $$verdict"; \
		done; \
		printf 'path\tbytes\tsha256\trun\tsource\n'; \
		while IFS=$$'\t' read -r path run source; do \
			file=$(HANDOFF_OUT)/$$path; \
			[ -f $$file ] || { echo "handoff: $$file is missing" >&2; exit 1; }; \
			printf '%s\t%s\t%s\t%s\t%s\n' $$path $$(stat -c %s $$file) $$(sha256sum < $$file | cut -d' ' -f1) $$run $$source; \
		done < $(HANDOFF_WORK)/sources.tsv; \
	} > $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@
