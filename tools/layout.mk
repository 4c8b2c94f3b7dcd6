# =============================================================================
# layout.mk  laypnr runs of the layout flow, ECO and views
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
LAYOUT_VARIANT ?= base
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/lublin_cfar/$(LAYOUT_VARIANT)
LAYOUT_LOGS    := $(LAYOUT_WORK)/logs/ihp-sg13g2/lublin_cfar/$(LAYOUT_VARIANT)
LAYOUT_REPORTS := $(LAYOUT_WORK)/reports/ihp-sg13g2/lublin_cfar/$(LAYOUT_VARIANT)
LAYOUT_STAMPS  := $(LAYOUT_WORK)/stamps

LAYOUT_LEFS  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist, \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
LAYOUT_HOOKS := $(addprefix $(CURDIR)/flow/,pins.tcl pin_order.txt macros.tcl \
                  scan_swap.tcl pdn.tcl scan_stitch.tcl tracks.tcl ties.tcl resize.tcl clock_gates.tcl \
                  port_buffers.tcl sram_clocks.tcl clock_tree.tcl global_route.tcl global_route_compact.tcl \
                  resize_compact.tcl read_registers.tcl extraction.tcl layer_rc.tcl) \
                $(CURDIR)/tools/final_report.tcl

# Global routing keeps every layer on its tracks (-keep_to_tracks). Without
# it, laypnr's global router, once it stalls, routes the upper layers at the
# least pitch that their rules allow (GRT-9013) and starts again on that
# capacity, which detailed routing on the tracks does not have.
LAYOUT_GRT_ARGS := -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -keep_to_tracks

# =============================================================================
# Stage inputs
# =============================================================================

# Each stage is rerun when the content of its own inputs changes, and every
# later stage follows it by date. A config.mk section counts as an input of
# the first stage that reads it.
LAYOUT_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn \
                 3_1_place_gp_skip_io 3_3_place_gp 4_1_cts 5_1_grt 5_3_fillcell 6_final

LAYOUT_FILES_1_synth              := $(LAYOUT_NETLIST) $(LAYOUT_SDC)
LAYOUT_FILES_2_1_floorplan        := flow/pins.tcl flow/pin_order.txt \
                                     flow/tracks.tcl flow/ties.tcl $(if $(ONE_DIE),flow/layer_rc.tcl)
LAYOUT_FILES_2_2_floorplan_macro  := flow/scan_swap.tcl flow/macros.tcl
LAYOUT_FILES_2_4_floorplan_pdn    := flow/pdn.tcl
LAYOUT_FILES_3_3_place_gp         := flow/scan_stitch.tcl flow/resize.tcl flow/clock_gates.tcl \
                                     flow/port_buffers.tcl \
                                     $(if $(filter compact,$(OUTLINE)),flow/resize_compact.tcl flow/read_registers.tcl)
LAYOUT_FILES_4_1_cts              := flow/sram_clocks.tcl flow/clock_tree.tcl
LAYOUT_FILES_5_1_grt              := flow/global_route.tcl \
                                     $(if $(filter compact,$(OUTLINE)),flow/global_route_compact.tcl)
LAYOUT_FILES_5_3_fillcell         := flow/fill_rules.py
LAYOUT_FILES_6_final              := flow/extraction.tcl tools/final_report.tcl

LAYOUT_SECTIONS_1_synth              := Design|Macros and corners
LAYOUT_SECTIONS_2_1_floorplan        := Floorplan$(if $(filter compact,$(OUTLINE)),|Compact outline)$(if $(ONE_DIE),|One compact die)
LAYOUT_SECTIONS_3_1_place_gp_skip_io := Placement
LAYOUT_SECTIONS_4_1_cts              := Clock tree
LAYOUT_SECTIONS_5_1_grt              := Global route
LAYOUT_SECTIONS_5_3_fillcell         := Fill

# Text of the ruled config.mk sections whose titles match $(1)
layout_sections = awk -v titles='^($(1))$$' \
  'previous ~ /^\# =+$$/ && /^\# / { title = substr($$0, 3) } \
   title ~ titles { print } { previous = $$0 }' flow/config.mk

# Options that this file gives a stage on laypnr's command line, and the
# fill options of the outline
LAYOUT_VALUES_5_1_grt      := $(LAYOUT_GRT_ARGS)
LAYOUT_VALUES_5_3_fillcell := $(LAYOUT_FILL_ARGS)

