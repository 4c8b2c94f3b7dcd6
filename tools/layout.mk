# =============================================================================
# layout.mk  laypnr runs of the layout flow through placement
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

LAYOUT_EXE     ?= /usr/local/bin/laypnr
LAYOUT_VIEWER  ?= openroad
LAYOUT_CORES   ?= 8
LAYOUT_CONFIG  := $(CURDIR)/flow/config.mk
LAYOUT_NETLIST ?= build/synth/lublin_cfar.v
LAYOUT_SDC     ?= flow/constraints/lublin_cfar_func.sdc
LAYOUT_WORK    ?= $(CURDIR)/build/flow
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/lublin_cfar/base
LAYOUT_LOGS    := $(LAYOUT_WORK)/logs/ihp-sg13g2/lublin_cfar/base
LAYOUT_REPORTS := $(LAYOUT_WORK)/reports/ihp-sg13g2/lublin_cfar/base
LAYOUT_STAMPS  := $(LAYOUT_WORK)/stamps

LAYOUT_LEFS  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist, \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
LAYOUT_HOOKS := $(addprefix $(CURDIR)/flow/,floorplan.tcl pins.tcl pin_order.txt macros.tcl \
                  scan_swap.tcl pdn.tcl scan_stitch.tcl)

# =============================================================================
# Stage inputs
# =============================================================================

# Each stage is rerun when the content of its own inputs changes, and every
# later stage follows it by date. A config.mk section counts as an input of
# the first stage that reads it.
LAYOUT_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn \
                 3_1_place_gp_skip_io 3_3_place_gp

LAYOUT_FILES_1_synth              := $(LAYOUT_NETLIST) $(LAYOUT_SDC)
LAYOUT_FILES_2_1_floorplan        := flow/floorplan.tcl flow/pins.tcl flow/pin_order.txt
LAYOUT_FILES_2_2_floorplan_macro  := flow/scan_swap.tcl flow/macros.tcl
LAYOUT_FILES_2_4_floorplan_pdn    := flow/pdn.tcl
LAYOUT_FILES_3_3_place_gp         := flow/scan_stitch.tcl

LAYOUT_SECTIONS_1_synth           := Design|Macros and corners
LAYOUT_SECTIONS_2_1_floorplan     := Floorplan
LAYOUT_SECTIONS_3_1_place_gp_skip_io := Placement

# Text of the ruled config.mk sections whose titles match $(1)
layout_sections = awk -v titles='^($(1))$$' \
  'previous ~ /^\# =+$$/ && /^\# / { title = substr($$0, 3) } \
   title ~ titles { print } { previous = $$0 }' flow/config.mk

layout_inputs = $(if $(LAYOUT_FILES_$(1)),cat $(LAYOUT_FILES_$(1));) \
  $(if $(LAYOUT_SECTIONS_$(1)),$(call layout_sections,$(LAYOUT_SECTIONS_$(1)));) true

.PHONY: layout-inputs
layout-inputs: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	@mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_STAMPS)
	@cmp -s $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v || cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	@cmp -s $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc || cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	@$(foreach stage,$(LAYOUT_STAGES), \
	  sum=$$( { $(call layout_inputs,$(stage)); } | sha256sum | cut -c1-16); \
	  if [ "$$sum" != "$$(cat $(LAYOUT_STAMPS)/$(stage) 2>/dev/null)" ]; then \
	    echo "Inputs of $(stage) changed: the flow restarts there"; \
	    rm -f $(LAYOUT_RESULTS)/$(stage).odb; \
	    echo $$sum > $(LAYOUT_STAMPS)/$(stage); \
	  fi;)

# =============================================================================
# Flow stages
# =============================================================================

# The netlist and constraints are copied in by content, and every hook is
# taken as old, so dates alone never restart a stage.
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc \
  $(addprefix -o ,$(LAYOUT_HOOKS) $(LAYOUT_CONFIG))

.PHONY: place
place: layout-inputs
	$(LAYOUT_MAKE) place
	$(MAKE) --no-print-directory $(LAYOUT_RESULTS)/2_1_floorplan.def $(LAYOUT_RESULTS)/3_place.def \
	  $(LAYOUT_REPORTS)/2_floorplan.png $(LAYOUT_REPORTS)/3_place.png

# =============================================================================
# Views of the saved databases
# =============================================================================

.PRECIOUS: $(LAYOUT_RESULTS)/%.def

$(LAYOUT_RESULTS)/%.def: $(LAYOUT_RESULTS)/%.odb
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(LAYOUT_WORK)/$*_def.tcl
	$(LAYOUT_EXE) -exit $(LAYOUT_WORK)/$*_def.tcl > $(LAYOUT_LOGS)/$*_def.log 2>&1

# The floorplan picture shows the grid, the placement picture the cells.
LAYOUT_PICTURE_3_place := -display_option {Nets/Power false} -display_option {Nets/Ground false}

$(LAYOUT_REPORTS)/%.png: $(LAYOUT_RESULTS)/%.def
	{ echo 'read_lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef'; \
	  $(foreach lef,$(LAYOUT_LEFS),echo 'read_lef $(lef)';) \
	  echo 'read_def $<'; \
	  echo 'save_image -width 1600 $(LAYOUT_PICTURE_$*) $@'; \
	} > $(LAYOUT_WORK)/$*_picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit $(LAYOUT_WORK)/$*_picture.tcl > $(LAYOUT_LOGS)/$*_picture.log 2>&1
	test -s $@
