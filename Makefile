# =============================================================================
# Makefile  Build targets of lublin_cfar
# =============================================================================

.DEFAULT_GOAL := place

# =============================================================================
# Speed grades
# =============================================================================

# Both grades share the netlist. The 117.5 MHz grade keeps the folders of
# release 1.1, and the 135 MHz grade, whose constraints differ in the core
# period only, lays out in folders of its own. Its build runs one grade at a
# time, because the simulations share build/verif.
GRADE ?= 117
ifeq ($(GRADE),117)
GRADE_SUFFIX :=
else ifeq ($(GRADE),135)
GRADE_SUFFIX := _135
else
$(error GRADE is 117 or 135)
endif
export GRADE

# =============================================================================
# Outlines
# =============================================================================

# Both grades are also laid out in the compact outline, with folders and
# sign-off files of their own: the 117.5 MHz layout of release 1.4, and the
# one die of release 1.5, laid out at 135 MHz and signed off at both grades.
OUTLINE ?= release
ifeq ($(OUTLINE),release)
CONFIG_SUFFIX := $(GRADE_SUFFIX)
else ifeq ($(OUTLINE),compact)
CONFIG_SUFFIX := _compact$(GRADE_SUFFIX)
else
$(error OUTLINE is release or compact)
endif
export OUTLINE

# The one die is timed at 117.5 MHz as well, on the same database, by the
# sign-off configuration ending in _at_117. AT=117 points the sign-off,
# clock, electromigration, power and read-back targets at that grade, and
# leaves the layout folders alone.
ONE_DIE := $(and $(filter compact,$(OUTLINE)),$(GRADE_SUFFIX))
AT      ?=
ifneq ($(AT),)
ifeq ($(ONE_DIE)$(AT),_135117)
TIMING_SUFFIX := _at_117
else
$(error AT=117 is given only with OUTLINE=compact GRADE=135)
endif
endif

LAYOUT_VARIANT  := $(if $(ONE_DIE),compact_$(GRADE),$(if $(GRADE_SUFFIX),$(GRADE),$(if $(filter compact,$(OUTLINE)),compact,base)))
LAYOUT_WORK     := $(CURDIR)/build/flow$(CONFIG_SUFFIX)
LAYOUT_SDC      := flow/constraints/lublin_cfar_func$(GRADE_SUFFIX).sdc
HANDOFF         := build/handoff$(CONFIG_SUFFIX)
POWER_SOURCES   := signoff/lublin_cfar$(if $(filter compact,$(OUTLINE)),_compact).sources.toml

# The grade that sign-off and the checks after it time
GRADE_PERIOD    := $(if $(and $(GRADE_SUFFIX),$(if $(TIMING_SUFFIX),,1)),7.407,8.51)
TIMING_SDC      := flow/constraints/lublin_cfar_func$(if $(TIMING_SUFFIX),,$(GRADE_SUFFIX)).sdc
SIGNOFF_CONFIG  := signoff/lublin_cfar$(CONFIG_SUFFIX)$(TIMING_SUFFIX).toml
HANDOFF_SIGNOFF := build/signoff/lublin_cfar$(CONFIG_SUFFIX)$(TIMING_SUFFIX)

# The compact core is filled more densely, and its metal fill stands closer
# to the wires, or Metal2 stays under its global density (specification,
# section 10.6).
LAYOUT_FILL_ARGS := $(if $(filter compact,$(OUTLINE)),--space-to-metal 0.6)

# =============================================================================
# Earlier release
# =============================================================================

# The RTL, design description and case files of release 1.3, unpacked once
# a commit. The working tree is never touched.
RELEASE_COMMIT ?= f7ea015
RELEASE_HASH   := $(shell git rev-parse --verify --quiet $(RELEASE_COMMIT)^{commit})
RELEASE_TREE   := build/release/$(RELEASE_HASH)

