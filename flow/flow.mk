# Layout flow of montargis_icp, included by the top Makefile

FLOW_TOP ?= montargis_icp
FLOW_DIR ?= build/flow
FLOW_NETLIST ?= $(if $(NETLIST),$(NETLIST),build/synth/$(FLOW_TOP).v)
FLOW_SDC ?= constraints/func.sdc
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/flow/pnr.mk

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_TOP=$(FLOW_TOP) \
  FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS)
FLOW_COMMON = flow/settings.tcl flow/setup.tcl flow/reports.tcl $(FLOW_SDC)

# Inputs of each stage besides the database before it
FLOW_INPUTS_1_floorplan = $(FLOW_COMMON) $(FLOW_NETLIST) flow/floorplan.tcl flow/pins.tcl signoff/release12_outline.def \
  flow/scan_swap.tcl flow/pdn.tcl
FLOW_INPUTS_2_slices = $(FLOW_COMMON) flow/slice_plan.tcl
FLOW_INPUTS_3_global = $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/pins.tcl \
  signoff/release12_outline.def
FLOW_INPUTS_4_resize = $(FLOW_COMMON) flow/resize.tcl
FLOW_INPUTS_5_timing = $(FLOW_COMMON) flow/repair_timing.tcl
FLOW_INPUTS_6_placed = $(FLOW_COMMON) flow/detail_place.tcl
FLOW_INPUTS_6_spares = $(FLOW_COMMON) flow/spares.tcl
FLOW_INPUTS_7_cts = $(FLOW_COMMON) flow/clock.tcl
FLOW_INPUTS_8_groute = $(FLOW_COMMON) flow/global_route.tcl
FLOW_INPUTS_9_route = $(FLOW_COMMON) flow/detail_route.tcl flow/decap.tcl
FLOW_INPUTS_10_final = $(FLOW_COMMON) flow/final.tcl
FLOW_INPUTS_11_eco = $(FLOW_COMMON) flow/eco.tcl flow/decap.tcl flow/end_slacks.tcl flow/extract.tcl \
  $(FLOW_DIR)/11_extract.spef
FLOW_INPUTS_12_recover = $(FLOW_COMMON) flow/recover.tcl $(FLOW_DIR)/12_extract.spef

FLOW_SCRIPT_1_floorplan = flow/floorplan.tcl
FLOW_SCRIPT_2_slices = flow/slice_plan.tcl
FLOW_SCRIPT_3_global = flow/global_place.tcl
FLOW_SCRIPT_4_resize = flow/resize.tcl
FLOW_SCRIPT_5_timing = flow/repair_timing.tcl
FLOW_SCRIPT_6_placed = flow/detail_place.tcl
FLOW_SCRIPT_6_spares = flow/spares.tcl
FLOW_SCRIPT_7_cts = flow/clock.tcl
FLOW_SCRIPT_8_groute = flow/global_route.tcl
FLOW_SCRIPT_9_route = flow/detail_route.tcl
FLOW_SCRIPT_10_final = flow/final.tcl
FLOW_SCRIPT_11_eco = flow/eco.tcl
FLOW_SCRIPT_12_recover = flow/recover.tcl

FLOW_STAGES = 1_floorplan 2_slices 3_global 4_resize 5_timing 6_placed 6_spares 7_cts 8_groute 9_route 10_final \
  11_eco 12_recover

.PHONY: floorplan place-slices place-global place-resize place-timing place place-spares cts global-route route final eco \
  gds views signoff path-classes vt-classes clock-check slice-check check-floorplan picture hold-padding spares flow-clean FORCE

floorplan: $(FLOW_DIR)/1_floorplan.odb
place-slices: $(FLOW_DIR)/2_slices.odb
place-global: $(FLOW_DIR)/3_global.odb
place-resize: $(FLOW_DIR)/4_resize.odb
place-timing: $(FLOW_DIR)/5_timing.odb
place: $(FLOW_DIR)/6_placed.odb
place-spares: $(FLOW_DIR)/6_spares.odb
cts: $(FLOW_DIR)/7_cts.odb
global-route: $(FLOW_DIR)/8_groute.odb
route: $(FLOW_DIR)/9_route.odb
final: $(FLOW_DIR)/final.def
eco: $(FLOW_DIR)/11_eco.odb
gds: $(FLOW_DIR)/final.gds

