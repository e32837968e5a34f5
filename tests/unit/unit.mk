# System unit tests: make -f tests/unit/unit.mk unit-system

include tools/sim.mk

SYSTEM_BUILD ?= build/rtl_system/unit
SYSTEM_CELLS ?= 7 14 28
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
KIT_LIB ?= /opt/orfs/flow/platforms/asap7/lib/NLDM
SYSTEM_VERILATOR := $(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
SYSTEM_MODELS := tb/models/icg_model.sv tb/models/fakeram7_2048x39.sv
MAC_CELL_RTL := rtl/icp_prefix_adder.sv rtl/icp_csa_tree.sv rtl/icp_clock_gate.sv rtl/icp_mac_cell.sv
BAND_RTL := rtl/icp_pkg.sv rtl/icp_clock_gate.sv rtl/icp_sram_2048x39.sv rtl/icp_band_buffer.sv
TOP_RTL := rtl/icp_pkg.sv rtl/icp_sync.sv rtl/icp_clock_gate.sv rtl/icp_sram_2048x39.sv \
  rtl/icp_prefix_adder.sv rtl/icp_csa_tree.sv rtl/icp_mac_cell.sv rtl/icp_accumulator.sv \
  rtl/icp_skid_buffer.sv rtl/icp_stream_in.sv rtl/icp_band_buffer.sv rtl/icp_control.sv rtl/icp_ring_node.sv \
  rtl/icp_mul_sum.sv rtl/icp_slot_delay.sv rtl/icp_transform.sv rtl/icp_project.sv rtl/icp_sampler.sv \
  rtl/icp_jacobian.sv rtl/montargis_icp.sv
SYSTEM_OWN := rtl/icp_sync.sv rtl/icp_clock_gate.sv rtl/icp_sram_2048x39.sv rtl/icp_prefix_adder.sv \
  rtl/icp_csa_tree.sv rtl/icp_mac_cell.sv rtl/icp_accumulator.sv rtl/icp_skid_buffer.sv rtl/icp_stream_in.sv \
  rtl/icp_band_buffer.sv rtl/icp_control.sv rtl/icp_ring_node.sv rtl/montargis_icp.sv

.PHONY: unit-system unit-system-open unit-mac-cell unit-sram-model unit-band-buffer lint-system elab-system \
  unit-mac-cell-sim unit-sram-model-sim unit-band-buffer-sim

# The simulator runs the unit tests, and Verilator and Icarus keep the same tests as a second opinion
unit-system: unit-sram-model-sim unit-mac-cell-sim unit-band-buffer-sim

unit-system-open: unit-sram-model unit-mac-cell unit-band-buffer

# Run the SRAM model in four states, then the same test on an OR-on-write copy, which must fail
unit-sram-model:
	mkdir -p $(SYSTEM_BUILD)/sram
	$(IVERILOG) -g2012 -o $(SYSTEM_BUILD)/sram/tb tests/unit/tb_sram_model.sv tb/models/fakeram7_2048x39.sv
	$(VVP) -n $(SYSTEM_BUILD)/sram/tb | tee $(SYSTEM_BUILD)/sram/run.log
	grep -q '^PASS' $(SYSTEM_BUILD)/sram/run.log
	sed 's/mem\[addr_in\] <= wd_in;/mem[addr_in] <= wd_in | mem[addr_in];/' tb/models/fakeram7_2048x39.sv \
	  > $(SYSTEM_BUILD)/sram/or_on_write.sv
	$(IVERILOG) -g2012 -o $(SYSTEM_BUILD)/sram/tb_or tests/unit/tb_sram_model.sv $(SYSTEM_BUILD)/sram/or_on_write.sv
	$(VVP) -n $(SYSTEM_BUILD)/sram/tb_or > $(SYSTEM_BUILD)/sram/or_on_write.log
	grep -q '^FAIL' $(SYSTEM_BUILD)/sram/or_on_write.log || { echo "OR-on-write model passed"; exit 1; }
	@echo "unit sram model: pass, OR-on-write model caught"

# The same in the simulator
unit-sram-model-sim:
	$(call simulate,$(SYSTEM_BUILD)/sram_sim,tb_sram_model,tests/unit/tb_sram_model.sv tb/models/fakeram7_2048x39.sv,,\
	  $(SYSTEM_BUILD)/sram_sim/run.log) || { tail -20 $(SYSTEM_BUILD)/sram_sim/run.log; exit 1; }
	cat $(SYSTEM_BUILD)/sram_sim/run.log
	grep -q '^PASS' $(SYSTEM_BUILD)/sram_sim/run.log
	sed 's/mem\[addr_in\] <= wd_in;/mem[addr_in] <= wd_in | mem[addr_in];/' tb/models/fakeram7_2048x39.sv \
	  > $(SYSTEM_BUILD)/sram_sim/or_on_write.sv
	$(call simulate,$(SYSTEM_BUILD)/sram_sim,tb_sram_model,tests/unit/tb_sram_model.sv $(SYSTEM_BUILD)/sram_sim/or_on_write.sv,,\
	  $(SYSTEM_BUILD)/sram_sim/or_on_write.log) || { tail -20 $(SYSTEM_BUILD)/sram_sim/or_on_write.log; exit 1; }
	grep -q '^FAIL' $(SYSTEM_BUILD)/sram_sim/or_on_write.log || { echo "OR-on-write model passed"; exit 1; }
	@echo "unit sram model in the simulator: pass, OR-on-write model caught"

# Build one test bench at every size, run it, then run it against a corrupted reference, which must fail
define system_unit
unit-$(1):
	set -e; for cells in $(SYSTEM_CELLS); do \
	  mkdir -p $(SYSTEM_BUILD)/$(1); \
	  $(SYSTEM_VERILATOR) -GMAC_CELLS=$$$$cells --top-module tb_$(2) -Mdir $(SYSTEM_BUILD)/$(1)/obj_$$$$cells \
	    $(3) $(SYSTEM_MODELS) tests/unit/tb_$(2).sv > $(SYSTEM_BUILD)/$(1)/build_$$$$cells.log; \
	  $(SYSTEM_BUILD)/$(1)/obj_$$$$cells/Vtb_$(2) | tee $(SYSTEM_BUILD)/$(1)/run_$$$$cells.log; \
	  grep -q '^PASS' $(SYSTEM_BUILD)/$(1)/run_$$$$cells.log; \
	  $(SYSTEM_BUILD)/$(1)/obj_$$$$cells/Vtb_$(2) +corrupt > $(SYSTEM_BUILD)/$(1)/corrupt_$$$$cells.log; \
	  grep -q '^FAIL' $(SYSTEM_BUILD)/$(1)/corrupt_$$$$cells.log || { echo "corrupted run passed at MAC_CELLS $$$$cells"; exit 1; }; \
	  echo "unit $(1) at MAC_CELLS $$$$cells: pass, corrupted reference caught"; \
	done
endef

# The same in the simulator, which compiles and runs at once
define system_unit_sim
unit-$(1)-sim:
	@set -e; for cells in $(SYSTEM_CELLS); do \
	  $(call simulate,$(SYSTEM_BUILD)/$(1)/sim,tb_$(2),$(3) $(SYSTEM_MODELS) tests/unit/tb_$(2).sv,,\
	    $(SYSTEM_BUILD)/$(1)/sim/run_$$$$cells.log,MAC_CELLS=$$$$cells) \
	    || { tail -20 $(SYSTEM_BUILD)/$(1)/sim/run_$$$$cells.log; exit 1; }; \
	  cat $(SYSTEM_BUILD)/$(1)/sim/run_$$$$cells.log; \
	  grep -q '^PASS' $(SYSTEM_BUILD)/$(1)/sim/run_$$$$cells.log; \
	  $(call simulate,$(SYSTEM_BUILD)/$(1)/sim,tb_$(2),$(3) $(SYSTEM_MODELS) tests/unit/tb_$(2).sv,+corrupt,\
	    $(SYSTEM_BUILD)/$(1)/sim/corrupt_$$$$cells.log,MAC_CELLS=$$$$cells) \
	    || { tail -20 $(SYSTEM_BUILD)/$(1)/sim/corrupt_$$$$cells.log; exit 1; }; \
	  grep -q '^FAIL' $(SYSTEM_BUILD)/$(1)/sim/corrupt_$$$$cells.log || { echo "corrupted run passed at MAC_CELLS $$$$cells"; exit 1; }; \
	  echo "unit $(1) in the simulator at MAC_CELLS $$$$cells: pass, corrupted reference caught"; \
	done
endef

$(eval $(call system_unit,mac-cell,mac_cell,$(MAC_CELL_RTL)))
$(eval $(call system_unit,band-buffer,band_buffer,$(BAND_RTL)))
$(eval $(call system_unit_sim,mac-cell,mac_cell,$(MAC_CELL_RTL)))
$(eval $(call system_unit_sim,band-buffer,band_buffer,$(BAND_RTL)))

# Lint the whole top at every size and fail on any warning in a system unit
lint-system:
	set -e; mkdir -p $(SYSTEM_BUILD); for cells in $(SYSTEM_CELLS); do \
	  $(VERILATOR) --lint-only -Wall -Wno-fatal -GMAC_CELLS=$$cells --top-module montargis_icp $(TOP_RTL) $(SYSTEM_MODELS) \
	    > $(SYSTEM_BUILD)/lint_$$cells.log 2>&1; \
	  if grep -E '^%(Warning|Error)' $(SYSTEM_BUILD)/lint_$$cells.log | grep -F $(addprefix -e ,$(SYSTEM_OWN)); then \
	    echo "lint warnings in system units at MAC_CELLS $$cells"; exit 1; fi; \
	  echo "system units lint clean at MAC_CELLS $$cells"; \
	done

# Elaborate the top at every size with the kit cells as black boxes
elab-system:
	set -e; mkdir -p $(SYSTEM_BUILD); for cells in $(SYSTEM_CELLS); do \
	  yosys -q -p "read_liberty -lib $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
	    read_liberty -lib $(KIT_LIB)/fakeram7_2048x39.lib; \
	    read_slang -G MAC_CELLS=$$cells --top montargis_icp $(TOP_RTL); hierarchy -top montargis_icp; stat" \
	    > $(SYSTEM_BUILD)/elab_$$cells.log; \
	  echo "montargis_icp elaborates at MAC_CELLS $$cells"; \
	done