$(RELEASE_TREE)/design.json:
	@test -n "$(RELEASE_HASH)" || { echo "FAIL no commit $(RELEASE_COMMIT)"; exit 1; }
	rm -rf $(@D) $(@D).partial
	mkdir -p $(@D).partial
	git archive -o $(@D).tar $(RELEASE_HASH) rtl tests/cases design.json
	tar -xf $(@D).tar -C $(@D).partial
	rm $(@D).tar
	mv $(@D).partial $(@D)

# =============================================================================
# Decision ECO sources
# =============================================================================

# The decision ECO works on a patched copy of the RTL, model and testbench
# under build, never on the frozen files. The patched model writes the
# copy's own case files. The copy is made again only when the frozen files
# or the patches change in content.
ECO_SOURCE  := build/eco_decision/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(sort $(shell git ls-files rtl model tb)) $(ECO_PATCHES)

.PHONY: eco-sources
eco-sources:
	@sum=$$(cat $(ECO_INPUTS) | sha256sum | cut -c1-16); \
	if [ "$$sum" != "$$(cat $(ECO_SOURCE)/inputs.sha 2>/dev/null)" ]; then \
	    echo "Patching a copy of the RTL, model and testbench in $(ECO_SOURCE)"; \
	    rm -rf $(ECO_SOURCE) $(ECO_SOURCE).partial && mkdir -p $(ECO_SOURCE).partial && \
	    cp -r rtl model tb $(ECO_SOURCE).partial/ && \
	    for patch in $(ECO_PATCHES); do \
	        patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE).partial < $$patch || exit 1; \
	    done && \
	    $(PYTHON) $(ECO_SOURCE).partial/model/make_cases.py > $(ECO_SOURCE).partial/cases.log && \
	    echo $$sum > $(ECO_SOURCE).partial/inputs.sha && \
	    mv $(ECO_SOURCE).partial $(ECO_SOURCE); \
	fi

# The ECO's plan is taken from release 1.5's routed netlist: the nets of
# the threshold sum that survive, and the old comparator's cone.
ECO_START := build/flow_compact_135/results/ihp-sg13g2/lublin_cfar/compact_135
ECO_PLAN  := build/eco_decision/plan
ECO_LOGIC := build/eco_decision/logic
ECO_SLOW_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_PLAN)/cone.json: $(ECO_START)/6_final.v scripts/eco_cone.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cone.py --netlist $< --liberty $(ECO_SLOW_LIBERTY) --output $@.partial > $(@D)/cone.txt \
	  || { cat $(@D)/cone.txt; exit 1; }
	mv $@.partial $@
	cat $(@D)/cone.txt

$(ECO_PLAN)/cfar_decision_eco.v $(ECO_PLAN)/cfar_decision_eco.sdc &: $(ECO_PLAN)/cone.json scripts/eco_logic.py
	$(PYTHON) scripts/eco_logic.py module --plan $< --verilog $(ECO_PLAN)/cfar_decision_eco.v \
	  --sdc $(ECO_PLAN)/cfar_decision_eco.sdc

$(ECO_PLAN)/edits.tcl: $(ECO_PLAN)/cone.json $(ECO_LOGIC)/cfar_decision_eco.v scripts/eco_logic.py
	$(PYTHON) scripts/eco_logic.py edits --plan $< --netlist $(ECO_LOGIC)/cfar_decision_eco.v --tcl $@

# The patched copy's netlists: the SG13G2 one, built like the frozen run,
# is the sign-off's reference for the ECO, and the sky130 one the trace
# reference.
.PHONY: eco-synth
ECO_SYNTH := DESIGN_JSON=design_eco_decision.json SG13G2_OUTPUT=build/eco_decision/synth \
             SYNTH_LIKE=build/synth/choices.txt

eco-synth: eco-sources
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory synth $(ECO_SYNTH)
	$(MAKE) --no-print-directory synth-sky130 SKY130_RTL_ROOT=$(ECO_SOURCE)/rtl \
	  SKY130_OUTPUT=build/eco_decision/synth_sky130
	$(MAKE) --no-print-directory check-shared-rtl DESIGN_JSON=design_eco_decision.json \
	  SKY130_RTL_ROOT=$(ECO_SOURCE)/rtl

