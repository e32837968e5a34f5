# Project checks on the RTL and on layout netlists

include tools/sim.mk

VERIF_DIR ?= build/verif
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_DEF ?= build/flow/6_placed.def
CHECK_NETLIST ?= $(VERIF_DIR)/netlist/$(notdir $(basename $(CHECK_DEF))).v
SCAN_REPORT ?= $(dir $(CHECK_DEF))reports/scan_chains.rpt
CHECK_LEFS = $(foreach flavour,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(CHECK_PLATFORM)/lef/fakeram7_2048x39.lef

.PHONY: reset-x scan-shift gated-share slvt-share idle-power

# Netlist of the layout that CHECK_DEF names. The stamp holds the layout's path and sum, so that a layout of the
# same name from another folder is converted again and never checked in the place of the one named.
$(VERIF_DIR)/netlist/%.def.sha256: $(CHECK_DEF) FORCE
	$(call stamp,sha256sum $(CHECK_DEF))
.PRECIOUS: $(VERIF_DIR)/netlist/%.def.sha256

$(VERIF_DIR)/netlist/%.v: $(VERIF_DIR)/netlist/%.def.sha256 tests/netlist/def_to_verilog.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(CHECK_PLATFORM) NETLIST_DEF=$(CHECK_DEF) NETLIST_OUT=$@ \
	  openroad -threads 4 -no_splash -exit tests/netlist/def_to_verilog.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }
	@tail -1 $(@D)/$*.log

# Cell models of a netlist, from the kit's Liberty and an own clock gate model
$(VERIF_DIR)/netlist/%.cells.v: $(VERIF_DIR)/netlist/%.v tests/netlist/cell_models.py
	python3 tests/netlist/cell_models.py --platform $(CHECK_PLATFORM) --netlist $< --out $@

# Reset from an unknown state and from random states, at the minimum reset length
RESET_X_DIR = $(VERIF_DIR)/reset_x
RESET_X_FILES = $(abspath $(RTL_FILES) tb/models/fakeram7_2048x39.sv tb/models/icg_model.sv \
  tests/reset_x/reset_x_tb.sv)
RESET_X_SEEDS ?= 1 2 3

reset-x:
	@mkdir -p $(RESET_X_DIR)
	@echo "reset-x: from X"
	@$(call simulate,$(RESET_X_DIR),reset_x_tb,$(RESET_X_FILES),,$(RESET_X_DIR)/x.log); \
	  status=$$?; grep 'reset x\|RESET-X' $(RESET_X_DIR)/x.log | head -24; \
	  [ $$status -eq 0 ] && grep -q '^RESET-X PASS' $(RESET_X_DIR)/x.log || { echo "reset-x: FAIL"; exit 1; }
	@for seed in $(RESET_X_SEEDS); do \
	  echo "reset-x: from random state $$seed"; \
	  $(call simulate_random,$(RESET_X_DIR),reset_x_tb,$(RESET_X_FILES),,$(RESET_X_DIR)/random$$seed.log,montargis_icp,$$seed); \
	  status=$$?; grep 'RESET-X' $(RESET_X_DIR)/random$$seed.log | head -12; \
	  [ $$status -eq 0 ] && grep -q '^RESET-X PASS' $(RESET_X_DIR)/random$$seed.log || { echo "reset-x: FAIL"; exit 1; }; \
	done
	@echo "reset-x: PASS"

# Scan shift through every chain of a netlist
SCAN_DIR = $(VERIF_DIR)/scan_shift

scan-shift: $(CHECK_NETLIST) $(CHECK_NETLIST:.v=.cells.v)
	@mkdir -p $(SCAN_DIR)
	python3 tests/netlist/scan_chains.py --report $(SCAN_REPORT) --out $(SCAN_DIR)/chains.hex
	@echo "scan-shift: simulating $(CHECK_NETLIST)"
	@$(call simulate,$(SCAN_DIR),scan_shift_tb,$(abspath tests/netlist/scan_shift_tb.sv $(CHECK_NETLIST) \
	  $(CHECK_NETLIST:.v=.cells.v) tb/models/fakeram7_2048x39.sv),+chains=$(abspath $(SCAN_DIR)/chains.hex),\
	  $(SCAN_DIR)/shift.log); \
	  status=$$?; grep 'scan shift\|SCAN' $(SCAN_DIR)/shift.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log && ! grep -q 'SCAN FAIL' $(SCAN_DIR)/shift.log \
	  && echo "scan-shift: PASS" || { echo "scan-shift: FAIL"; exit 1; }

# Clock-gated flop share and SLVT share of a netlist
gated-share: $(CHECK_NETLIST)
	python3 tests/netlist/cell_shares.py --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS) --check gated --limit 92

slvt-share: $(CHECK_NETLIST)
	python3 tests/netlist/cell_shares.py --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS) --check slvt --limit 35
