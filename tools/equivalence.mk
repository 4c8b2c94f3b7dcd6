# =============================================================================
# equivalence.mk  eqcheck proofs of the netlists against the RTL
# =============================================================================

ifndef SG13G2_CELL_LIB
include tools/synth.mk
endif

EQCHECK ?= eqcheck

# eqcheck refuses paths through a link, and build may be one.
EQCHECK_ROOT ?= $(shell mkdir -p build && realpath build)/eqcheck

# The last database of the layout flow, written out as a netlist; for the
# one compact die, whose sign-off runs this proof, its routed netlist
EQCHECK_LAYOUT_DIR     ?= $(LAYOUT_RESULTS)
EQCHECK_LAYOUT_NETLIST ?= $(if $(ONE_DIE),$(LAYOUT_RESULTS)/6_final.v,build/eqcheck/3_place.v)
LAYPNR                 ?= laypnr

EQCHECK_LIBS    := $(SG13G2_CELL_LIB) $(SG13G2_MACRO_LIBS)
EQCHECK_IGNORED := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 \
                   sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# =============================================================================
# Proof of one netlist: $(call prove,NETLIST,FOLDER,IGNORED CELLS)
# =============================================================================

# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so both designs lose them. The inputs must lie one folder below the
# folder that eqcheck runs in. Unknown values stay free, so a reference with
# an x, z, undriven net or full or parallel case stops the proof before it
# starts.
define prove
	rm -rf $(2)
	mkdir -p $(2)/in
	$(GATESYN) ref --top $(BLOCK) $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) --threads 4 \
	    --remove-port scan_out --findings $(2)/in/reference.findings \
	    -o $(2)/in/reference.v $(SG13G2_RTL) > $(2)/reference.log 2>&1 || { cat $(2)/reference.log; exit 1; }
	perl -0pe 's/,(\s*)scan_out(\s*)\)/$$1$$2)/; s/\boutput\s+\[8:0\]\s+scan_out\s*;/wire [8:0] scan_out;/' \
	    $(1) > $(2)/in/netlist.v
	! grep -qE '^\s*output.*\bscan_out\b' $(2)/in/netlist.v
	test -s $(2)/in/reference.findings
	! grep -E '^(x|z|undriven|full_case|parallel_case) ' $(2)/in/reference.findings
	cp -r $(SG13G2_OUTPUT)/stages $(2)/in/stages
	sed -e "s|@LIBERTY@|$(call yaml_list,$(EQCHECK_LIBS))|" \
	    -e "s|@IGNORED@|$(call yaml_list,$(3))|" tools/eqcheck_job.yaml > $(2)/job.yaml
	cd $(2) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E 'Verdict' run.log; exit $$status
endef

# =============================================================================
# Targets
# =============================================================================

.PHONY: equivalence equivalence-layout

build/eqcheck/%.v: $(EQCHECK_LAYOUT_DIR)/%.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/$*_verilog.tcl
	$(LAYPNR) -exit $(@D)/$*_verilog.tcl > $(@D)/$*_verilog.log 2>&1

# Only exit code 0 is a pass: 1 is a difference, 2 no answer within the budget.
equivalence: $(SG13G2_OUTPUT)/$(BLOCK).v
	$(call prove,$<,$(EQCHECK_ROOT)/synth,)

equivalence-layout: $(EQCHECK_LAYOUT_NETLIST) $(SG13G2_OUTPUT)/$(BLOCK).v
	$(call prove,$<,$(EQCHECK_ROOT)/layout,$(EQCHECK_IGNORED))

# The routed netlist of the decision ECO against the patched copy's RTL,
# with the stages of the copy's synthesis, in a folder of its own
ECO_EQUIVALENCE_NETLIST ?=

.PHONY: eco-equivalence
eco-equivalence:
	@test -f "$(ECO_EQUIVALENCE_NETLIST)" || { echo "FAIL no netlist '$(ECO_EQUIVALENCE_NETLIST)'"; exit 1; }
	$(MAKE) --no-print-directory equivalence-layout $(ECO_SYNTH) \
	  EQCHECK_LAYOUT_NETLIST=$(ECO_EQUIVALENCE_NETLIST) EQCHECK_ROOT=$(EQCHECK_ROOT)/eco_decision