include tools/synth.mk
include tools/layout.mk
include tools/equivalence.mk
include tools/sim.mk

# =============================================================================
# Checks
# =============================================================================

.PHONY: floorplan-check
floorplan-check: place
	python3 scripts/check_floorplan.py \
	  --config flow/config.mk --targets flow/floorplan_targets.toml --outline $(OUTLINE) \
	  --pin-order flow/pin_order.txt \
	  --netlist $(LAYOUT_RESULTS)/1_2_yosys.v \
	  --floorplan $(LAYOUT_RESULTS)/2_1_floorplan.def \
	  --placed $(LAYOUT_RESULTS)/3_place.def \
	  $(addprefix --lef ,$(LAYOUT_LEFS))

# The one die is read back against the sign-off of each grade, with that
# grade's functional constraints (AT=117 for the slower one).
.PHONY: handoff-check
handoff-check:
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) $(PYTHON) scripts/check_handoff.py --outline $(OUTLINE) \
	  --handoff $(HANDOFF) --layout $(HANDOFF_FROM) --signoff $(HANDOFF_SIGNOFF) \
	  $(if $(ONE_DIE),--func-sdc $(notdir $(TIMING_SDC)) --report $(HANDOFF)/check$(TIMING_SUFFIX).txt)

# =============================================================================
# Power
# =============================================================================

# Sign-off's power of the grade by category and unit. POWER_OTHER takes a
# second grade's sign-off folder and netlist, printed beside the first.
POWER_SIGNOFF ?= $(HANDOFF_SIGNOFF)
POWER_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
POWER_OTHER   ?=

# Power of the configured block with the stream idle, from the end of the
# stalls run, on the grade's final layout
IDLE_CONFIG := signoff/lublin_cfar$(CONFIG_SUFFIX)$(TIMING_SUFFIX)_idle.toml

.PHONY: idle-power
idle-power: $(LAYOUT_RESULTS)/6_final.def
	signoff run $(IDLE_CONFIG) --only power -j 4 --out build/signoff/idle$(CONFIG_SUFFIX)$(TIMING_SUFFIX)

.PHONY: power-breakdown
power-breakdown:
	mkdir -p build/power
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_SIGNOFF) $(POWER_NETLIST) \
	  $(if $(POWER_OTHER),--run $(POWER_OTHER)) --output build/power/breakdown$(CONFIG_SUFFIX)$(TIMING_SUFFIX).txt

# =============================================================================
# Pictures
# =============================================================================

# The routed block, scaled down for the run records (the *_135.png
# pictures with GRADE=135, the *_compact.png ones with OUTLINE=compact, and
# the *_compact_135.png one with both)
runs/06_route.png runs/08_route.png runs/10_route_135.png runs/12_route.png runs/12_route_135.png \
runs/13_route_compact.png runs/14_route_compact_135.png: $(LAYOUT_REPORTS)/6_final.png
	convert $< -resize 800x -colors 256 PNG8:$@

# Release 1.6: the routed ECO database, and an inset of the old comparator's
# region with the new cells outlined
ECO_INSET_AREA := 1170 1390 1250 1455

runs/15_route_eco.png: $(ECO_DECISION_REPORTS)/6_final.png
	convert $< -resize 800x -colors 256 PNG8:$@

runs/15_route_eco_inset.png: $(ECO_DECISION_RESULTS)/6_final.def scripts/eco_picture.py
	@mkdir -p build/pictures
	{ echo 'read_lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef'; \
	  $(foreach lef,$(LAYOUT_LEFS),echo 'read_lef $(lef)';) \
	  echo 'read_def $<'; \
	  echo 'save_image -area {$(ECO_INSET_AREA)} -width 640 $(foreach kind,Signal Power Ground Clock,-display_option {Nets/$(kind) false}) build/pictures/eco_inset.png'; \
	} > build/pictures/eco_inset.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit build/pictures/eco_inset.tcl > build/pictures/eco_inset.log 2>&1
	$(PYTHON) scripts/eco_picture.py --def $< --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --area $(ECO_INSET_AREA) --input build/pictures/eco_inset.png --output build/pictures/eco_inset_marked.png
	convert build/pictures/eco_inset_marked.png -colors 64 PNG8:$@

