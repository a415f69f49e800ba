# ============================================================================
# config.mk -- ORFS synthesis settings of the chip
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_VIEWS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
MACROS       := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = erlcorr
export DESIGN_NICKNAME = erlcorr
export PLATFORM        = ihp-sg13g2

# RTL list from design.json, unless given on the command line
RTL_FILES ?= $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES = $(foreach f,$(RTL_FILES),$(if $(filter /%,$(f)),$(f),$(PROJECT_ROOT)/$(f)))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Views of the SRAMs and the pad ring
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(SRAM_VIEWS)/lef/$(m).lef) \
                         $(IO_VIEWS)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(IO_VIEWS)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MACROS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(IO_VIEWS)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib) \
                              $(IO_VIEWS)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_GDS = $(foreach m,$(MACROS),$(SRAM_VIEWS)/gds/$(m).gds) \
                        $(IO_VIEWS)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# Map against the slow corner, which sets the clock
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 0
export ABC_AREA              = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Adders and multipliers are built as parallel-prefix and Booth
# structures before ABC. The area script alone left long carry chains in
# the solver (r11, -2.70 ns), against -1.50 ns with them (r12).
export SYNTH_WRAPPED_OPERATORS = 1

# Input pads would otherwise serve ABC as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

export DONT_BUFFER_PORTS = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