layout_inputs = $(if $(LAYOUT_FILES_$(1)),cat $(LAYOUT_FILES_$(1));) \
  $(if $(LAYOUT_SECTIONS_$(1)),$(call layout_sections,$(LAYOUT_SECTIONS_$(1)));) \
  $(if $(LAYOUT_VALUES_$(1)),echo '$(LAYOUT_VALUES_$(1))';) true

.PHONY: layout-inputs
layout-inputs: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_WORK)/fill_rules.json
	@mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_STAMPS)
	@cmp -s $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v || cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	@cmp -s $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc || cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	@$(foreach stage,$(LAYOUT_STAGES), \
	  sum=$$( { $(call layout_inputs,$(stage)); } | sha256sum | cut -c1-16); \
	  if [ "$$sum" != "$$(cat $(LAYOUT_STAMPS)/$(stage) 2>/dev/null)" ]; then \
	    echo "Inputs of $(stage) changed: the flow restarts there"; \
	    rm -f $(LAYOUT_RESULTS)/$(stage).odb $(if $(filter 6_final,$(stage)),$(LAYOUT_LOGS)/6_report.log); \
	    echo $$sum > $(LAYOUT_STAMPS)/$(stage); \
	  fi;)

# The rules are written again when the script or the outline's options
# change, and replaced only when their text differs.
$(LAYOUT_WORK)/fill_rules.json: flow/fill_rules.py Makefile
	@mkdir -p $(@D)
	python3 flow/fill_rules.py $(LAYOUT_FILL_ARGS) $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $@.partial
	cmp -s $@.partial $@ && rm $@.partial || mv $@.partial $@

# =============================================================================
# Flow stages
# =============================================================================

# The netlist and constraints are copied in by content, and every hook is
# taken as old, so dates alone never restart a stage.
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_CORES) FILL_CONFIG=$(LAYOUT_WORK)/fill_rules.json \
  FLOW_VARIANT=$(LAYOUT_VARIANT) PRE_FINAL_REPORT_TCL=$(CURDIR)/tools/final_report.tcl \
  GLOBAL_ROUTE_ARGS="$(LAYOUT_GRT_ARGS)" \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc \
  $(addprefix -o ,$(LAYOUT_HOOKS) $(LAYOUT_CONFIG))

.PHONY: place
place: layout-inputs
	$(LAYOUT_MAKE) place
	$(MAKE) --no-print-directory $(LAYOUT_RESULTS)/2_1_floorplan.def $(LAYOUT_RESULTS)/3_place.def \
	  $(LAYOUT_REPORTS)/2_floorplan.png $(LAYOUT_REPORTS)/3_place.png

.PHONY: cts grt route
cts grt route: layout-inputs
	$(LAYOUT_MAKE) $@

# The final report writes the DEF, netlist and SPEF, and KLayout merges the
# GDS.
.PHONY: finish
finish: layout-inputs
	$(LAYOUT_MAKE) finish
	$(MAKE) --no-print-directory $(LAYOUT_REPORTS)/6_final.png

# =============================================================================
# ECO
# =============================================================================

# A round of repair and reroute on the routed block, written as a flow
# variant of its own. ECO_PARASITICS names the folder of sign-off's SPEF
# files; without it the wires are extracted afresh.
LAYOUT_ECO_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/lublin_cfar/eco
LAYOUT_ECO_REPORTS := $(LAYOUT_WORK)/reports/ihp-sg13g2/lublin_cfar/eco
ECO_PARASITICS     ?=

# laypnr's repair_timing otherwise resizes cells on paths that meet too.
ECO_SETUP_ARGS := -few_cells -skip_cell_moves

.PHONY: eco
eco:
	test -f $(LAYOUT_RESULTS)/6_final.odb
	$(LAYOUT_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_DATABASE=$(LAYOUT_RESULTS)/6_final.odb ECO_SDC=$(LAYOUT_RESULTS)/6_final.sdc \
	  ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)"
	$(LAYOUT_MAKE) FLOW_VARIANT=eco do-6_report do-gds
	$(MAKE) --no-print-directory $(LAYOUT_ECO_REPORTS)/6_final.png

# =============================================================================
# Decision ECO
# =============================================================================

# The decision ECO of release 1.6 works on the one die's routed database
# (OUTLINE=compact GRADE=135), as a flow variant of its own. Its edit list
# comes from the cone plan and the new comparator's synthesis.
ECO_DECISION_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/lublin_cfar/eco_decision
ECO_DECISION_REPORTS := $(LAYOUT_WORK)/reports/ihp-sg13g2/lublin_cfar/eco_decision
ECO_DECISION_LOGS    := $(LAYOUT_WORK)/logs/ihp-sg13g2/lublin_cfar/eco_decision