# The gcell edges that the final route guides fill most, over the routed cells
runs/08_congestion.png: $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/route.guide flow/config.mk
	$(PYTHON) scripts/congestion_picture.py --def $(LAYOUT_RESULTS)/6_final.def \
	  --guides $(LAYOUT_RESULTS)/route.guide --config flow/config.mk \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --output build/congestion.png
	convert build/congestion.png -colors 64 PNG8:$@

# =============================================================================
# Continuous integration
# =============================================================================

.PHONY: ci ci-function ci-early ci-eco grade-files grade-files-check
ci: grade-files-check ci-function ci-eco floorplan-check equivalence-layout ci-early check-shared-rtl
	$(MAKE) --no-print-directory GRADE=135 floorplan-check ci-early
	$(MAKE) --no-print-directory OUTLINE=compact floorplan-check ci-early
	$(MAKE) --no-print-directory OUTLINE=compact GRADE=135 floorplan-check ci-early

# The 135 MHz constraints and design description, written from those of
# the 117.5 MHz grade and committed
grade-files:
	$(PYTHON) scripts/grade_files.py --grade 135 --period 7.407

grade-files-check:
	$(PYTHON) scripts/grade_files.py --grade 135 --period 7.407 --check

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_function

# The decision ECO's patched copy: its design description and bench, with
# the lock. Its coverage and mutants run in the release's sign-off only.
ci-eco: eco-sources
	$(PYTHON) scripts/eco_design.py --check
	signoff run signoff/lublin_cfar_eco_decision.toml --only lock,design,bench -j 4 --out build/signoff/ci_eco

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_RESULTS)/3_place.def -j 4

# =============================================================================
# Sign-off
# =============================================================================

FINAL := $(LAYOUT_RESULTS)/6_final

DECKS_CONFIG := signoff/lublin_cfar$(CONFIG_SUFFIX)_decks.toml
SIGNOFF_ARGS ?=

# The layout flow merges the GDS again on every call of finish, and the new
# file carries a new date. The steps after sign-off therefore read the
# finished files and never call finish, so that they see the signed-off GDS.
# The one compact die's sign-off also proves its routed netlist equal to the
# RTL and compares the traces of that netlist with release 1.3.
.PHONY: signoff signoff-decks own-checks clock-report scan-sim reset-sim utilization
signoff:
	$(MAKE) --no-print-directory finish
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j 8
	$(if $(ONE_DIE),signoff run $(SIGNOFF_CONFIG:.toml=_at_117.toml) $(SIGNOFF_ARGS) -j 8)
	$(MAKE) --no-print-directory signoff-decks
	$(MAKE) --no-print-directory own-checks
	$(if $(ONE_DIE),$(AT_117) clock-report em-grid em-signal)
	$(if $(ONE_DIE),$(MAKE) --no-print-directory equivalence-layout)
	$(if $(ONE_DIE),$(MAKE) --no-print-directory -j 4 release-traces RELEASE_TRACE_NETLIST=$(FINAL).v SIM_THREADS=1)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check
	$(if $(ONE_DIE),$(AT_117) handoff-check)
	$(MAKE) --no-print-directory power-breakdown
	$(if $(ONE_DIE),$(AT_117) power-breakdown)
	$(MAKE) --no-print-directory idle-power
	$(if $(ONE_DIE),$(AT_117) idle-power)

# The one die's checks that depend on the period, at 117.5 MHz
AT_117 := $(MAKE) --no-print-directory AT=117

# The kit's extra rules and the density rules, over an hour on this die
signoff-decks: $(FINAL).gds
	signoff run $(DECKS_CONFIG) --only drc -j 8

