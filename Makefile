# =============================================================================
# Makefile  Build targets of lublin_cfar
# =============================================================================

.DEFAULT_GOAL := place

include tools/synth.mk
include tools/layout.mk
include tools/eqcheck.mk

# =============================================================================
# Checks
# =============================================================================

.PHONY: floorplan-check
floorplan-check: place
	python3 scripts/check_floorplan.py \
	  --config flow/config.mk \
	  --pin-order flow/pin_order.txt \
	  --netlist $(LAYOUT_RESULTS)/1_2_yosys.v \
	  --floorplan $(LAYOUT_RESULTS)/2_1_floorplan.def \
	  --placed $(LAYOUT_RESULTS)/3_place.def \
	  $(addprefix --lef ,$(LAYOUT_LEFS))