# Rerun a stage only when the content of its inputs changes, so each input's sum is kept in a file
# whose date moves only with its content.
$(FLOW_DIR)/sums/%.md5: FORCE
	@mkdir -p $(@D) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@{ md5sum $(FLOW_INPUTS_$*); echo "$(FLOW_PNR) $(FLOW_CTS_OPTIONS) $(FLOW_HOLD_OPTIONS) $(FLOW_REPAIR_CONFIG)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The floorplan's sum takes in the netlist, so synthesis runs first, and the sums of the ECO and the recovery their
# extractions
$(FLOW_DIR)/sums/1_floorplan.md5: $(FLOW_NETLIST)
$(FLOW_DIR)/sums/11_eco.md5: $(FLOW_DIR)/11_extract.spef
$(FLOW_DIR)/sums/12_recover.md5: $(FLOW_DIR)/12_extract.spef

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
$(eval $(call flow_stage,6_spares,6_placed))
$(eval $(call flow_stage,7_cts,6_spares))
$(eval $(call flow_stage,8_groute,7_cts))
$(eval $(call flow_stage,9_route,8_groute))
$(eval $(call flow_stage,10_final,9_route))
$(eval $(call flow_stage,11_eco,10_final))
$(eval $(call flow_stage,12_recover,11_eco))

$(FLOW_DIR)/1_floorplan.def: $(FLOW_DIR)/1_floorplan.odb ;
$(FLOW_DIR)/10_final.def: $(FLOW_DIR)/10_final.odb ;
$(FLOW_DIR)/11_eco.def: $(FLOW_DIR)/11_eco.odb ;

# Extract the routed design as sign-off does, for the timing of the ECO, the threshold recovery and the clock check
define flow_extract
$(FLOW_DIR)/$(1).spef: $(FLOW_DIR)/$(2).def flow/extract.tcl
	PLATFORM_DIR=$$(PLATFORM_DIR) EXTRACT_DEF=$(FLOW_DIR)/$(2).def EXTRACT_SPEF=$(FLOW_DIR)/$(1).part.spef \
	  openroad -no_splash -exit -threads $$(FLOW_THREADS) flow/extract.tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	mv $(FLOW_DIR)/$(1).part.spef $$@
endef
$(eval $(call flow_extract,11_extract,10_final))
$(eval $(call flow_extract,12_extract,11_eco))
$(eval $(call flow_extract,final_extract,final))
$(FLOW_DIR)/6_placed.def: $(FLOW_DIR)/6_placed.odb ;
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/12_recover.odb ;

# Merge the cell libraries' layouts into the routed design; the SRAM has no layout and stays a black box
FLOW_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
FLOW_GDS_CELLS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	klayout -zz -rd DESIGN=$(FLOW_TOP) -rd DEF_FILE=$(FLOW_DIR)/final.def -rd OUT_FILE=$(@:.gds=.part.gds) \
	  -rd TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "LEF_FILES=$(FLOW_GDS_LEFS)" \
	  -rd "CELL_GDS=$(FLOW_GDS_CELLS)" -rd "EMPTY_ALLOWED=fakeram.*" -r flow/gds.py \
	  > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(FLOW_DIR)/logs/gds.log
	mv $(@:.gds=.part.gds) $@

# Hold the layout to the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/6_placed.def
	python3 scripts/check_floorplan.py --stage floorplan --def $(FLOW_DIR)/1_floorplan.def \
	  --log $(FLOW_DIR)/reports/check_floorplan.log
	python3 scripts/check_floorplan.py --stage placed --def $(FLOW_DIR)/6_placed.def \
	  --chains $(FLOW_DIR)/reports/scan_chains.rpt --slice-plan $(FLOW_DIR)/reports/slice_plan.csv \
	  --log $(FLOW_DIR)/reports/check_placed.log

# Threshold flavours on the worst routed path of each class, and by unit, on the recovered design
VT_CLASSES ?= 40
vt-classes: $(FLOW_DIR)/12_recover.odb $(FLOW_DIR)/12_extract.spef flow/vt_classes.tcl
	$(FLOW_ENV) FLOW_IN_DB=$(FLOW_DIR)/12_recover.odb VT_SPEF=$(FLOW_DIR)/12_extract.spef VT_CLASSES=$(VT_CLASSES) \
	  VT_REPORT=$(FLOW_DIR)/reports/vt_classes.rpt $(FLOW_PNR) flow/vt_classes.tcl > $(FLOW_DIR)/logs/vt_classes.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/vt_classes.log; exit 1; }
	@grep '^vt_classes:' $(FLOW_DIR)/logs/vt_classes.log
	@cat $(FLOW_DIR)/reports/vt_classes.rpt

