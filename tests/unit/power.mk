# Idle and full-load power of a layout netlist

include tools/sim.mk

POWER_DIR ?= build/verif/power
POWER_DEF ?= build/flow/final.def
POWER_SPEF ?= build/flow/12_extract.spef
POWER_SDC ?= constraints/func.sdc
POWER_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
POWER_RUN ?= idle-power
POWER_LIMIT ?= 15
POWER_MIN_ANNOTATED ?= 95
POWER_SRAM_MW ?= 3.43
POWER_SEED ?= 1
POWER_THREADS ?= 4
POWER_BENCH = $(abspath tb/models/fakeram7_2048x39.sv $(BENCH_SOURCES))
POWER_WORDS = +test=workload +period_ns=0.625 +mac_cells=$(MAC_CELLS)

.PHONY: idle-power

idle-power:
	@mkdir -p $(POWER_DIR) && rm -f $(POWER_DIR)/idle_power.rpt $(POWER_DIR)/*.saif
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

	@# Find the windows in the RTL workload, built at the netlist's size
	@echo "idle-power: RTL workload at MAC_CELLS = $(MAC_CELLS) for the window times"
	@printf 'module power_rtl;\n  montargis_icp_tb bench ();\n  defparam bench.dut.MAC_CELLS = %s;\nendmodule\n' \
	  $(MAC_CELLS) > $(POWER_DIR)/rtl_top.sv
	@$(call simulate,$(POWER_DIR)/rtl,power_rtl,$(abspath $(RTL_FILES) tb/models/icg_model.sv) $(POWER_BENCH) \
	  $(abspath $(POWER_DIR)/rtl_top.sv),$(POWER_WORDS),$(POWER_DIR)/rtl.log) \
	  && grep -q '^BENCH PASS' $(POWER_DIR)/rtl.log || { tail -20 $(POWER_DIR)/rtl.log; echo "idle-power: FAIL, RTL workload"; exit 1; }
	@python3 tests/power/windows.py --log $(POWER_DIR)/rtl.log --out $(POWER_DIR)/windows.txt

	@# Count the toggles of every net over both whole windows of the gate-level workload
	@# The full-load window dumps several GB, so the dump streams through a pipe into the counter and never
	@# reaches the disk. Should the simulator stop before it opens the dump, the empty write below lets the
	@# waiting counter see the end of the pipe and fail.
	@echo "idle-power: gate-level workload, counting toggles over $$(cat $(POWER_DIR)/windows.txt)"
	@cc -O2 -o $(POWER_DIR)/toggle_count tests/power/toggle_count.c
	@rm -f $(POWER_DIR)/activity.vcd $(POWER_DIR)/*.toggles && mkfifo $(POWER_DIR)/activity.vcd
	@$(POWER_DIR)/toggle_count $(POWER_DIR)/activity.vcd $(POWER_DIR)/full.toggles $(POWER_DIR)/idle.toggles \
	  > $(POWER_DIR)/count.log 2>&1 & counter=$$!; \
	  $(call simulate_random,$(POWER_DIR)/gate,power_dump,$(abspath tests/power/power_dump.sv $(POWER_DIR)/layout.v \
	  $(POWER_DIR)/layout.cells.v) $(POWER_BENCH),$(POWER_WORDS) $$(cat $(POWER_DIR)/windows.txt) \
	  +dump=$(abspath $(POWER_DIR)/activity.vcd),$(POWER_DIR)/gate.log,montargis_icp,$(POWER_SEED)); \
	  status=$$?; \
	  if kill -0 $$counter 2>/dev/null; then timeout 10 bash -c ': > $(POWER_DIR)/activity.vcd'; fi; \
	  wait $$counter; counted=$$?; rm -f $(POWER_DIR)/activity.vcd; \
	  grep 'power dump\|FIGURE\|BENCH' $(POWER_DIR)/gate.log; cat $(POWER_DIR)/count.log; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(POWER_DIR)/gate.log || { echo "idle-power: FAIL, gate-level workload"; exit 1; }; \
	  [ $$counted -eq 0 ] || { echo "idle-power: FAIL, toggle count"; exit 1; }

	@# Turn net activity into pin activity
	@python3 tests/power/activity.py --netlist $(POWER_DIR)/layout.v --windows $(POWER_DIR)/windows.txt \
	  --dir $(POWER_DIR)

	@# Report power at the typical corner
	@echo "idle-power: power of both windows at TT"
	@rm -f $(POWER_DIR)/*.power.json $(POWER_DIR)/*.annotation.txt $(POWER_DIR)/parasitics.txt
	@PLATFORM_DIR=$(POWER_PLATFORM) POWER_OUT=$(POWER_DIR) POWER_THREADS=$(POWER_THREADS) \
	  POWER_DEF=$(POWER_DIR)/layout.def POWER_NAME_MAP=$(POWER_DIR)/names.txt POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_SPEF) \
	  openroad -threads $(POWER_THREADS) -no_splash -exit tests/power/window_power.tcl > $(POWER_DIR)/power.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/power.log; echo "idle-power: FAIL, power analysis"; exit 1; }
	@grep '^power:\|^Annotated' $(POWER_DIR)/power.log
	@python3 tests/power/power_report.py --dir $(POWER_DIR) --windows $(POWER_DIR)/windows.txt \
	  --gate-log $(POWER_DIR)/gate.log --run $(POWER_RUN) --commit $$(git describe --always --dirty) \
	  --layout $(POWER_DEF) --parasitics "$(if $(POWER_SPEF),$(POWER_SPEF),estimated from placement)" \
	  --name-map $(POWER_DIR)/names.txt $(if $(POWER_SPEF),--parasitic-annotation $(POWER_DIR)/parasitics.txt) \
	  --netlist $(POWER_DIR)/layout.v --sram-mw $(POWER_SRAM_MW) \
	  --liberty $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
	  --limit $(POWER_LIMIT) --min-annotated $(POWER_MIN_ANNOTATED) --out $(POWER_DIR)/idle_power.rpt
