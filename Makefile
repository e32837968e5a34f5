# Montargis-ICP

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

THREADS ?= 4
MAC_CELLS ?= 7
PYTHON ?= python3

# Sources, in the order of design.json
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')

# The planned size builds into build/synth, other sizes beside it
SYNTH_DIR := $(if $(filter 7,$(MAC_CELLS)),build/synth,build/synth/mac$(MAC_CELLS))
NETLIST := $(SYNTH_DIR)/montargis_icp.v

include tools/tools.mk

# Fragments of the testbench, the model, the unit tests and the layout flow
-include tb/bench.mk
-include model/model.mk
-include $(wildcard tests/unit/*.mk)
-include flow/flow.mk

.PHONY: help ci route-check synth counts eqcheck signoff-bench signoff-early signoff-validate clean-synth FORCE

help:
	@echo "make synth [MAC_CELLS=n]    synthesized netlist in $(SYNTH_DIR)"
	@echo "make counts [MAC_CELLS=n]   cells by module, in total, flops and flavours"
	@echo "make eqcheck                the netlist proved equal to the RTL"
	@echo "make eqcheck-routed         the routed netlist proved equal to the RTL, scan held off"
	@echo "make signoff-bench          sign-off's lock, design and bench checks"
	@echo "make signoff-validate       sign-off reads the configuration and the limits"
	@echo "make signoff-early          sign-off's constraint and tap checks on the placed layout"
	@echo "make route-check             router violations and slack of the routed layout against the pending list"
	@echo "make ci                     every continuous-integration step, with a summary"

# Rewrite a stamp only when its content changes, so that make follows content and not dates
define stamp
@mkdir -p $(dir $@)
@{ $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# Synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,sha256sum design.json $(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPTS); \
	  echo MAC_CELLS=$(MAC_CELLS) EFFORT=$(SYNTH_EFFORT); $(TOOL_VERSIONS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(MAC_CELLS),$(RTL_FILES),$(RTL_INCLUDES))

synth: $(NETLIST)

counts: $(NETLIST)
	$(call count_cells,$(SYNTH_DIR))

# Equivalence of the synthesized netlist with the RTL
EQCHECK_DIR := $(shell readlink -f build)/eqcheck$(if $(filter 7,$(MAC_CELLS)),,_mac$(MAC_CELLS))

$(EQCHECK_DIR)/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,sha256sum $(NETLIST) $(RTL_FILES) $(EQCHECK_SCRIPTS); $(TOOL_VERSIONS))

$(EQCHECK_DIR)/passed: $(EQCHECK_DIR)/inputs.sha256
	$(call prove_equal,$(EQCHECK_DIR),$(NETLIST),$(RTL_FILES),$(RTL_INCLUDES))
	touch $@

eqcheck: $(EQCHECK_DIR)/passed

# Equivalence of the routed netlist with the RTL in functional mode, scan held off: the routed netlist is proved
# equal to the synthesized one, which the step above proves equal to the RTL.
# The routed netlist is taken as it lies and not remade, so that the check never starts a layout run.
ROUTED_NETLIST ?= $(FLOW_DIR)/final.v
EQCHECK_ROUTED_DIR ?= $(shell readlink -f build)/eqcheck_routed

$(EQCHECK_ROUTED_DIR)/inputs.sha256: FORCE
	$(call stamp,sha256sum $(ROUTED_NETLIST) $(NETLIST) $(EQCHECK_ROUTED_SCRIPTS); $(TOOL_VERSIONS))

$(EQCHECK_ROUTED_DIR)/passed: $(EQCHECK_ROUTED_DIR)/inputs.sha256 $(EQCHECK_DIR)/passed
	$(call prove_routed_equal,$(EQCHECK_ROUTED_DIR),$(ROUTED_NETLIST),$(NETLIST))
	touch $@

eqcheck-routed: $(EQCHECK_ROUTED_DIR)/passed

# Sign-off
signoff-validate:
	signoff validate signoff/montargis_icp.limits.toml
	signoff validate signoff/montargis_icp_1600.limits.toml
	signoff validate signoff/montargis_icp_1600.toml

signoff-bench:
	signoff run signoff/montargis_icp_1600.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff_bench

signoff-early: $(FLOW_DIR)/6_placed.def
	signoff run signoff/montargis_icp_1600.toml --early $(FLOW_DIR)/6_placed.def

# Routed layout: no router violation and no negative slack that the pending list does not carry
route-check: $(FLOW_DIR)/final.def
	python3 scripts/check_route.py --top montargis_icp_1600 --drc $(FLOW_DIR)/reports/9_route.drc.rpt \
	  $(wildcard $(FLOW_DIR)/reports/11_eco_round*.drc.rpt) \
	  --timing $(FLOW_DIR)/reports/12_recover.timing.rpt

# Continuous integration: each step runs even when an earlier one failed
ci:
	scripts/ci_steps.sh

clean-synth:
	rm -rf build/synth

# Targets of fragments that are not there yet fail with a note
define missing
$(1):
	@echo "$(1): $(2) is not there yet" >&2; exit 1
endef
ifeq ($(wildcard tb/bench.mk),)
$(eval $(call missing,bench,tb/bench.mk))
endif
ifeq ($(wildcard model/model.mk),)
$(eval $(call missing,model,model/model.mk))
endif
ifeq ($(wildcard flow/flow.mk),)
$(foreach target,floorplan place cts route final views signoff,$(eval $(call missing,$(target),flow/flow.mk)))
endif
