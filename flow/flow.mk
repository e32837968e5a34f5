# Layout flow of montargis_icp, included by the top Makefile

FLOW_TOP ?= montargis_icp
FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/$(FLOW_TOP).v
FLOW_SDC ?= constraints/func.sdc
FLOW_THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/flow/pnr.mk

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_TOP=$(FLOW_TOP) \
  FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS)
FLOW_COMMON = flow/settings.tcl flow/setup.tcl flow/reports.tcl $(FLOW_SDC)

# Inputs of each stage besides the database before it
FLOW_INPUTS_1_floorplan = $(FLOW_COMMON) $(FLOW_NETLIST) flow/floorplan.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/pdn.tcl
FLOW_INPUTS_2_slices = $(FLOW_COMMON) flow/slice_plan.tcl
FLOW_INPUTS_3_global = $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/pins.tcl
FLOW_INPUTS_4_resize = $(FLOW_COMMON) flow/resize.tcl
FLOW_INPUTS_5_timing = $(FLOW_COMMON) flow/repair_timing.tcl
FLOW_INPUTS_6_placed = $(FLOW_COMMON) flow/detail_place.tcl

FLOW_SCRIPT_1_floorplan = flow/floorplan.tcl
FLOW_SCRIPT_2_slices = flow/slice_plan.tcl
FLOW_SCRIPT_3_global = flow/global_place.tcl
FLOW_SCRIPT_4_resize = flow/resize.tcl
FLOW_SCRIPT_5_timing = flow/repair_timing.tcl
FLOW_SCRIPT_6_placed = flow/detail_place.tcl

FLOW_STAGES = 1_floorplan 2_slices 3_global 4_resize 5_timing 6_placed

.PHONY: floorplan place check-floorplan picture flow-clean FORCE

floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/6_placed.odb

# Rerun a stage only when the content of its inputs changes, so each input's sum is kept in a file
# whose date moves only with its content.
$(FLOW_DIR)/sums/%.md5: FORCE
	@mkdir -p $(@D) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@md5sum $(FLOW_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/sums/1_floorplan.md5
	$(FLOW_ENV) $(FLOW_PNR) -log $(FLOW_DIR)/logs/1_floorplan.log $(FLOW_SCRIPT_1_floorplan)

# Each later stage starts from the database of the one before
define flow_stage
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/sums/$(1).md5 $(FLOW_DIR)/$(2).odb
	$$(FLOW_ENV) FLOW_IN_DB=$(FLOW_DIR)/$(2).odb $$(FLOW_PNR) -log $(FLOW_DIR)/logs/$(1).log $$(FLOW_SCRIPT_$(1))
endef
$(eval $(call flow_stage,2_slices,1_floorplan))
$(eval $(call flow_stage,3_global,2_slices))
$(eval $(call flow_stage,4_resize,3_global))
$(eval $(call flow_stage,5_timing,4_resize))
$(eval $(call flow_stage,6_placed,5_timing))

$(FLOW_DIR)/1_floorplan.def: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/6_placed.def: $(FLOW_DIR)/6_placed.odb

# Hold the layout to the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/6_placed.def
	python3 scripts/check_floorplan.py --stage floorplan --def $(FLOW_DIR)/1_floorplan.def
	python3 scripts/check_floorplan.py --stage placed --def $(FLOW_DIR)/6_placed.def \
	  --chains $(FLOW_DIR)/reports/scan_chains.rpt

# Draw the placed design for the README, large enough for the viewer to show the cells, then shrink it
FLOW_PICTURE ?= flow/placed.png
picture: $(FLOW_PICTURE)
$(FLOW_PICTURE): $(FLOW_DIR)/6_placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_DIR)/6_placed.def \
	  PICTURE_PNG=$(abspath $(FLOW_DIR))/placed_large.png PICTURE_WIDTH=2400 \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) flow/picture.tcl
	magick $(FLOW_DIR)/placed_large.png -resize 900x $@

flow-clean:
	rm -rf $(FLOW_DIR)
