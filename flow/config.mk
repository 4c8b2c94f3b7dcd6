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

# Outline fixed at RTL freeze (specification, section 5.1). The core starts
# 21 sites and three rows inside the die, so rows start on its edge.
export DIE_AREA  = 0 0 2275.20 1901.34
export CORE_AREA = 10.08 11.34 2265.12 1890.00

# At 135 MHz, timing repair keeps a setup margin, because slack fell by
# 0.19 ns from the repair after the tree to the extraction with fill, and
# the window class swings by 0.5 ns from one placement to the next
# (specification, section 8.3). The floorplan step is the first to repair,
# so the margin is set in its section.
ifeq ($(GRADE),135)
export SETUP_SLACK_MARGIN = 0.2
endif

export IO_CONSTRAINTS      = $(HOOK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macros.tcl
export MOUTH_DEPTH         = 30.0
export MOUTH_DENSITY       = 40
export PDN_TCL             = $(HOOK_DIR)/pdn.tcl

# The scan swap runs ahead of macro placement and not after the floorplan
# step, because that step writes the constraints for every later stage, and
# write_sdc drops the exceptions that name a replaced register.
export PRE_MACRO_PLACE_TCL = $(HOOK_DIR)/scan_swap.tcl

# Signal wires run on Metal2 to TopMetal1. Metal1 carries the rails and the
# cell pins, and is reached only for pin access: routed on Metal1 as well,
# global routing put short hops between neighbouring cells there, and six of
# the ten edges left over at the end of the first global route of run 06 lay
# on Metal1 (runs/08_zero_overflow.rst).
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MAKE_TRACKS       = $(HOOK_DIR)/tracks.tcl

# Constant register pins share tie cells after the floorplan step has given
# each its own, at most eight to a tie (the library's fanout limit) and,
# once placed, within 100 um of half-perimeter.
export POST_FLOORPLAN_TCL = $(HOOK_DIR)/ties.tcl
export TIE_FANOUT         = 8
export TIE_SPAN           = 100

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/scan_stitch.tcl

# Ahead of the placement repair, the ties shared by module are shared again
# by location, so that no tie net spans the die, and every signal port that
# the scan stitch left bare gets a buffer.
export PRE_RESIZE_TCL = $(HOOK_DIR)/resize.tcl
export PORT_BUFFER    = sg13g2_buf_4

# =============================================================================
# Clock tree
# =============================================================================

# The library's fanout limit of eight binds clock nets too, so no leaf
# cluster is larger. CTS_BUF_DISTANCE is left out, because the tree builder
# did not keep 160 um, and without it the largest latency fell from 2.3 to
# 1.8 ns at the same slack. CTS_ARGS replaces the stock arguments, so they
# are given again, with the latency targets built as skew.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -latency_as_skew

# The SRAM clock pins get a latency target ahead of the register tree. The
# tree builder gives about 0.4 of the target as lead over the earliest read
# register (0.05 ns for 0.2, 0.2 ns for 0.5, 0.33 ns for 0.8 in trials on
# one placement). The clock-tree hook reports each macro's lead and warns
# below SRAM_CLOCK_LEAD.
export PRE_CTS_TCL       = $(HOOK_DIR)/sram_clocks.tcl
export SRAM_CLOCK_TARGET = 0.5
export SRAM_CLOCK_LEAD   = 0.1

# Timing is repaired in the hook, after the constraints have been read
# again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HOOK_DIR)/clock_tree.tcl
export CLOCK_TREE_SDC         = $(SDC_FILE)

# Hold into the macro inputs comes from the early macro clocks, so the
# margin only covers the difference between the flow's wire estimates and
# the extracted wires at sign-off, on every endpoint alike.
export HOLD_SLACK_MARGIN = 0.05

# =============================================================================
# Global route
# =============================================================================

# Metal5 and TopMetal1 reach no cell pin and carry the only tracks across
# the macro columns, so they keep no reserve. Global routing keeps every
# layer on its tracks (tools/layout.mk), so that the capacity it routes
# against is the one that detailed routing finds.
export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/global_route.tcl
export ROUTE_ADJUST_METAL2    = 0.65
export ROUTE_ADJUST_METAL3    = 0.5
export ROUTE_ADJUST_METAL4    = 0.15
export ROUTE_ADJUST_METAL5    = 0.0
export ROUTE_ADJUST_TOPMETAL1 = 0.0

# =============================================================================
# Fill
# =============================================================================

# Decap cells break rule M1.b of the kit's deck, so only plain fill is used,
# the widest first to keep the instance count down.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Metal fill on Metal1 to TopMetal1, for the kit's density rules. The rules
# are written by flow/fill_rules.py into the work folder, and the make call
# of the flow names them as FILL_CONFIG, since the platform sets its own.
export USE_FILL = 1

# =============================================================================
# ECO
# =============================================================================

# With sign-off's own parasitics read, a small margin covers the reroute.
export ECO_HOLD_MARGIN = 0.02

# =============================================================================
# Views
# =============================================================================

# Timing models are written at the typical corner too.
export TYP_LIB_FILES = $(CELL_LIB)_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# =============================================================================
# One compact die
# =============================================================================

# The 135 MHz layout in the compact outline, signed off at both grades. Its
# wire estimates carry sign-off's capacitance scale at the slow and fast
# corners (flow/layer_rc.tcl), so that timing repair sees the slews that
# sign-off times. Metal2 keeps a smaller reserve than the release layouts:
# with 0.60, one gcell edge above the mouth of the west channel between
# line-store banks 1 and 2 stayed over capacity after the timing repair,
# and with 0.55 no edge was over at any of the three routes of the stage.
ifeq ($(OUTLINE)$(GRADE),compact135)
export LAYER_PARASITICS_FILE = $(HOOK_DIR)/layer_rc.tcl
export LAYER_CAP_SCALE_SLOW  = 1.12
export LAYER_CAP_SCALE_FAST  = 0.88
export ROUTE_ADJUST_METAL2   = 0.55
endif

# =============================================================================
# Compact outline
# =============================================================================

# Release 1.4 places the 117.5 MHz block in a die of at most 3.70 mm2, with
# the margins of the release outline (specification, section 10).
ifeq ($(OUTLINE),compact)
export DIE_AREA  = 0 0 2103.36 1757.70
export CORE_AREA = 10.08 11.34 2093.28 1746.36

# Each read-data register is held within 40 um of its pin across the
# macro edge, 50 um deep and 15 um from the channel mouth (specification,
# section 10.4).
export PRE_RESIZE_TCL       = $(HOOK_DIR)/resize_compact.tcl
export READ_REGISTER_SPAN   = 40
export READ_REGISTER_DEPTH  = 50
export READ_REGISTER_MARGIN = 15

export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/global_route_compact.tcl
endif
