# Partition configuration

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = tic_channel
export DESIGN_NICKNAME = tic_channel
export PLATFORM = ihp-sg13g2

# Sources
export RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/,tic_pkg.sv tic_channel.sv tic_channel_control.sv tic_channel_input.sv \
  tic_correct.sv tic_fir.sv tic_coefficients.sv tic_accumulator.sv tic_correlator.sv tic_turn.sv \
  tic_sram_2p_512x32.sv tic_sine_table.sv tic_clock_gate.sv)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/tic_channel_func_h.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Booth-encode the multipliers, which halves their partial products
export SYNTH_ARGS = -booth

# Map the correlator's sine table, a 512-word ROM, to logic
export SYNTH_MEMORY_MAX_BITS = 8192

# Run
export NUM_CORES = 4
export OR_SEED = 1

# Floorplan
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/common/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Final over synthesized cell area: the routed partition of commit bd122ad filled 51.3% of its 1,142.40 x 1,145.34 um
# core with 301,300 um2 of SRAMs and cells that synthesis had given 290,034 um2
export CORE_GROWTH = 1.275
export CORE_UTILIZATION_TARGET = 52
export CORE_MARGIN = 10
export MACRO_HALO = 20

# Scan
export SCAN_CHAINS = 6
export SCAN_CHAIN_LIMIT = 1000
export TEST_INPUTS = test_mode scan_en

# Place
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export REPAIR_BUFFER_GAIN = 0
export REPAIR_SLEW_MARGIN = 0
