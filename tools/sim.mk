# =============================================================================
# sim.mk  poppy runs of the testbenches on RTL and netlists
# =============================================================================

ifndef SG13G2_CELL_LIB
include tools/synth.mk
endif

POPPY       ?= poppy
LAYPNR      ?= laypnr
SIM_THREADS ?= 4
SIM_SEED    ?= 1
SIM_DIR     := build/verif

# Every run is a four-state run from unknown values, without timing
POPPY_SIM = $(POPPY) sim -nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED)

# =============================================================================
# Kit models
# =============================================================================

IHP_CELL_MODELS := $(IHP_REF)/sg13g2_stdcell/verilog
IHP_SRAM_MODELS := $(IHP_REF)/sg13g2_sram/verilog
SG13G2_MODELS   := $(IHP_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(IHP_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(IHP_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                   $(IHP_CELL_MODELS)/sg13g2_udp.v \
                   $(IHP_CELL_MODELS)/sg13g2_stdcell.v

SKY130_CELL_MODELS := $(SKY130_REF)/sky130_fd_sc_hd/verilog
SKY130_SRAM_MODEL  := $(SKY130_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SKY130_SRAM_COPY   := $(SIM_DIR)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SKY130_MODELS      := $(SKY130_SRAM_COPY) \
                      $(SKY130_CELL_MODELS)/primitives.v \
                      $(SKY130_CELL_MODELS)/sky130_fd_sc_hd.v
# The SRAM model sets no time unit, and its read delay of 3 is meant in ns
SKY130_DEFINES     := -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps

# The SRAM model prints every access unless VERBOSE is 0, which floods the
# log and slows the run. It is edited in a copy under build.
$(SKY130_SRAM_COPY): $(SKY130_SRAM_MODEL)
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# =============================================================================
# One run: $(call simulate,LOG,ARGUMENTS)
# =============================================================================

# The exit code goes to a file beside the log, and the scripts judge both.
define simulate
	mkdir -p $(dir $(1))
	rm -f $(1) $(basename $(1)).status
	$(POPPY_SIM) $(2) > $(1) 2>&1; echo $$? > $(basename $(1)).status
endef

.PHONY: simulation xcheck-rtl xcheck-netlist trace-sky130 trace-sg13g2 compare-traces scan-shift

# =============================================================================
# Every run of the RTL testbench
# =============================================================================

# The runs of the sign-off list, then those too long for it. WHITE_BOX adds
# the testbench's hierarchical checks, which only the RTL has names for.
SIM_RUNS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(run.split("=", 1)[1] for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))') \
            square_tile
SIM_BENCH_ARGS ?= -DWHITE_BOX

# A run passes on exit code 0 with BENCH PASS and without BENCH FAIL. Every
# run is tried before the verdict.
simulation:
	@mkdir -p $(SIM_DIR)/simulation
	@failed=""; \
	for run in $(SIM_RUNS); do \
	    log=$(SIM_DIR)/simulation/$$run.log; \
	    start=$$(date +%s); \
	    $(POPPY_SIM) --top lublin_cfar_tb $(SIM_BENCH_ARGS) $(SG13G2_RTL) $(SG13G2_MODELS) \
	        tb/lublin_cfar_tb.sv +test=$$run > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "$$run: pass, $$seconds s"; \
	    else \
	        echo "$$run: FAIL, exit code $$status, $$seconds s, see $$log"; \
	        grep -m 5 '^ERROR\|BENCH FAIL' $$log; \
	        failed="$$failed $$run"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "SIMULATION FAIL:$$failed"; exit 1; fi; \
	echo "SIMULATION PASS"

# =============================================================================
# Known outputs after reset
# =============================================================================

XCHECK_RTL     ?= $(SG13G2_RTL)
XCHECK_NETLIST ?= $(SG13G2_OUTPUT)/$(BLOCK).v
XCHECK_ARGS    ?=

xcheck-rtl:
	$(call simulate,$(SIM_DIR)/xcheck/rtl.log,--top reset_xcheck_tb $(XCHECK_RTL) \
	    $(SG13G2_MODELS) tb/reset_xcheck_tb.sv $(XCHECK_ARGS))

xcheck-netlist:
	$(call simulate,$(SIM_DIR)/xcheck/netlist.log,--top reset_xcheck_tb $(XCHECK_NETLIST) \
	    $(SG13G2_MODELS) tb/reset_xcheck_tb.sv $(XCHECK_ARGS))

# =============================================================================
# Record traces of the two builds
# =============================================================================

# The scenes run is the shorter of the two runs with tiles of 25 rows or
# more, whose records include cells with the whole window inside the tile.
TRACE_RUN     ?= scenes
TRACE_NETLIST ?= $(SG13G2_OUTPUT)/$(BLOCK).v
TRACE_ARGS     = +test=$(TRACE_RUN) +trace

trace-sky130: $(SKY130_OUTPUT)/$(BLOCK).v $(SKY130_SRAM_COPY)
	$(call simulate,$(SIM_DIR)/trace/sky130.log,--top lublin_cfar_tb $(SKY130_DEFINES) \
	    $(SKY130_OUTPUT)/$(BLOCK).v $(SKY130_MODELS) tb/lublin_cfar_tb.sv $(TRACE_ARGS))

trace-sg13g2: $(TRACE_NETLIST)
	$(call simulate,$(SIM_DIR)/trace/sg13g2.log,--top lublin_cfar_tb \
	    $(TRACE_NETLIST) $(SG13G2_MODELS) tb/lublin_cfar_tb.sv $(TRACE_ARGS))

compare-traces: trace-sky130 trace-sg13g2
	$(PYTHON) scripts/compare_traces.py $(SIM_DIR)/trace/sky130.log $(SIM_DIR)/trace/sg13g2.log

# =============================================================================
# Scan shift through every chain
# =============================================================================

SCAN_LAYOUT_DIR ?= $(LAYOUT_RESULTS)
SCAN_NETLIST    ?= $(SIM_DIR)/scan/3_place.v
SCAN_ARGS       ?=

# Netlist of a saved layout database
$(SIM_DIR)/scan/%.v: $(SCAN_LAYOUT_DIR)/%.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/$*_verilog.tcl
	$(LAYPNR) -exit $(@D)/$*_verilog.tcl > $(@D)/$*_verilog.log 2>&1

scan-shift: $(SCAN_NETLIST)
	$(call simulate,$(SIM_DIR)/scan/shift.log,--top scan_shift_tb $(SCAN_NETLIST) \
	    $(SG13G2_MODELS) tb/scan_shift_tb.sv $(SCAN_ARGS))

# =============================================================================
# Record traces against an earlier release
# =============================================================================

# Every run of the testbench with +trace, on the release RTL, on the current
# RTL and, where RELEASE_TRACE_NETLIST names one, on a netlist. The release
# runs go in from the release folder, so that they read its case files, and
# are kept there, because they depend on the commit alone.
RELEASE_TRACE_RUNS    ?= $(SIM_RUNS)
RELEASE_TRACE_NETLIST ?=
RELEASE_TRACE_DIR     := $(SIM_DIR)/release
RELEASE_TRACES        := $(RELEASE_TREE)/traces
RELEASE_CANDIDATES    := rtl $(if $(RELEASE_TRACE_NETLIST),netlist$(CONFIG_SUFFIX))

.PHONY: release-testbench release-traces FORCE
FORCE:

# The testbench and its cases must be those of the release, or the traces
# would not be comparable.
release-testbench:
	@git diff --quiet $(RELEASE_HASH) -- tb/lublin_cfar_tb.sv tests/cases || \
	    { echo "FAIL testbench or cases differ from release $(RELEASE_COMMIT):"; \
	      git diff --stat $(RELEASE_HASH) -- tb/lublin_cfar_tb.sv tests/cases; exit 1; }

# A failed release run is kept beside the traces as RUN.failed.log, never
# as a trace.
$(RELEASE_TRACES)/%.log: $(RELEASE_TREE)/design.json | release-testbench
	@mkdir -p $(@D)
	@cd $(RELEASE_TREE) && \
	$(POPPY_SIM) --top lublin_cfar_tb $(SIM_BENCH_ARGS) \
	    $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	    $(SG13G2_MODELS) $(CURDIR)/tb/lublin_cfar_tb.sv +test=$* +trace > traces/$*.partial 2>&1; \
	status=$$?; echo $$status > traces/$*.status; \
	if [ $$status -ne 0 ]; then mv traces/$*.partial traces/$*.failed.log; rm traces/$*.status; \
	    echo "FAIL release run $*, exit code $$status, see $(RELEASE_TRACES)/$*.failed.log"; exit 1; fi; \
	mv traces/$*.partial traces/$*.log

$(RELEASE_TRACE_DIR)/rtl/%.log: FORCE | release-testbench
	@$(call simulate,$@,--top lublin_cfar_tb $(SIM_BENCH_ARGS) $(SG13G2_RTL) $(SG13G2_MODELS) \
	    tb/lublin_cfar_tb.sv +test=$* +trace)

$(RELEASE_TRACE_DIR)/netlist$(CONFIG_SUFFIX)/%.log: FORCE | release-testbench
	@test -f "$(RELEASE_TRACE_NETLIST)" || { echo "FAIL no netlist $(RELEASE_TRACE_NETLIST)"; exit 1; }
	@$(call simulate,$@,--top lublin_cfar_tb $(RELEASE_TRACE_NETLIST) $(SG13G2_MODELS) \
	    tb/lublin_cfar_tb.sv +test=$* +trace)

# Every candidate is compared before the verdict.
release-traces: $(foreach run,$(RELEASE_TRACE_RUNS),$(RELEASE_TRACES)/$(run).log \
                    $(foreach candidate,$(RELEASE_CANDIDATES),$(RELEASE_TRACE_DIR)/$(candidate)/$(run).log))
	@failed=""; \
	for candidate in $(RELEASE_CANDIDATES); do \
	    $(PYTHON) scripts/compare_traces.py $(RELEASE_TRACES) $(RELEASE_TRACE_DIR)/$$candidate \
	        --runs $(RELEASE_TRACE_RUNS) > $(RELEASE_TRACE_DIR)/$$candidate.txt; \
	    status=$$?; \
	    grep '^FAIL' $(RELEASE_TRACE_DIR)/$$candidate.txt | head -n 20; \
	    sed -n '/^Reference/,$$p' $(RELEASE_TRACE_DIR)/$$candidate.txt; \
	    [ $$status -eq 0 ] || failed="$$failed $$candidate"; \
	done; \
	if [ -n "$$failed" ]; then echo "RELEASE TRACES DIFFER:$$failed"; exit 1; fi; \
	echo "RELEASE TRACES MATCH"

# =============================================================================
# Load duty of the register banks in the workload run
# =============================================================================

# The dump holds the whole detector with its arrays, about 0.8 GB for the
# workload run, and is deleted once it has been read.
POWER_DIR     := build/power
LOAD_DUTY_RUN ?= workload

.PHONY: load-duty
load-duty: $(POWER_DIR)/load_duty_release.txt $(POWER_DIR)/load_duty_current.txt

# $(call load_duty,LABEL,ROOT,DESIGN_JSON)
define load_duty
	@mkdir -p $(POWER_DIR)
	cd $(2) && $(POPPY_SIM) --top lublin_cfar_tb --top load_duty_dump $(SIM_BENCH_ARGS) \
	    $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(3)"))["files"]))') \
	    $(SG13G2_MODELS) $(CURDIR)/tb/lublin_cfar_tb.sv $(CURDIR)/scripts/load_duty.sv \
	    +test=$(LOAD_DUTY_RUN) +vcd_arrays +dump=$(CURDIR)/$(POWER_DIR)/$(1).vcd \
	    > $(CURDIR)/$(POWER_DIR)/$(1).log 2>&1; echo $$? > $(CURDIR)/$(POWER_DIR)/$(1).status
	$(PYTHON) scripts/load_duty.py --design $(2)/$(3) --root $(2) --vcd $(POWER_DIR)/$(1).vcd \
	    --log $(POWER_DIR)/$(1).log --label "$(1), run $(LOAD_DUTY_RUN)" \
	    $(if $(filter workload,$(LOAD_DUTY_RUN)),--require-window) > $@.partial
	rm $(POWER_DIR)/$(1).vcd
	mv $@.partial $@
	head -n 60 $@
endef

$(POWER_DIR)/load_duty_release.txt: $(RELEASE_TREE)/design.json scripts/load_duty.py scripts/load_duty.sv | release-testbench
	$(call load_duty,release,$(RELEASE_TREE),design.json)

$(POWER_DIR)/load_duty_current.txt: FORCE
	$(call load_duty,current,.,$(DESIGN_JSON))

# =============================================================================
# Mutant beside the unchanged RTL
# =============================================================================

# Not part of ci. Each seed runs on one thread, so make -j 4 runs four at
# once. The first half of the seeds start every register and memory at 0,
# the second half at random values. The mutant copy is written under build,
# never beside the RTL.
SIDE_BY_SIDE_MUTANT  ?= 103
SIDE_BY_SIDE_SEEDS   ?= 12
SIDE_BY_SIDE_CYCLES  ?= 800000
SIDE_BY_SIDE_THREADS ?= 1
SIDE_BY_SIDE_DIR     := build/side_by_side/$(SIDE_BY_SIDE_MUTANT)
SIDE_BY_SIDE_LIST    := $(shell seq 1 $(SIDE_BY_SIDE_SEEDS))
SIDE_BY_SIDE_ZERO    := $(shell seq 1 $$(( $(SIDE_BY_SIDE_SEEDS) / 2 )))

.PHONY: side-by-side

$(SIDE_BY_SIDE_DIR)/mutant/files.f: scripts/mutant_copy.py $(SG13G2_RTL) $(DESIGN_JSON) FORCE
	$(PYTHON) scripts/mutant_copy.py --design $(DESIGN_JSON) --mutant $(SIDE_BY_SIDE_MUTANT) \
	    --output $(@D)

# $(call side_by_side_start,SEED)
side_by_side_start = $(if $(filter $(1),$(SIDE_BY_SIDE_ZERO)),zero,random)

$(SIDE_BY_SIDE_DIR)/seed_%.log: $(SIDE_BY_SIDE_DIR)/mutant/files.f tb/side_by_side_tb.sv FORCE
	@rm -f $@ $(basename $@).status $(basename $@).seconds
	@echo "side by side: mutant $(SIDE_BY_SIDE_MUTANT), seed $*, $(call side_by_side_start,$*) start"
	@start=$$(date +%s); \
	$(POPPY) sim -nospecify --threads $(SIDE_BY_SIDE_THREADS) --seed $* --top side_by_side_tb \
	    $(SG13G2_RTL) -f $< $(SG13G2_MODELS) tb/side_by_side_tb.sv \
	    --two-state=$(if $(filter zero,$(call side_by_side_start,$*)),0,random:$*) \
	    --two-state-module lublin_cfar --two-state-module lublin_cfar_mutant \
	    +seed=$* +cycles=$(SIDE_BY_SIDE_CYCLES) +memories=$(call side_by_side_start,$*) > $@ 2>&1; \
	echo $$? > $(basename $@).status; \
	echo $$(( $$(date +%s) - start )) > $(basename $@).seconds

# A seed passes on exit code 0 with the PASS line and without FAIL or error
# lines. Every seed is tried before the verdict.
side-by-side: $(foreach seed,$(SIDE_BY_SIDE_LIST),$(SIDE_BY_SIDE_DIR)/seed_$(seed).log)
	@failed=""; records=0; cycles=0; \
	for seed in $(SIDE_BY_SIDE_LIST); do \
	    log=$(SIDE_BY_SIDE_DIR)/seed_$$seed.log; \
	    status=$$(cat $(SIDE_BY_SIDE_DIR)/seed_$$seed.status 2>/dev/null || echo none); \
	    seconds=$$(cat $(SIDE_BY_SIDE_DIR)/seed_$$seed.seconds 2>/dev/null || echo -); \
	    line=$$(grep -m 1 '^SIDE BY SIDE PASS' $$log 2>/dev/null); \
	    if [ "$$status" = 0 ] && [ -n "$$line" ] && ! grep -q 'SIDE BY SIDE FAIL\|^ERROR\|error' $$log; then \
	        echo "$$line, $$seconds s"; \
	        records=$$(( records + $$(echo "$$line" | sed 's/.* records=\([0-9]*\).*/\1/') )); \
	        cycles=$$(( cycles + $$(echo "$$line" | sed 's/.* cycles=\([0-9]*\).*/\1/') )); \
	    else \
	        echo "seed $$seed: FAIL, exit code $$status, $$seconds s, see $$log"; \
	        grep -m 5 'SIDE BY SIDE FAIL\|ERROR\|error' $$log; \
	        failed="$$failed $$seed"; \
	    fi; \
	done; \
	echo "mutant $(SIDE_BY_SIDE_MUTANT), commit $$(git rev-parse HEAD), RTL of commit $$(git log -1 --format=%H -- rtl $(DESIGN_JSON))$$(git status --porcelain -- rtl $(DESIGN_JSON) | grep -q . && echo ' with changes')"; \
	echo "$(words $(SIDE_BY_SIDE_LIST)) seeds, $$cycles cycles, $$records records"; \
	if [ -n "$$failed" ]; then echo "SIDE BY SIDE FAIL:$$failed"; exit 1; fi; \
	echo "SIDE BY SIDE PASS"

# =============================================================================
# Decision ECO
# =============================================================================

# The patched testbench runs on the patched RTL copy and on its netlists,
# and reads the case files that the patched model wrote into the copy. Its
# runs are those of the ECO's design description, then square_tile. Every
# run prints its record trace.
ECO_SOURCE         ?= build/eco_decision/src
ECO_DESIGN_JSON    ?= design_eco_decision.json
ECO_BENCH          := $(ECO_SOURCE)/tb/lublin_cfar_tb.sv
ECO_CASES          := $(ECO_SOURCE)/tests/cases
ECO_SIM_DIR        := $(SIM_DIR)/eco_decision
ECO_SKY130_OUTPUT  ?= build/eco_decision/synth_sky130
ECO_TRACE_NETLIST  ?=
ECO_RTL             = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))')
ECO_RUNS           ?= $(shell $(PYTHON) -c 'import json; print(" ".join(run.split("=", 1)[1] for run in json.load(open("$(ECO_DESIGN_JSON)"))["bench"]["plusargs"]))') \
                      square_tile

.PHONY: eco-simulation eco-synth-sky130 eco-trace-compare eco-band-traces

# $(call eco_run,LOG,RUN,DESIGN FILES)
# The log is moved into place only after the run, so a stopped run leaves
# none behind.
define eco_run
	@mkdir -p $(dir $(1))
	@rm -f $(1) $(basename $(1)).status $(basename $(1)).seconds
	@start=$$(date +%s); \
	$(POPPY_SIM) --top lublin_cfar_tb $(3) $(ECO_BENCH) +test=$(2) +trace > $(1).partial 2>&1; \
	echo $$? > $(basename $(1)).status; \
	echo $$(( $$(date +%s) - start )) > $(basename $(1)).seconds; \
	mv $(1).partial $(1)
endef

$(ECO_SIM_DIR)/rtl/%.log: FORCE
	$(call eco_run,$@,$*,$(SIM_BENCH_ARGS) $(ECO_RTL) $(SG13G2_MODELS))

$(ECO_SIM_DIR)/sky130/%.log: $(SKY130_SRAM_COPY) FORCE
	@test -f $(ECO_SKY130_OUTPUT)/$(BLOCK).v || { echo "FAIL no netlist $(ECO_SKY130_OUTPUT)/$(BLOCK).v"; exit 1; }
	$(call eco_run,$@,$*,$(SKY130_DEFINES) $(ECO_SKY130_OUTPUT)/$(BLOCK).v $(SKY130_MODELS))

$(ECO_SIM_DIR)/routed/%.log: FORCE
	@test -f "$(ECO_TRACE_NETLIST)" || { echo "FAIL no routed netlist, ECO_TRACE_NETLIST='$(ECO_TRACE_NETLIST)'"; exit 1; }
	$(call eco_run,$@,$*,$(ECO_TRACE_NETLIST) $(SG13G2_MODELS))

# A run passes on exit code 0 with BENCH PASS and without BENCH FAIL or
# ERROR lines. Every run is tried before the verdict.
eco-simulation: eco-sources
	@test -n "$(strip $(ECO_RUNS))" || { echo "FAIL no runs in $(ECO_DESIGN_JSON)"; exit 1; }
	@rm -rf $(ECO_SIM_DIR)/rtl
	@$(MAKE) --no-print-directory -k $(foreach run,$(ECO_RUNS),$(ECO_SIM_DIR)/rtl/$(run).log); \
	[ $$? -eq 0 ] && failed="" || failed=" make"; \
	for run in $(ECO_RUNS); do \
	    log=$(ECO_SIM_DIR)/rtl/$$run.log; \
	    status=$$(cat $(ECO_SIM_DIR)/rtl/$$run.status 2>/dev/null || echo none); \
	    seconds=$$(cat $(ECO_SIM_DIR)/rtl/$$run.seconds 2>/dev/null || echo -); \
	    if [ "$$status" = 0 ] && grep -q '^BENCH PASS' $$log 2>/dev/null && ! grep -q '^ERROR\|BENCH FAIL' $$log; then \
	        echo "$$run: pass, $$seconds s, $$(grep -m 1 '^NOTE [0-9]* records checked' $$log | cut -d' ' -f2) records"; \
	    else \
	        echo "$$run: FAIL, exit code $$status, $$seconds s, see $$log"; \
	        grep -m 5 '^ERROR\|BENCH FAIL' $$log 2>/dev/null; \
	        failed="$$failed $$run"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO SIMULATION FAIL:$$failed"; exit 1; fi; \
	echo "ECO SIMULATION PASS"

# The patched copy through the sky130 synthesis, into a folder of its own
eco-synth-sky130: eco-sources
	$(MAKE) --no-print-directory synth-sky130 SKY130_RTL_ROOT=$(ECO_SOURCE)/rtl SKY130_OUTPUT=$(ECO_SKY130_OUTPUT)

# Traces of the patched sky130 netlist against those of the routed ECO
# netlist, run by run
eco-trace-compare: eco-synth-sky130
	@test -n "$(strip $(ECO_RUNS))" || { echo "FAIL no runs in $(ECO_DESIGN_JSON)"; exit 1; }
	@test -f "$(ECO_TRACE_NETLIST)" || { echo "FAIL no routed netlist, ECO_TRACE_NETLIST='$(ECO_TRACE_NETLIST)'"; exit 1; }
	@rm -rf $(ECO_SIM_DIR)/sky130 $(ECO_SIM_DIR)/routed
	@$(MAKE) --no-print-directory -k $(foreach run,$(ECO_RUNS),$(ECO_SIM_DIR)/sky130/$(run).log $(ECO_SIM_DIR)/routed/$(run).log); \
	made=$$?; \
	$(PYTHON) scripts/compare_traces.py $(ECO_SIM_DIR)/sky130 $(ECO_SIM_DIR)/routed --runs $(ECO_RUNS); \
	compared=$$?; \
	[ $$made -eq 0 ] || echo "FAIL a trace run could not be made"; \
	[ $$made -eq 0 ] && [ $$compared -eq 0 ]

# Traces of the patched RTL, or of the routed ECO netlist with
# ECO_BAND_CANDIDATE=routed, against those of release 1.5, which are the
# frozen RTL's with the frozen testbench and cases. The band files of the
# patched model list the only records allowed to change. The routed traces
# are those that eco-trace-compare wrote, and are not run again here.
ECO_BAND_CANDIDATE ?= rtl

eco-band-traces: eco-sources
	@test -n "$(strip $(ECO_RUNS))" || { echo "FAIL no runs in $(ECO_DESIGN_JSON)"; exit 1; }
	@test -z "$(filter-out rtl/%,$(SG13G2_RTL))" || \
	    { echo "FAIL release 1.5 traces need the frozen RTL, but $(DESIGN_JSON) names other files"; exit 1; }
	@rm -rf $(if $(filter rtl,$(ECO_BAND_CANDIDATE)),$(ECO_SIM_DIR)/rtl) \
	    $(addprefix $(RELEASE_TRACE_DIR)/rtl/,$(addsuffix .log,$(ECO_RUNS)))
	@$(MAKE) --no-print-directory -k $(foreach run,$(ECO_RUNS),$(RELEASE_TRACE_DIR)/rtl/$(run).log \
	    $(if $(filter rtl,$(ECO_BAND_CANDIDATE)),$(ECO_SIM_DIR)/rtl/$(run).log)); \
	made=$$?; \
	$(PYTHON) scripts/compare_band_traces.py $(RELEASE_TRACE_DIR)/rtl $(ECO_SIM_DIR)/$(ECO_BAND_CANDIDATE) \
	    $(ECO_CASES) --runs $(ECO_RUNS); \
	compared=$$?; \
	[ $$made -eq 0 ] || echo "FAIL a trace run could not be made"; \
	[ $$made -eq 0 ] && [ $$compared -eq 0 ]