.PHONY: eco-decision
eco-decision: $(ECO_DECISION_RESULTS)/6_final.def

$(ECO_DECISION_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/6_final.odb $(ECO_PLAN)/edits.tcl flow/eco_decision.tcl
	@$(if $(ONE_DIE),,echo "the decision ECO runs on the one die: OUTLINE=compact GRADE=135" >&2; exit 1)
	rm -f $@
	$(LAYOUT_MAKE) FLOW_VARIANT=eco_decision run RUN_SCRIPT=$(CURDIR)/flow/eco_decision.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_decision ECO_DATABASE=$(LAYOUT_RESULTS)/6_final.odb \
	  ECO_SDC=$(LAYOUT_RESULTS)/6_final.sdc ECO_EDITS=$(abspath $(ECO_PLAN)/edits.tcl)
	test -s $@

$(ECO_DECISION_RESULTS)/6_final.def: $(ECO_DECISION_RESULTS)/5_route.odb
	rm -f $(ECO_DECISION_RESULTS)/6_*
	$(LAYOUT_MAKE) FLOW_VARIANT=eco_decision do-finish do-gds
	$(MAKE) --no-print-directory $(ECO_DECISION_REPORTS)/6_final.png
	test -s $@

# =============================================================================
# Cost of metal fill
# =============================================================================

# The final database is extracted with its fill and without, with the final
# report's settings, and each path class is timed on both.
FILL_COST_LIBS = $(foreach corner,$(1),$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(corner).lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(subst m40C,m55C,$(corner)).lib))

.PHONY: fill-cost
fill-cost: $(LAYOUT_RESULTS)/6_final.odb
	@mkdir -p $(LAYOUT_WORK)/fill_cost
	FILL_COST_DATABASE=$(LAYOUT_RESULTS)/6_final.odb FILL_COST_SDC=$(LAYOUT_RESULTS)/6_final.sdc \
	  FILL_COST_PERIOD=$(GRADE_PERIOD) FILL_COST_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  FILL_COST_SLOW_LIBERTY="$(call FILL_COST_LIBS,slow_1p08V_125C)" \
	  FILL_COST_FAST_LIBERTY="$(call FILL_COST_LIBS,fast_1p32V_m40C)" \
	  FILL_COST_SETUP_TCL=$(CURDIR)/tools/final_report.tcl TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  FILL_COST_WORK=$(LAYOUT_WORK)/fill_cost FILL_COST_OUTPUT=$(LAYOUT_REPORTS)/fill_cost.txt \
	  $(LAYOUT_EXE) -no_init -threads 4 -exit scripts/fill_cost.tcl > $(LAYOUT_WORK)/fill_cost/run.log 2>&1 \
	  || { tail -n 5 $(LAYOUT_WORK)/fill_cost/run.log; exit 1; }
	cat $(LAYOUT_REPORTS)/fill_cost.txt

# =============================================================================
# Hold path trace
# =============================================================================

# One hold path at the fast corner, with the clock buffers of its launch and
# capture clocks, as the flow saw it after global route (HOLD_TRACE_VIEW=grt),
# on its own extraction after routing (final), or as sign-off timed it
# (signoff). The global-route view takes the flow's wire estimates: the one
# die's scaled layer values, or the platform's.
HOLD_TRACE_FROM   ?= scan_in[5]
HOLD_TRACE_VIEW   ?= final
HOLD_TRACE_OUTPUT ?= build/timing/hold_trace$(CONFIG_SUFFIX)_$(HOLD_TRACE_VIEW).rpt
HOLD_TRACE_SCALES := $(if $(ONE_DIE),$(shell awk '/^ifeq .*compact135/{f=1} f && /LAYER_CAP_SCALE_/{print $$2 "=" $$4} f && /^endif/{exit}' flow/config.mk))
HOLD_TRACE_RC     := $(if $(ONE_DIE),$(CURDIR)/flow/layer_rc.tcl,$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl)

