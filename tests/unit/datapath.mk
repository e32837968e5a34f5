# Datapath unit tests: make -f tests/unit/datapath.mk unit-datapath

include tools/sim.mk

DATAPATH_BUILD ?= build/rtl_datapath
DATAPATH_SLOTS ?= 3000
DATAPATH_CELLS ?= 7 14 28
DATAPATH_UNITS := transform project sampler jacobian
DATAPATH_RTL := rtl/icp_pkg.sv rtl/icp_mul_sum.sv rtl/icp_slot_delay.sv
DATAPATH_GATE := tests/unit/icp_clock_gate_model.sv
VERILATOR ?= verilator
PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE := 1

.PHONY: unit-datapath unit-datapath-open lint-datapath elab-datapath gating-datapath check-datapath-ref \
  $(addprefix unit-,$(DATAPATH_UNITS)) $(addsuffix -sim,$(addprefix unit-,$(DATAPATH_UNITS)))

# The simulator runs the unit tests, and Verilator keeps the same tests as a second opinion
unit-datapath: $(addsuffix -sim,$(addprefix unit-,$(DATAPATH_UNITS)))

unit-datapath-open: $(addprefix unit-,$(DATAPATH_UNITS))

# Build and run one unit at every size, then a run that must fail on a corrupted expected value
define datapath_unit
unit-$(1):
	@$(PYTHON) tests/unit/gen_datapath_cases.py $(1) $(DATAPATH_BUILD)/$(1)/cases --slots $(DATAPATH_SLOTS)
	@$(PYTHON) tests/unit/gen_datapath_cases.py $(1) $(DATAPATH_BUILD)/$(1)/wrong --slots 400 --wrong
	@set -e; for cells in $(DATAPATH_CELLS); do \
	  $(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Itests/unit \
	    -GMAC_CELLS=$$$$cells --top-module tb_$(1) -Mdir $(DATAPATH_BUILD)/$(1)/obj_$$$$cells \
	    $(DATAPATH_RTL) $(DATAPATH_GATE) rtl/icp_$(1).sv tests/unit/tb_$(1).sv > $(DATAPATH_BUILD)/$(1)/build_$$$$cells.log; \
	  $(DATAPATH_BUILD)/$(1)/obj_$$$$cells/Vtb_$(1) +cases=$(DATAPATH_BUILD)/$(1)/cases | tee $(DATAPATH_BUILD)/$(1)/run_$$$$cells.log; \
	  grep -q '^PASS' $(DATAPATH_BUILD)/$(1)/run_$$$$cells.log; \
	  $(DATAPATH_BUILD)/$(1)/obj_$$$$cells/Vtb_$(1) +cases=$(DATAPATH_BUILD)/$(1)/wrong > $(DATAPATH_BUILD)/$(1)/wrong_$$$$cells.log; \
	  grep -q '^FAIL' $(DATAPATH_BUILD)/$(1)/wrong_$$$$cells.log || { echo "corrupted case passed at MAC_CELLS $$$$cells"; exit 1; }; \
	  echo "unit $(1) at MAC_CELLS $$$$cells: pass, corrupted case caught"; \
	done
endef

# The same in the simulator, which compiles and runs at once
define datapath_unit_sim
unit-$(1)-sim:
	@$(PYTHON) tests/unit/gen_datapath_cases.py $(1) $(DATAPATH_BUILD)/$(1)/cases --slots $(DATAPATH_SLOTS)
	@$(PYTHON) tests/unit/gen_datapath_cases.py $(1) $(DATAPATH_BUILD)/$(1)/wrong --slots 400 --wrong
	@set -e; for cells in $(DATAPATH_CELLS); do \
	  $(call simulate,$(DATAPATH_BUILD)/$(1)/sim,tb_$(1),$(DATAPATH_RTL) $(DATAPATH_GATE) rtl/icp_$(1).sv tests/unit/tb_$(1).sv,\
	    +cases=$(DATAPATH_BUILD)/$(1)/cases,$(DATAPATH_BUILD)/$(1)/sim/run_$$$$cells.log,MAC_CELLS=$$$$cells,tests/unit) \
	    || { tail -20 $(DATAPATH_BUILD)/$(1)/sim/run_$$$$cells.log; exit 1; }; \
	  cat $(DATAPATH_BUILD)/$(1)/sim/run_$$$$cells.log; \
	  grep -q '^PASS' $(DATAPATH_BUILD)/$(1)/sim/run_$$$$cells.log; \
	  $(call simulate,$(DATAPATH_BUILD)/$(1)/sim,tb_$(1),$(DATAPATH_RTL) $(DATAPATH_GATE) rtl/icp_$(1).sv tests/unit/tb_$(1).sv,\
	    +cases=$(DATAPATH_BUILD)/$(1)/wrong,$(DATAPATH_BUILD)/$(1)/sim/wrong_$$$$cells.log,MAC_CELLS=$$$$cells,tests/unit) \
	    || { tail -20 $(DATAPATH_BUILD)/$(1)/sim/wrong_$$$$cells.log; exit 1; }; \
	  grep -q '^FAIL' $(DATAPATH_BUILD)/$(1)/sim/wrong_$$$$cells.log || { echo "corrupted case passed at MAC_CELLS $$$$cells"; exit 1; }; \
	  echo "unit $(1) in the simulator at MAC_CELLS $$$$cells: pass, corrupted case caught"; \
	done
endef

$(foreach unit,$(DATAPATH_UNITS),$(eval $(call datapath_unit,$(unit))))
$(foreach unit,$(DATAPATH_UNITS),$(eval $(call datapath_unit_sim,$(unit))))

lint-datapath:
	@set -e; for cells in $(DATAPATH_CELLS); do for unit in $(DATAPATH_UNITS); do \
	  $(VERILATOR) --lint-only -Wall -GMAC_CELLS=$$cells --top-module icp_$$unit tests/unit/datapath_lint.vlt \
	    $(DATAPATH_RTL) $(DATAPATH_GATE) rtl/icp_$$unit.sv; \
	done; done; echo "lint clean"

elab-datapath:
	@set -e; for cells in $(DATAPATH_CELLS); do for unit in $(DATAPATH_UNITS); do \
	  yosys -q -p "read_slang -G MAC_CELLS=$$cells --top icp_$$unit $(DATAPATH_RTL) $(DATAPATH_GATE) rtl/icp_$$unit.sv; hierarchy -top icp_$$unit; stat" \
	    > $(DATAPATH_BUILD)/elab_$${unit}_$$cells.log; \
	  echo "icp_$$unit elaborates at MAC_CELLS $$cells"; \
	done; done

# The unit-test arithmetic must agree with the reference model, and the check must catch one corrupted point
check-datapath-ref:
	$(PYTHON) tests/unit/check_ref_against_model.py
	@if $(PYTHON) tests/unit/check_ref_against_model.py --wrong > $(DATAPATH_BUILD)/check_ref_wrong.log; then \
	  echo "corrupted point passed the model check"; exit 1; fi; echo "corrupted point caught"

# At least 92% of the flops of every unit sit behind a clock gate; the check must reject a share it cannot meet
gating-datapath:
	@set -e; for cells in $(DATAPATH_CELLS); do for unit in $(DATAPATH_UNITS); do \
	  yosys -q -p "read_slang -G MAC_CELLS=$$cells --top icp_$$unit $(DATAPATH_RTL) $(DATAPATH_GATE) rtl/icp_$$unit.sv; hierarchy -top icp_$$unit; proc; flatten; opt_clean; write_json $(DATAPATH_BUILD)/flops_$${unit}_$$cells.json"; \
	  $(PYTHON) tests/unit/count_gated_flops.py $(DATAPATH_BUILD)/flops_$${unit}_$$cells.json --name "icp_$$unit at MAC_CELLS $$cells"; \
	done; done
	@if $(PYTHON) tests/unit/count_gated_flops.py $(DATAPATH_BUILD)/flops_jacobian_14.json --min 100 > /dev/null; then \
	  echo "an impossible share passed"; exit 1; fi; echo "impossible share rejected"