# Placed setup slack by path class, every class under CLASS_LIMIT_PS
CLASS_LIMIT_PS ?= -31
path-classes: $(FLOW_DIR)/6_placed.odb flow/path_classes.tcl
	$(FLOW_ENV) FLOW_IN_DB=$(FLOW_DIR)/6_placed.odb CLASS_REPORT=$(FLOW_DIR)/reports/6_placed.classes.rpt \
	  CLASS_LIMIT_PS=$(CLASS_LIMIT_PS) $(FLOW_PNR) flow/path_classes.tcl > $(FLOW_DIR)/logs/path_classes.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/path_classes.log; exit 1; }
	@grep '^path_classes:' $(FLOW_DIR)/logs/path_classes.log
	@cat $(FLOW_DIR)/reports/6_placed.classes.rpt

# Draw the routed design for the README, large enough for the viewer to show the cells, box the spare islands,
# then shrink it
FLOW_PICTURE ?= flow/layout.png
picture: $(FLOW_PICTURE)
$(FLOW_PICTURE): $(FLOW_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_DIR)/final.def \
	  PICTURE_PNG=$(abspath $(FLOW_DIR))/layout_large.png PICTURE_WIDTH=2400 \
	  PICTURE_MARKS=$(FLOW_DIR)/layout_islands.txt openroad -no_splash -exit -threads $(FLOW_THREADS) flow/picture.tcl
	magick $(FLOW_DIR)/layout_large.png -fill none -stroke white -strokewidth 5 -draw "$$(cat $(FLOW_DIR)/layout_islands.txt)" \
	  -resize 800x -colors 16 -set comment "generated by make picture from flow/picture.tcl" $@

flow-clean:
	rm -rf $(FLOW_DIR)

# Hold the routed clock tree to the insertion and skew limits at the slow corner, on extracted wires
clock-check: $(FLOW_DIR)/final.def $(FLOW_DIR)/final_extract.spef
	@echo "clock-check: clk_core on $(FLOW_DIR)/final.def"
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(FLOW_DIR)/final.def CHECK_SDC=$(FLOW_SDC) CHECK_CLOCK=clk_core \
	  CHECK_SPEF=$(FLOW_DIR)/final_extract.spef CHECK_LATENCY_PS=380 CHECK_SKEW_PS=60 openroad -no_splash -exit -threads $(FLOW_THREADS) scripts/check_clock.tcl \
	  > $(FLOW_DIR)/reports/check_clock.log 2>&1; status=$$?; \
	  grep '^PASS\|^FAIL\|^check_clock' $(FLOW_DIR)/reports/check_clock.log; \
	  [ $$status -eq 0 ] && grep -q '^check_clock: PASS' $(FLOW_DIR)/reports/check_clock.log \
	  || { echo "clock-check: FAIL"; exit 1; }

# Hold every slice-planned register of the routed layout to its site
slice-check: $(FLOW_DIR)/final.def
	python3 scripts/check_floorplan.py --stage routed --def $(FLOW_DIR)/final.def \
	  --slice-plan $(FLOW_DIR)/reports/slice_plan.csv --log $(FLOW_DIR)/reports/check_slices.log

# List the spare islands of the routed layout, and hold each spare to its placement, its ties and open outputs
SPARES_DEF ?= $(FLOW_DIR)/final.def
SPARES_RECORD ?= $(FLOW_DIR)/reports/spares.csv
SPARES_REACH_UM ?= 48
spares: $(SPARES_DEF)
	@mkdir -p $(FLOW_DIR)/reports
	@PLATFORM_DIR=$(PLATFORM_DIR) SPARES_DEF=$(SPARES_DEF) SPARES_RECORD=$(SPARES_RECORD) SPARES_REACH_UM=$(SPARES_REACH_UM) \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) scripts/check_spares.tcl \
	  > $(FLOW_DIR)/reports/check_spares.log 2>&1; status=$$?; \
	  sed -n '/^spares:\|^PASS\|^FAIL\|^island /,$$p' $(FLOW_DIR)/reports/check_spares.log; \
	  [ $$status -eq 0 ] && grep -q '^spares: PASS' $(FLOW_DIR)/reports/check_spares.log \
	  || { echo "spares: FAIL"; exit 1; }

