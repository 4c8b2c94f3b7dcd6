# =============================================================================
# config.mk  Layout flow settings for lublin_cfar
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
HOOK_DIR    := $(PROJECT_DIR)/flow

# =============================================================================
# Design
# =============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = lublin_cfar
export DESIGN_NICKNAME = lublin_cfar

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/lublin_cfar.v
export SDC_FILE            ?= $(PROJECT_DIR)/flow/constraints/lublin_cfar_func.sdc

# =============================================================================
# Macros and corners
# =============================================================================

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
CELL_LIB    = $(PLATFORM_DIR)/lib/sg13g2_stdcell

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB)_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIB)_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# =============================================================================
# Floorplan
# =============================================================================

# Synthesized cells and macros over the core, and core height over width
# (1 tall per 1.2 wide). The floorplan hook turns them into DIE_AREA and
# CORE_AREA, with at least CORE_MARGIN on every side.
export CORE_UTILIZATION  = 53
export CORE_ASPECT_RATIO = 0.833333
export CORE_MARGIN       = 10.0

export PRE_FLOORPLAN_TCL   = $(HOOK_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(HOOK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macros.tcl
export PDN_TCL             = $(HOOK_DIR)/pdn.tcl

# The scan swap runs ahead of macro placement and not after the floorplan
# step, because that step writes the constraints for every later stage, and
# write_sdc drops the exceptions that name a replaced register.
export PRE_MACRO_PLACE_TCL = $(HOOK_DIR)/scan_swap.tcl

export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/scan_stitch.tcl