.PHONY: hold-trace
hold-trace:
	@$(if $(ONE_DIE),$(if $(word 2,$(HOLD_TRACE_SCALES)),,echo "no layer scales of the one die in flow/config.mk" >&2; exit 1))
	@mkdir -p $(dir $(HOLD_TRACE_OUTPUT))
	$(HOLD_TRACE_SCALES) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 HOLD_TRACE_RC=$(HOLD_TRACE_RC) \
	  HOLD_TRACE_VIEW=$(HOLD_TRACE_VIEW) HOLD_TRACE_FROM='$(HOLD_TRACE_FROM)' \
	  HOLD_TRACE_RESULTS=$(LAYOUT_RESULTS) HOLD_TRACE_SIGNOFF=$(HANDOFF_SIGNOFF) \
	  HOLD_TRACE_LEFS="$(EM_TECH_LEF) $(LAYOUT_LEFS)" \
	  HOLD_TRACE_SLOW_LIBERTY="$(call FILL_COST_LIBS,slow_1p08V_125C)" \
	  HOLD_TRACE_FAST_LIBERTY="$(call FILL_COST_LIBS,fast_1p32V_m40C)" \
	  $(LAYOUT_EXE) -no_init -threads 4 -exit scripts/hold_trace.tcl > $(HOLD_TRACE_OUTPUT) 2>&1 \
	  || { tail -n 5 $(HOLD_TRACE_OUTPUT); exit 1; }
	grep '^HOLD ' $(HOLD_TRACE_OUTPUT)

# =============================================================================
# Hand-off views
# =============================================================================

# The views are taken from the base run unless HANDOFF_FROM names another
# results folder, such as the ECO's. The kit's extraction rules have one RC
# corner, so one SPEF is handed over, and each timing model is written on it
# in a session of its own cell corner.
HANDOFF           ?= build/handoff
HANDOFF_FROM      ?= $(LAYOUT_RESULTS)
HANDOFF_CORES     ?= 4
HANDOFF_REFERENCE ?= $(SKY130_OUTPUT)/$(BLOCK).v
HANDOFF_TRACES    ?= build/verif/trace
HANDOFF_SIGNOFF   ?= build/signoff/lublin_cfar
HANDOFF_WORK      := $(HANDOFF)/work
HANDOFF_CORNERS   := slow typ fast
HANDOFF_MODES     := func shift $(if $(ONE_DIE),func_135)

HANDOFF_FILES := $(addprefix $(HANDOFF)/lublin_cfar,.gds .lef .v _pg.v .spef _sky130.v \
                   $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
                   $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) \
                 $(HANDOFF)/pin_order.txt $(HANDOFF)/lublin_cfar_scan_chains.txt

# The trace report comes from the logs of the last make compare-traces,
# which is not run again here.
HANDOFF_TRACE_LOGS := $(HANDOFF_TRACES)/sky130.log $(HANDOFF_TRACES)/sg13g2.log
ifeq ($(words $(wildcard $(HANDOFF_TRACE_LOGS))),2)
HANDOFF_FILES += $(HANDOFF)/lublin_cfar_traces.txt
endif

HANDOFF_SESSION = $(LAYOUT_MAKE) WORK_HOME=$(abspath $(HANDOFF_WORK)) NUM_CORES=$(HANDOFF_CORES) \
  run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW_DATABASE=$(abspath $(HANDOFF_FROM)/6_final.odb) \
  VIEW_SPEF=$(abspath $(HANDOFF)/lublin_cfar.spef)

.PHONY: handoff handoff-views
handoff: finish $(HANDOFF_REFERENCE)
	$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF_FILES)

# Copied views

$(HANDOFF)/lublin_cfar.gds: $(HANDOFF_FROM)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lublin_cfar.v: $(HANDOFF_FROM)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# The one die hands off sign-off's nominal extraction, the SPEF that its
# sign-off timed: the layout's own, which carries the metal fill, gave a
# slow setup slack 0.022 ns above sign-off's spread on run 14. The other
# layouts hand off the layout's own. Sign-off runs before the views.
HANDOFF_SPEF ?= $(if $(ONE_DIE),$(HANDOFF_SIGNOFF)/parasitics/typ_1p20V_25C.spef,$(HANDOFF_FROM)/6_final.spef)

$(HANDOFF)/lublin_cfar.spef: $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lublin_cfar_sky130.v: $(HANDOFF_REFERENCE)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pin_order.txt: flow/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

# The chain order of the layout's own stitch, a register a line
$(HANDOFF)/lublin_cfar_scan_chains.txt: $(LAYOUT_REPORTS)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lublin_cfar_traces.txt: $(HANDOFF_TRACE_LOGS) scripts/compare_traces.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/compare_traces.py $(HANDOFF_TRACE_LOGS) > $@.part
	mv $@.part $@

# Constraints of each mode