own-checks: floorplan-check check-shared-rtl scan-sim reset-sim clock-report utilization em-grid em-signal
	$(MAKE) --no-print-directory compare-traces TRACE_NETLIST=$(FINAL).v

scan-sim: $(FINAL).v
	scripts/scan_shift_sim.sh $(FINAL).v $(LAYOUT_REPORTS)/scan_chains.rpt

reset-sim: $(FINAL).v
	scripts/reset_sim.sh $(FINAL).v

CLOCK_DIR := build/clocks$(TIMING_SUFFIX)

clock-report: $(FINAL).def $(FINAL).spef
	@mkdir -p $(CLOCK_DIR)
	$(foreach corner,slow typ fast, \
	  CLOCK_DEF=$(FINAL).def CLOCK_SPEF=$(FINAL).spef CLOCK_SDC=$(TIMING_SDC) CLOCK_CORNER=$(corner) \
	  CLOCK_REPORT=$(CLOCK_DIR)/$(corner).rpt openroad -no_init -exit scripts/clock_report.tcl \
	  > $(CLOCK_DIR)/$(corner).log 2>&1 || { cat $(CLOCK_DIR)/$(corner).rpt; exit 1; };)
	cat $(CLOCK_DIR)/slow.rpt $(CLOCK_DIR)/typ.rpt $(CLOCK_DIR)/fast.rpt

UTILIZATION_ARGS ?=

utilization: $(FINAL).def
	python3 scripts/utilization.py --netlist $(LAYOUT_RESULTS)/1_2_yosys.v --def $(FINAL).def \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) $(UTILIZATION_ARGS) > build/utilization.txt || { cat build/utilization.txt; exit 1; }
	cat build/utilization.txt

# =============================================================================
# Setup slack by path class
# =============================================================================

