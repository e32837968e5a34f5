# Idle and full-load power of a layout netlist

include tools/sim.mk

POWER_DIR ?= build/verif/power
POWER_DEF ?= build/flow/6_placed.def
POWER_SPEF ?=
POWER_SDC ?= constraints/func.sdc
POWER_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
POWER_LIMIT ?= 15
POWER_MIN_ANNOTATED ?= 95
POWER_SPAN_NS ?= 1000
POWER_SEED ?= 1
POWER_THREADS ?= 4
POWER_BENCH = $(abspath tb/models/fakeram7_2048x39.sv tb/icp_tb_ring_agent.sv tb/icp_tb_stream_agent.sv \
  tb/montargis_icp_tb.sv)

.PHONY: idle-power

idle-power:
	@mkdir -p $(POWER_DIR)
	@test -f $(POWER_DEF) || { echo "idle-power: FAIL, no layout $(POWER_DEF)"; exit 1; }
	@test -z "$(POWER_SPEF)" || test -f $(POWER_SPEF) || { echo "idle-power: FAIL, no parasitics $(POWER_SPEF)"; exit 1; }

	@# Write the layout's netlist with plain names
	@# The layout is copied first, because a flow run may rewrite it while the workload runs.
	@echo "idle-power: netlist of $(POWER_DEF)"
	@cp $(POWER_DEF) $(POWER_DIR)/layout.def
	@PLATFORM_DIR=$(POWER_PLATFORM) POWER_DEF=$(POWER_DIR)/layout.def POWER_NAME_MAP=$(POWER_DIR)/names.txt \
	  POWER_NETLIST_OUT=$(POWER_DIR)/layout.v \
	  openroad -threads $(POWER_THREADS) -no_splash -exit tests/power/rename_layout.tcl > $(POWER_DIR)/rename.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/rename.log; echo "idle-power: FAIL, netlist not written"; exit 1; }
	@grep '^rename:' $(POWER_DIR)/rename.log
	@python3 tests/netlist/cell_models.py --platform $(POWER_PLATFORM) --netlist $(POWER_DIR)/layout.v \
	  --out $(POWER_DIR)/layout.cells.v

	@# Find the windows in the RTL workload
	@echo "idle-power: RTL workload for the window times"
	@$(call simulate,$(POWER_DIR)/rtl,montargis_icp_tb,$(abspath $(RTL_FILES) tb/models/icg_model.sv) $(POWER_BENCH),\
	  +test=workload +period_ns=0.714,$(POWER_DIR)/rtl.log) \
	  && grep -q '^BENCH PASS' $(POWER_DIR)/rtl.log || { tail -20 $(POWER_DIR)/rtl.log; echo "idle-power: FAIL, RTL workload"; exit 1; }
	@python3 tests/power/windows.py --log $(POWER_DIR)/rtl.log --span $(POWER_SPAN_NS) --out $(POWER_DIR)/windows.txt

	@# Dump the netlist's nets in both windows of the gate-level workload
	@echo "idle-power: gate-level workload, dumping $$(cat $(POWER_DIR)/windows.txt)"
	@rm -f $(POWER_DIR)/activity.vcd
	@$(call simulate_random,$(POWER_DIR)/gate,power_dump,$(abspath tests/power/power_dump.sv $(POWER_DIR)/layout.v \
	  $(POWER_DIR)/layout.cells.v) $(POWER_BENCH),+test=workload +period_ns=0.714 $$(cat $(POWER_DIR)/windows.txt) \
	  +dump=$(abspath $(POWER_DIR)/activity.vcd),$(POWER_DIR)/gate.log,montargis_icp,$(POWER_SEED)); \
	  status=$$?; grep 'power dump\|FIGURE\|BENCH' $(POWER_DIR)/gate.log; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(POWER_DIR)/gate.log || { echo "idle-power: FAIL, gate-level workload"; exit 1; }

	@# Turn net activity into pin activity
	@python3 tests/power/activity.py --dump $(POWER_DIR)/activity.vcd --netlist $(POWER_DIR)/layout.v \
	  --windows $(POWER_DIR)/windows.txt --out-dir $(POWER_DIR)

	@# Report power at the typical corner
	@echo "idle-power: power of both windows at TT"
	@rm -f $(POWER_DIR)/*.power.json $(POWER_DIR)/*.annotation.txt $(POWER_DIR)/parasitics.txt
	@PLATFORM_DIR=$(POWER_PLATFORM) POWER_OUT=$(POWER_DIR) POWER_THREADS=$(POWER_THREADS) \
	  POWER_DEF=$(POWER_DIR)/layout.def POWER_NAME_MAP=$(POWER_DIR)/names.txt POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_SPEF) \
	  openroad -threads $(POWER_THREADS) -no_splash -exit tests/power/window_power.tcl > $(POWER_DIR)/power.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/power.log; echo "idle-power: FAIL, power analysis"; exit 1; }
	@grep '^power:\|^Annotated' $(POWER_DIR)/power.log
	@python3 tests/power/power_report.py --dir $(POWER_DIR) --windows $(POWER_DIR)/windows.txt \
	  --gate-log $(POWER_DIR)/gate.log --layout $(POWER_DEF) \
	  --parasitics "$(if $(POWER_SPEF),$(POWER_SPEF),estimated from placement)" --name-map $(POWER_DIR)/names.txt \
	  $(if $(POWER_SPEF),--parasitic-annotation $(POWER_DIR)/parasitics.txt) \
	  --liberty $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
	  --limit $(POWER_LIMIT) --min-annotated $(POWER_MIN_ANNOTATED) --out $(POWER_DIR)/idle_power.rpt
