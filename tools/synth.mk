# =============================================================================
# synth.mk  gatesyn builds of the SG13G2 block and sky130 reference
# =============================================================================

GATESYN  ?= gatesyn
PYTHON   ?= python3
PDK_ROOT ?= /opt/pdk

BLOCK       ?= lublin_cfar
DESIGN_JSON ?= design.json
FUNC_SDC    := flow/constraints/lublin_cfar_func.sdc

# =============================================================================
# SG13G2, slow corner
# =============================================================================

IHP_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

SG13G2_RTL         := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SG13G2_CELL_LIB    := $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SG13G2_MACRO_LIBS  := $(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                      $(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
SG13G2_TECH_LEF    := $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
SG13G2_CELL_LEF    := $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SG13G2_DONT_USE    := sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
SG13G2_CLOCK_GATE  := sg13g2_slgcp_1
SG13G2_PORT_DRIVER := sg13g2_buf_4
SG13G2_OUTPUT      ?= build/synth

# =============================================================================
# sky130 reference, slow corner
# =============================================================================

# The SRAM macro has a typical view only.
SKY130_REF := $(PDK_ROOT)/sky130A/libs.ref

SKY130_RTL_ROOT    ?= rtl
SKY130_RTL         := $(sort $(wildcard $(SKY130_RTL_ROOT)/common/*.v)) $(sort $(wildcard $(SKY130_RTL_ROOT)/sky130/*.v))
SKY130_CELL_LIB    := $(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SKY130_MACRO_LIBS  := $(SKY130_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SKY130_TECH_LEF    := $(SKY130_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SKY130_CELL_LEF    := $(SKY130_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SKY130_DONT_USE    := *probe* *lpflow*
SKY130_CLOCK_GATE  := sky130_fd_sc_hd__sdlclkp_1
SKY130_PORT_DRIVER := sky130_fd_sc_hd__buf_4
SKY130_OUTPUT      ?= build/synth_sky130

# =============================================================================
# One run of synth.tcl: $(call synthesize,KIT)
# =============================================================================

define synthesize
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	SYNTH_TOP=$(BLOCK) \
	SYNTH_OUTPUT=$(@D) \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_RTL="$($(1)_RTL)" \
	SYNTH_CELL_LIB=$($(1)_CELL_LIB) \
	SYNTH_MACRO_LIBS="$($(1)_MACRO_LIBS)" \
	SYNTH_TECH_LEF=$($(1)_TECH_LEF) \
	SYNTH_CELL_LEF=$($(1)_CELL_LEF) \
	SYNTH_DONT_USE="$($(1)_DONT_USE)" \
	SYNTH_CLOCK_GATE=$($(1)_CLOCK_GATE) \
	SYNTH_PORT_DRIVER=$($(1)_PORT_DRIVER) \
	SYNTH_LIKE=$(SYNTH_LIKE) \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E '^(ERROR|Warning|Note)' $(@D)/synth.log > $(@D)/synth_excerpt.txt || true
	cat $(@D)/synth_excerpt.txt $(@D)/summary.txt
endef

# =============================================================================
# Targets
# =============================================================================

.PHONY: synth synth-sky130 check-shared-rtl

synth: $(SG13G2_OUTPUT)/$(BLOCK).v
synth-sky130: $(SKY130_OUTPUT)/$(BLOCK).v

$(SG13G2_OUTPUT)/$(BLOCK).v: $(SG13G2_RTL) $(DESIGN_JSON) $(FUNC_SDC) tools/synth.tcl tools/synth.mk
	$(call synthesize,SG13G2)

$(SKY130_OUTPUT)/$(BLOCK).v: $(SKY130_RTL) $(FUNC_SDC) tools/synth.tcl tools/synth.mk
	$(call synthesize,SKY130)

# =============================================================================
# Decision ECO
# =============================================================================

# The patched copy is synthesized like the frozen RTL, for the sign-off's
# equivalence and the sky130 traces. The new comparator is synthesized on
# its own, with the same script, to give the ECO's cells.
ECO_PLAN  ?= build/eco_decision/plan
ECO_LOGIC ?= build/eco_decision/logic

$(ECO_LOGIC)/cfar_decision_eco.v: BLOCK      := cfar_decision_eco
$(ECO_LOGIC)/cfar_decision_eco.v: FUNC_SDC   := $(ECO_PLAN)/cfar_decision_eco.sdc
$(ECO_LOGIC)/cfar_decision_eco.v: SG13G2_RTL := $(ECO_PLAN)/cfar_decision_eco.v
$(ECO_LOGIC)/cfar_decision_eco.v: $(ECO_PLAN)/cfar_decision_eco.v $(ECO_PLAN)/cfar_decision_eco.sdc tools/synth.tcl
	$(call synthesize,SG13G2)

# The sky130 list is the one its synthesis reads.
check-shared-rtl:
	$(PYTHON) scripts/check_shared_rtl.py --design $(DESIGN_JSON) --rtl-root $(SKY130_RTL_ROOT) $(SKY130_RTL)
