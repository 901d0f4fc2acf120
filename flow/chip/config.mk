export DESIGN_NAME = tully_ptr
export DESIGN_NICKNAME = tully_ptr
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(foreach file,$(CHIP_RTL),$(abspath $(file)))
export SDC_FILE = $(abspath flow/chip/tully_ptr.sdc)
export SYNTH_HDL_FRONTEND = slang

# the lane is a hardened block, placed from its own views
export SYNTH_BLACKBOXES = tully_lane

# kit views, with the lane's queue SRAM only so that the lane's sources read
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHIP_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist
export TECH_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach sram,$(CHIP_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef) \
                         $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef
export ADDITIONAL_LIBS = $(foreach sram,$(CHIP_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) \
                         $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# synthesis maps against the slow corner, with the platform's copy of the standard cells' Liberty, the
# one that sign-off times with
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# synthesis
# pads stay out of mapping, or ABC takes input pads for buffers
export DONT_USE_CELLS = sg13g2_IOPad*
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HIERARCHICAL = 0
export SKIP_REPORT_METRICS = 1
