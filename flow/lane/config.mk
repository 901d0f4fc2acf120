export DESIGN_NAME = tully_lane
export DESIGN_NICKNAME = tully_lane
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(foreach file,$(LANE_RTL),$(abspath $(file)))
export SDC_FILE = $(abspath flow/lane/tully_lane.sdc)
export SYNTH_HDL_FRONTEND = slang

# kit views
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export TECH_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

# the standard cells' Liberty is the platform's copy, the one that sign-off times with
STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# synthesis maps against the slow corner, where the lane has to close
export LIB_FILES = $(STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export SLOW_LIB_FILES = $(LIB_FILES)
export FAST_LIB_FILES = $(STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib

# synthesis
export DONT_USE_CELLS = sg13g2_IOPad*
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HIERARCHICAL = 0
export SKIP_REPORT_METRICS = 1