.PRECIOUS: $(HANDOFF_WORK)/lublin_cfar_%.sdc

# The functional constraints are those of the grade being built. The one
# die hands off those of both grades, the 135 MHz ones under their own name.
HANDOFF_SDC_func     ?= $(if $(ONE_DIE),flow/constraints/lublin_cfar_func.sdc,$(LAYOUT_SDC))
HANDOFF_SDC_func_135 ?= flow/constraints/lublin_cfar_func_135.sdc
HANDOFF_SDC_shift    ?= flow/constraints/lublin_cfar_shift.sdc
HANDOFF_MODEL_MODE   := func$(if $(ONE_DIE),_135)

.SECONDEXPANSION:
$(HANDOFF_WORK)/lublin_cfar_%.sdc: $(HANDOFF_FROM)/6_final.odb $(HANDOFF)/lublin_cfar.spef \
                                   $$(HANDOFF_SDC_$$*) flow/views.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(HANDOFF_SESSION) RUN_LOG_NAME_STEM=constraints_$* \
	  VIEW_MODE_SDC=$(abspath $(HANDOFF_SDC_$*)) VIEW_SDC_OUTPUT=$(abspath $@)
	test -s $@

# The port drive is kept without the name of the slow library, so that the
# constraints read at every corner.
$(HANDOFF)/lublin_cfar_%.sdc: $(HANDOFF_WORK)/lublin_cfar_%.sdc
	sed 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $< > $@
	! grep -q -- '-library' $@

# The models are written without the port drive, which would add the clock
# port's driver to every arc.
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_WORK)/lublin_cfar_$(HANDOFF_MODEL_MODE).sdc
	grep -v '^set_driving_cell' $< > $@

# Timing models, abstract and netlist with supply pins

$(HANDOFF)/lublin_cfar_%.lib: $(HANDOFF_FROM)/6_final.odb $(HANDOFF)/lublin_cfar.spef \
                              $(HANDOFF_WORK)/model.sdc flow/views.tcl
	rm -f $@ $(if $(filter typ,$*),$(HANDOFF)/lublin_cfar.lef $(HANDOFF)/lublin_cfar_pg.v)
	$(HANDOFF_SESSION) RUN_LOG_NAME_STEM=model_$* \
	  VIEW_CORNER=$* VIEW_SDC=$(abspath $(HANDOFF_WORK)/model.sdc) VIEW_LIBERTY=$(abspath $@) \
	  $(if $(filter typ,$*),VIEW_LEF=$(abspath $(HANDOFF)/lublin_cfar.lef) \
	                        VIEW_SUPPLY_NETLIST=$(abspath $(HANDOFF)/lublin_cfar_pg.v))
	test -s $@

$(HANDOFF)/lublin_cfar.lef $(HANDOFF)/lublin_cfar_pg.v: $(HANDOFF)/lublin_cfar_typ.lib
	test -s $@

# =============================================================================
# Views of the saved databases
# =============================================================================

.PRECIOUS: $(LAYOUT_RESULTS)/%.def

$(LAYOUT_RESULTS)/%.def: $(LAYOUT_RESULTS)/%.odb
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(LAYOUT_WORK)/$*_def.tcl
	$(LAYOUT_EXE) -exit $(LAYOUT_WORK)/$*_def.tcl > $(LAYOUT_LOGS)/$*_def.log 2>&1

# The floorplan picture shows the grid, the placement picture the cells and
# the routed one the signal wires.
LAYOUT_PICTURE_3_place := -display_option {Nets/Power false} -display_option {Nets/Ground false}
LAYOUT_PICTURE_6_final := $(LAYOUT_PICTURE_3_place)

define layout_picture
	{ echo 'read_lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef'; \
	  $(foreach lef,$(LAYOUT_LEFS),echo 'read_lef $(lef)';) \
	  echo 'read_def $<'; \
	  echo 'save_image -width 1600 $(LAYOUT_PICTURE_$*) $@'; \
	} > $(@:.png=_picture.tcl)
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit $(@:.png=_picture.tcl) > $(@:.png=_picture.log) 2>&1
	test -s $@
endef

$(LAYOUT_REPORTS)/%.png: $(LAYOUT_RESULTS)/%.def
	$(layout_picture)

$(LAYOUT_ECO_REPORTS)/%.png: $(LAYOUT_ECO_RESULTS)/%.def
	$(layout_picture)

$(ECO_DECISION_REPORTS)/%.png: $(ECO_DECISION_RESULTS)/%.def
	$(layout_picture)