# Tabulate the hold padding of the routed layout by path class, with setup at SS and hold at FF, each corner timed
# in a session of its own on the flow's extraction. It reads the layout as it lies and starts no layout run.
HOLD_NETLIST ?= $(FLOW_DIR)/final.v
HOLD_SPEF ?= $(FLOW_DIR)/12_extract.spef
HOLD_NAME ?= $(FLOW_DIR)
hold-padding:
	@test -s $(HOLD_NETLIST) -a -s $(HOLD_SPEF) || { echo "hold-padding: FAIL, $(HOLD_NETLIST) or $(HOLD_SPEF) is missing"; exit 1; }
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_TOP=$(FLOW_TOP) HOLD_CORNER=$$corner HOLD_NETLIST=$(HOLD_NETLIST) \
	    HOLD_SPEF=$(HOLD_SPEF) HOLD_SDC=$(FLOW_SDC) HOLD_OUT=$(FLOW_DIR)/reports/hold_padding_$$corner.tsv \
	    sta -no_splash -exit -threads 4 scripts/hold_padding.tcl > $(FLOW_DIR)/logs/hold_padding_$$corner.log 2>&1 & \
	done; wait
	grep -h '^hold_padding' $(FLOW_DIR)/logs/hold_padding_SS.log $(FLOW_DIR)/logs/hold_padding_FF.log
	$(PYTHON) scripts/hold_padding.py --slow $(FLOW_DIR)/reports/hold_padding_SS.tsv \
	  --fast $(FLOW_DIR)/reports/hold_padding_FF.tsv --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --name "$(HOLD_NAME)" | tee $(FLOW_DIR)/reports/hold_padding.txt

# Hand-off views: layout, abstract, netlists, constraints, and timing models and parasitics by corner
VIEW_DIR ?= build/views
VIEW_DB ?= $(FLOW_DIR)/12_recover.odb
VIEW_GDS ?= $(FLOW_DIR)/final.gds
VIEW_NETLIST ?= $(FLOW_DIR)/final.v
VIEW_CORNERS = slow typical fast
VIEW_TOP = $(VIEW_DIR)/$(FLOW_TOP)
VIEW_LAYOUT = $(VIEW_TOP).lef $(VIEW_TOP).v $(VIEW_TOP)_physical.v $(VIEW_TOP)_slow.spef
VIEW_FILES = $(VIEW_LAYOUT) $(VIEW_TOP).gds $(VIEW_DIR)/func.sdc $(VIEW_DIR)/shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_TOP)_$(corner).lib $(VIEW_TOP)_$(corner).spef)
VIEW_READBACKS = $(VIEW_DIR)/readback/netlists.log $(VIEW_DIR)/readback/gds.log $(VIEW_DIR)/readback/timing.log \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/readback/abstract_$(corner).log)
VIEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_TOP=$(FLOW_TOP) FLOW_THREADS=$(FLOW_THREADS) VIEW_DIR=$(VIEW_DIR) \
  VIEW_DB=$(VIEW_DB)
views: $(VIEW_FILES) $(VIEW_READBACKS)
	@echo "views: every view written and read back in $(VIEW_DIR)"

# Take the routed layout as it lies, so that the views never start a layout run, and follow the content of its files
# rather than their dates. A GDS or netlist older than the database belongs to an earlier layout.
$(VIEW_DIR)/inputs.md5: FORCE
	@mkdir -p $(@D)/logs
	@for file in $(VIEW_GDS) $(VIEW_NETLIST); do \
	  if [ $(VIEW_DB) -nt $$file ]; then echo "views: FAIL, $$file is older than $(VIEW_DB)"; exit 1; fi; \
	done
	@md5sum $(VIEW_DB) $(VIEW_GDS) $(VIEW_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Extract, and write the netlists and the abstract, in a session without libraries
$(VIEW_LAYOUT) &: $(VIEW_DIR)/inputs.md5 flow/views.tcl flow/settings.tcl
	$(VIEW_ENV) VIEW_PART=layout VIEW_SPEF=$(VIEW_TOP)_slow.spef \
	  $(FLOW_PNR) -log $(VIEW_DIR)/logs/layout.log flow/views.tcl || { rm -f $(VIEW_LAYOUT); exit 1; }

# The kit has one set of extraction rules, so the corners share one RC: the typical and fast SPEFs are links of the
# slow one
$(VIEW_TOP)_typical.spef $(VIEW_TOP)_fast.spef: $(VIEW_TOP)_slow.spef
	ln -f $< $@

# The timing models are written from constraints without the driving cells, which would count into every arc
$(VIEW_DIR)/model.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_TOP)_%.lib: $(VIEW_TOP)_%.spef $(VIEW_DIR)/model.sdc $(VIEW_DIR)/inputs.md5 flow/views.tcl
	$(VIEW_ENV) VIEW_PART=$* VIEW_SDC=$(VIEW_DIR)/model.sdc \
	  $(FLOW_PNR) -log $(VIEW_DIR)/logs/$*.log flow/views.tcl || { rm -f $@; exit 1; }