# The final layout timed at the slow corner on sign-off's parasitics,
# without repair, at the period of CLASS_SDC (the grade's by default), and
# the worst path of each class split into clock, cell and wire delay.
# CLASS_OTHER names the paths of another layout, printed beside these.
CLASS_SDC    ?= $(TIMING_SDC)
CLASS_PERIOD ?= $(GRADE_PERIOD)
CLASS_DEF    ?= $(FINAL).def
CLASS_SPEF   ?= $(HANDOFF_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CLASS_PATHS  ?= build/timing/class_paths$(CONFIG_SUFFIX)$(TIMING_SUFFIX).json
CLASS_OTHER  ?=
CLASS_LIBS   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist, \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: class-slack
class-slack:
	@mkdir -p $(dir $(CLASS_PATHS))
	CLASS_PATHS_LIBERTY="$(CLASS_LIBS)" CLASS_PATHS_LEFS="$(EM_TECH_LEF) $(LAYOUT_LEFS)" \
	  CLASS_PATHS_DEF=$(CLASS_DEF) CLASS_PATHS_SPEF=$(CLASS_SPEF) CLASS_PATHS_SDC=$(CLASS_SDC) \
	  CLASS_PATHS_PERIOD=$(CLASS_PERIOD) CLASS_PATHS_COUNT=3000 CLASS_PATHS_OUTPUT=$(CLASS_PATHS) \
	  openroad -no_init -threads 2 -exit scripts/class_paths.tcl > $(CLASS_PATHS:.json=.log) 2>&1 \
	  || { tail -n 5 $(CLASS_PATHS:.json=.log); exit 1; }
	$(PYTHON) scripts/class_slack.py $(if $(CLASS_OTHER),$(CLASS_OTHER)) this=$(CLASS_PATHS) \
	  --output $(CLASS_PATHS:.json=.txt)

# =============================================================================
# Electromigration
# =============================================================================

# Currents come from the workload activity that the last sign-off run of
# the grade annotated, at the grade's period.
EM_ACTIVITY ?= $(HANDOFF_SIGNOFF)/activity/activity.tcl
EM_DIR      := build/em/$(if $(filter compact,$(OUTLINE)),compact$(GRADE_SUFFIX)$(TIMING_SUFFIX),$(GRADE))
EM_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: em-grid em-signal
em-grid: $(FINAL).def $(FINAL).spef
	@mkdir -p $(EM_DIR)
	EM_DEF=$(FINAL).def EM_SPEF=$(FINAL).spef EM_SDC=$(FINAL).sdc EM_PERIOD=$(GRADE_PERIOD) \
	  EM_ACTIVITY=$(EM_ACTIVITY) EM_SOURCES=$(POWER_SOURCES) EM_OUT=$(EM_DIR) \
	  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  openroad -no_init -threads 4 -exit scripts/em_grid.tcl > $(EM_DIR)/grid.log 2>&1 \
	  || { tail -n 5 $(EM_DIR)/grid.log; exit 1; }
	$(PYTHON) scripts/em_report.py $(EM_DIR) --lef $(EM_TECH_LEF) --report $(EM_DIR)/grid.rpt

em-signal: $(FINAL).def $(FINAL).spef
	@mkdir -p $(EM_DIR)
	$(PYTHON) scripts/em_signal.py --def $(FINAL).def --spef $(FINAL).spef --sdc $(FINAL).sdc \
	  --period $(GRADE_PERIOD) --activity $(EM_ACTIVITY) --report $(EM_DIR)/signal.rpt

# =============================================================================
# Decision ECO, release 1.6
# =============================================================================

# One call rebuilds release 1.5's routed database, runs the decision ECO on
# it and signs the ECO database off at both grades, with the decks, the own
# checks, the traces and the hand-off views. Every sub-make is told the one
# die's outline and grade, and the checks after the layout are pointed at
# the ECO's results and sign-off folders.
ECO_MAKE     := $(MAKE) --no-print-directory OUTLINE=compact GRADE=135
ECO_RESULTS  := build/flow_compact_135/results/ihp-sg13g2/lublin_cfar/eco_decision
ECO_FINAL    := $(ECO_RESULTS)/6_final
ECO_SIGNOFF  := build/signoff/lublin_cfar_eco_decision
ECO_HANDOFF  := build/handoff_eco_decision
ECO_AT_117   := AT=117 HANDOFF_SIGNOFF=$(ECO_SIGNOFF)_at_117
ECO_CHECKS   := FINAL=$(CURDIR)/$(ECO_FINAL) HANDOFF_SIGNOFF=$(ECO_SIGNOFF)
ECO_VIEWS    := HANDOFF=$(ECO_HANDOFF) HANDOFF_FROM=$(CURDIR)/$(ECO_RESULTS) \
                HANDOFF_REFERENCE=build/eco_decision/synth_sky130/lublin_cfar.v \
                HANDOFF_TRACES=build/verif/eco_decision/handoff

.PHONY: eco-signoff eco-layout eco-own-checks eco-views eco-power

eco-layout:
	$(ECO_MAKE) finish
	$(ECO_MAKE) eco-synth
	$(ECO_MAKE) eco-decision

eco-signoff: eco-layout
	signoff run signoff/lublin_cfar_eco_decision.toml $(SIGNOFF_ARGS) -j 8
	signoff run signoff/lublin_cfar_eco_decision_at_117.toml $(SIGNOFF_ARGS) -j 8
	signoff run signoff/lublin_cfar_eco_decision_decks.toml --only drc -j 8
	$(ECO_MAKE) eco-own-checks
	$(ECO_MAKE) eco-views
	$(ECO_MAKE) eco-power

# The ECO changes neither the floorplan nor the placement stage, so the
# floorplan check reads release 1.5's floorplan and placement; the sign-off's
# frozen check holds the routed ECO database to them.
eco-own-checks:
	$(ECO_MAKE) floorplan-check check-shared-rtl
	$(ECO_MAKE) check-shared-rtl DESIGN_JSON=design_eco_decision.json SKY130_RTL_ROOT=$(ECO_SOURCE)/rtl
	$(ECO_MAKE) $(ECO_CHECKS) scan-sim reset-sim
	$(ECO_MAKE) $(ECO_CHECKS) UTILIZATION_ARGS="--eco-plan $(ECO_PLAN)/cone.json" utilization
	$(ECO_MAKE) $(ECO_CHECKS) EM_DIR=build/em/eco_decision CLOCK_DIR=build/clocks_eco_decision \
	  clock-report em-grid em-signal
	$(ECO_MAKE) $(ECO_CHECKS) $(ECO_AT_117) EM_DIR=build/em/eco_decision_at_117 \
	  CLOCK_DIR=build/clocks_eco_decision_at_117 clock-report em-grid em-signal
	$(ECO_MAKE) eco-equivalence ECO_EQUIVALENCE_NETLIST=$(CURDIR)/$(ECO_FINAL).v
	$(ECO_MAKE) eco-trace-compare ECO_TRACE_NETLIST=$(ECO_FINAL).v SIM_THREADS=1 -j 4
	$(ECO_MAKE) eco-band-traces ECO_BAND_CANDIDATE=routed SIM_THREADS=1 -j 4

# The hand-off's trace report compares the scenes run of both netlists.
eco-views:
	mkdir -p build/verif/eco_decision/handoff
	cp build/verif/eco_decision/sky130/scenes.log build/verif/eco_decision/handoff/sky130.log
	cp build/verif/eco_decision/sky130/scenes.status build/verif/eco_decision/handoff/sky130.status
	cp build/verif/eco_decision/routed/scenes.log build/verif/eco_decision/handoff/sg13g2.log
	cp build/verif/eco_decision/routed/scenes.status build/verif/eco_decision/handoff/sg13g2.status
	$(ECO_MAKE) $(ECO_CHECKS) $(ECO_VIEWS) handoff-views
	$(ECO_MAKE) $(ECO_CHECKS) $(ECO_VIEWS) handoff-check
	$(ECO_MAKE) $(ECO_CHECKS) $(ECO_VIEWS) $(ECO_AT_117) handoff-check

# Power by category at each grade, and idle power
eco-power:
	mkdir -p build/power
	$(PYTHON) scripts/power_breakdown.py --run $(ECO_SIGNOFF) $(ECO_FINAL).v \
	  --output build/power/breakdown_eco_decision.txt
	$(PYTHON) scripts/power_breakdown.py --run $(ECO_SIGNOFF)_at_117 $(ECO_FINAL).v \
	  --output build/power/breakdown_eco_decision_at_117.txt
	signoff run signoff/lublin_cfar_eco_decision_idle.toml --only power -j 4 --out build/signoff/idle_eco_decision
	signoff run signoff/lublin_cfar_eco_decision_at_117_idle.toml --only power -j 4 \
	  --out build/signoff/idle_eco_decision_at_117

# =============================================================================
# Strict antenna deck
# =============================================================================

# The kit's antenna deck counts a driver that only a higher metal joins,
# so it passes most nets into a macro. This run edits a copy of the deck
# under build, so that only a diode of the net itself clears a gate, and
# runs it on a GDS (ANTENNA_GDS, the decision ECO's by default). It is run
# once a release, outside sign-off, and takes over half an hour. A ratio
# of up to 220 against the limit of 200 may stand.
ANTENNA_GDS  ?= $(ECO_FINAL).gds
ANTENNA_DIR  := build/antenna
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict
antenna-strict: $(ANTENNA_GDS)
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK)'|" $(ANTENNA_DECK)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	! cmp -s $(ANTENNA_DIR)/strict.drc $(ANTENNA_DECK)/antenna.drc
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=lublin_cfar \
	    -rd report=$(abspath $(ANTENNA_DIR))/strict.lyrdb > $(ANTENNA_DIR)/strict.log 2>&1
	$(PYTHON) -c "import re,sys; t=open('$(ANTENNA_DIR)/strict.lyrdb').read(); \
	    n=len(re.findall('<item>', t)); print(f'strict antenna deck: {n} markers'); sys.exit(1 if n else 0)"