# The flow's merged GDS holds the cells' layouts; the SRAM has none and stays a black box
$(VIEW_TOP).gds: $(VIEW_DIR)/inputs.md5
	cp $(VIEW_GDS) $@

$(VIEW_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Run a read-back, show its summary lines, and keep its log only when it passes
define view_readback
@mkdir -p $(@D)
@$(1) > $@.part 2>&1; status=$$?; grep '^views:' $@.part; \
  if [ $$status -eq 0 ] && grep -q '^views: PASS' $@.part; then mv $@.part $@; \
  else echo "views: FAIL, see $@.part"; exit 1; fi
endef

$(VIEW_DIR)/readback/netlists.log: $(VIEW_TOP).v $(VIEW_TOP)_physical.v scripts/view_netlists.py
	$(call view_readback,$(PYTHON) scripts/view_netlists.py --logical $(VIEW_TOP).v \
	  --physical $(VIEW_TOP)_physical.v --routed $(VIEW_NETLIST))

# The block as a macro of a small parent, linked against each corner's timing model
$(VIEW_DIR)/readback/abstract_%.log: $(VIEW_TOP).lef $(VIEW_TOP)_%.lib scripts/readback_abstract.tcl
	$(call view_readback,PLATFORM_DIR=$(PLATFORM_DIR) FLOW_TOP=$(FLOW_TOP) READBACK_CORNER=$* \
	  READBACK_DIR=$(@D)/$* READBACK_LEF=$(VIEW_TOP).lef READBACK_LIB=$(VIEW_TOP)_$*.lib \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) scripts/readback_abstract.tcl)

$(VIEW_DIR)/readback/gds.log: $(VIEW_TOP).gds $(VIEW_TOP).lef scripts/readback_gds.py
	$(call view_readback,$(PYTHON) scripts/readback_gds.py --gds $(VIEW_TOP).gds --lef $(VIEW_TOP).lef \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt)

# The routed netlist, its parasitics and the functional constraints in the timer
$(VIEW_DIR)/readback/timing.log: $(VIEW_TOP).v $(VIEW_TOP)_slow.spef $(VIEW_DIR)/func.sdc scripts/readback_timing.tcl
	$(call view_readback,PLATFORM_DIR=$(PLATFORM_DIR) FLOW_TOP=$(FLOW_TOP) READBACK_NETLIST=$(VIEW_TOP).v \
	  READBACK_SPEF=$(VIEW_TOP)_slow.spef READBACK_SDC=$(VIEW_DIR)/func.sdc \
	  sta -no_splash -exit -threads $(FLOW_THREADS) scripts/readback_timing.tcl)

# Sign-off of the whole layout, then the project's own checks; every part runs, and any failure fails the target
SIGNOFF_OUT ?= build/signoff_full
SIGNOFF_JOBS ?= 4
SIGNOFF_CHECKS = clock-check slice-check spares scan-shift gated-share slvt-share reset-x
signoff: $(FLOW_DIR)/final.gds views
	@failed=""; \
	  signoff run signoff/montargis_icp_1600.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) || failed="signoff"; \
	  for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECK_DEF=$(FLOW_DIR)/final.def || failed="$$failed $$check"; \
	  done; \
	  $(MAKE) --no-print-directory idle-power POWER_DEF=$(FLOW_DIR)/final.def POWER_SPEF=$(FLOW_DIR)/12_extract.spef \
	    || failed="$$failed idle-power"; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every part passed"
