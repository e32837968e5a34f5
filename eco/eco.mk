# Release 1.3: the STATUS change, made in metal on the routed layout of release 1.2

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py) constraints/func.sdc \
  constraints/shift.sdc

# Apply the patches to a copy of the sources, and point a copy of design.json at the patched files
$(ECO_DIR)/sources.sha256: FORCE
	$(call stamp,sha256sum $(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk)

$(ECO_DIR)/design.json: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_SRC) $(ECO_SRC).part
	mkdir -p $(ECO_SRC).part
	cp --parents $(ECO_COPIED) $(ECO_SRC).part/
	for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_SRC).part < $$patch || exit 1; done
	mv $(ECO_SRC).part $(ECO_SRC)
	$(PYTHON) -c 'import json, os, sys; \
	  src = sys.argv[1]; design = json.load(open(src + "/design.json")); \
	  moved = lambda path: os.path.join(src, path) if os.path.exists(os.path.join(src, path)) else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

eco-sources: $(ECO_DIR)/design.json

# The patched testbench on the patched RTL, as sign-off runs it
eco-bench: $(ECO_DIR)/design.json
	signoff run signoff/montargis_icp_status.toml -j $(THREADS) --only lock,design,bench --out build/signoff_status_bench

# Synthesis of the patched RTL, the reference of the change's equivalence
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/montargis_icp.v

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DIR)/design.json FORCE
	$(call stamp,sha256sum $(ECO_RTL_FILES) $(ECO_SRC)/constraints/func.sdc $(SYNTH_SCRIPTS); \
	  echo MAC_CELLS=$(MAC_CELLS) EFFORT=$(SYNTH_EFFORT); $(TOOL_VERSIONS))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(ECO_SYNTH_DIR),$(MAC_CELLS),$(ECO_RTL_FILES),)

eco-synth: $(ECO_NETLIST)

.PHONY: eco-sources eco-bench eco-synth

# The change on the routed layout of release 1.2: spares rewired on a copy of its database, the changed nets routed
# with every other net held, and their routing spliced into the edited layout
ECO_FLOW := $(ECO_DIR)/flow
ECO_BOTTOM_LAYER ?= M2
ECO_TOP_LAYER ?= M3
ECO_TAPS ?= pad
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) ECO_DIR=$(ECO_FLOW) \
  ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_TAPS=$(ECO_TAPS)

$(ECO_FLOW)/sums/%.md5: FORCE
	@mkdir -p $(@D) $(ECO_FLOW)/logs
	$(call stamp,md5sum $(ECO_INPUTS_$*); echo "$(FLOW_PNR) $(ECO_BOTTOM_LAYER) $(ECO_TOP_LAYER) $(ECO_TAPS)")

# Each stage's sum waits for the files of the stage before
$(ECO_FLOW)/sums/1_edit.md5: $(FLOW_DIR)/12_recover.odb
$(ECO_FLOW)/sums/2_route.md5: $(ECO_FLOW)/1_edit.def
$(ECO_FLOW)/sums/3_final.md5: $(ECO_FLOW)/2_route.def

ECO_INPUTS_1_edit = eco/status.tcl flow/settings.tcl $(FLOW_DIR)/12_recover.odb
ECO_INPUTS_2_route = eco/status_route.tcl eco/route_violations.py $(ECO_FLOW)/1_edit.def $(ECO_FLOW)/changed_nets.txt
ECO_INPUTS_3_final = eco/status_final.tcl eco/splice_def.py $(ECO_FLOW)/2_route.def $(ECO_FLOW)/2_route_nets.txt \
  $(ECO_FLOW)/2_route_joins.txt

$(ECO_FLOW)/1_edit.def $(ECO_FLOW)/changed_nets.txt &: $(ECO_FLOW)/sums/1_edit.md5
	$(ECO_ENV) ECO_IN_DB=$(FLOW_DIR)/12_recover.odb $(FLOW_PNR) -log $(ECO_FLOW)/logs/1_edit.log eco/status.tcl
	@grep '^eco' $(ECO_FLOW)/logs/1_edit.log

$(ECO_FLOW)/2_route.def $(ECO_FLOW)/2_route_nets.txt $(ECO_FLOW)/2_route_joins.txt &: $(ECO_FLOW)/sums/2_route.md5
	rm -f $(ECO_FLOW)/2_route_avoid.txt
	@for session in 1 2 3; do \
	  echo "eco: routing session $$session"; \
	  $(ECO_ENV) $(FLOW_PNR) -log $(ECO_FLOW)/logs/2_route_$$session.log eco/status_route.tcl || exit 1; \
	  grep '^eco_route\|Total wire length =' $(ECO_FLOW)/logs/2_route_$$session.log; \
	  $(PYTHON) eco/route_violations.py --report $(ECO_FLOW)/2_route.drc.rpt --joins $(ECO_FLOW)/2_route_joins.txt \
	    --taps $(ECO_FLOW)/2_route_nets.txt --avoid $(ECO_FLOW)/2_route_avoid.txt && exit 0; \
	done; echo "eco: FAIL, violations left after three routing sessions"; exit 1

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.v &: $(ECO_FLOW)/sums/3_final.md5
	$(PYTHON) eco/splice_def.py --edited $(ECO_FLOW)/1_edit.def --routed $(ECO_FLOW)/2_route.def \
	  --changed $(ECO_FLOW)/2_route_nets.txt --joins $(ECO_FLOW)/2_route_joins.txt --out $(ECO_FLOW)/final.def \
	  --lengths $(ECO_FLOW)/wire_lengths.csv
	$(ECO_ENV) $(FLOW_PNR) -log $(ECO_FLOW)/logs/3_final.log eco/status_final.tcl
	@grep '^eco_final' $(ECO_FLOW)/logs/3_final.log

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/gds.py
	klayout -zz -rd DESIGN=$(FLOW_TOP) -rd DEF_FILE=$(ECO_FLOW)/final.def -rd OUT_FILE=$(@:.gds=.part.gds) \
	  -rd TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "LEF_FILES=$(FLOW_GDS_LEFS)" \
	  -rd "CELL_GDS=$(FLOW_GDS_CELLS)" -rd "EMPTY_ALLOWED=fakeram.*" -r flow/gds.py \
	  > $(ECO_FLOW)/logs/gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO_FLOW)/logs/gds.log
	mv $(@:.gds=.part.gds) $@

eco-layout: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds

.PHONY: eco-layout

# Extract the changed layout as the flow does, and time every new net at SS and FF in both modes, each in a session
# of its own
$(ECO_FLOW)/final.spef: $(ECO_FLOW)/final.def flow/extract.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(ECO_FLOW)/final.def EXTRACT_SPEF=$(@:.spef=.part.spef) \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) flow/extract.tcl > $(ECO_FLOW)/logs/extract.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/extract.log; exit 1; }
	mv $(@:.spef=.part.spef) $@

eco-timing: $(ECO_FLOW)/final.spef $(ECO_FLOW)/final.v
	@mkdir -p $(ECO_FLOW)/reports
	for corner in SS FF; do for mode in func shift; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_TOP=$(FLOW_TOP) TIMING_CORNER=$$corner TIMING_MODE=$$mode \
	    TIMING_NETLIST=$(ECO_FLOW)/final.v TIMING_SPEF=$(ECO_FLOW)/final.spef TIMING_SDC=$(ECO_SRC)/constraints/$$mode.sdc \
	    sta -no_splash -exit -threads 2 eco/status_timing.tcl > $(ECO_FLOW)/reports/timing_$${corner}_$$mode.txt 2>&1 & \
	done; done; wait
	@for corner in SS FF; do for mode in func shift; do \
	  grep -q 'status_timing: worst' $(ECO_FLOW)/reports/timing_$${corner}_$$mode.txt \
	    || { echo "eco-timing: FAIL, no summary in $(ECO_FLOW)/reports/timing_$${corner}_$$mode.txt"; exit 1; }; \
	  grep 'status_timing: \(worst\|func\|shift\)' $(ECO_FLOW)/reports/timing_$${corner}_$$mode.txt; \
	done; done

.PHONY: eco-timing

# The spare check on the changed layout: the spares in use listed apart with their function, the rest still free
# and checked as in release 1.2
eco-spares: $(ECO_FLOW)/final.def
	@mkdir -p $(ECO_FLOW)/reports
	@PLATFORM_DIR=$(PLATFORM_DIR) SPARES_DEF=$(ECO_FLOW)/final.def SPARES_RECORD=$(FLOW_DIR)/reports/spares.csv \
	  SPARES_USED=$(ECO_FLOW)/mapping.csv SPARES_REACH_UM=55 \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) scripts/check_spares.tcl \
	  > $(ECO_FLOW)/reports/check_spares.log 2>&1; status=$$?; \
	  sed -n '/^spares:\|^PASS\|^FAIL\|^island \|^in use /,$$p' $(ECO_FLOW)/reports/check_spares.log; \
	  [ $$status -eq 0 ] && grep -q '^spares: PASS' $(ECO_FLOW)/reports/check_spares.log \
	  || { echo "spares: FAIL"; exit 1; }

.PHONY: eco-spares

# Draw the south strip of the changed layout, cells only, with the new nets in yellow and the spares in use boxed in
# white
ECO_PICTURE ?= runs/status_eco.png
eco-picture: $(ECO_FLOW)/final.def eco/status_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_FLOW)/final.def \
	  PICTURE_PNG=$(abspath $(ECO_FLOW))/picture_large.png PICTURE_WIDTH=3200 \
	  PICTURE_MARKS=$(ECO_FLOW)/picture_lines.txt PICTURE_BOXES=$(ECO_FLOW)/picture_boxes.txt \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) eco/status_picture.tcl
	magick $(ECO_FLOW)/picture_large.png -fill none -stroke yellow -strokewidth 5 -draw "$$(cat $(ECO_FLOW)/picture_lines.txt)" \
	  -stroke white -strokewidth 6 -draw "$$(cat $(ECO_FLOW)/picture_boxes.txt)" -resize 1600x -colors 32 \
	  -set comment "generated by make eco-picture from eco/status_picture.tcl" $(ECO_PICTURE)

.PHONY: eco-picture

# The project's own checks on the changed layout, as make signoff runs them on release 1.2's
ECO_VERIF := $(ECO_DIR)/verif
ECO_BENCH_SOURCES = $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))

eco-clock-check: $(ECO_FLOW)/final.def
	@mkdir -p $(ECO_FLOW)/reports
	@echo "clock-check: clk_core on $(ECO_FLOW)/final.def"
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(ECO_FLOW)/final.def CHECK_SDC=$(ECO_SRC)/constraints/func.sdc \
	  CHECK_CLOCK=clk_core CHECK_SPEF=$(ECO_FLOW)/check_clock.spef CHECK_LATENCY_PS=380 CHECK_SKEW_PS=60 \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) scripts/check_clock.tcl > $(ECO_FLOW)/reports/check_clock.log 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL\|^check_clock' $(ECO_FLOW)/reports/check_clock.log; \
	  [ $$status -eq 0 ] && grep -q '^check_clock: PASS' $(ECO_FLOW)/reports/check_clock.log \
	  || { echo "clock-check: FAIL"; exit 1; }

eco-slice-check: $(ECO_FLOW)/final.def
	@mkdir -p $(ECO_FLOW)/reports
	python3 scripts/check_floorplan.py --stage routed --def $(ECO_FLOW)/final.def \
	  --slice-plan $(FLOW_DIR)/reports/slice_plan.csv --log $(ECO_FLOW)/reports/check_slices.log

ECO_CHECKS = eco-clock-check eco-slice-check eco-spares eco-timing
ECO_NETLIST_CHECKS = "scan-shift" "gated-share" "slvt-share"
eco-checks: $(ECO_FLOW)/final.def $(ECO_DIR)/design.json
	@failed=""; \
	  for check in $(ECO_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  for check in $(ECO_NETLIST_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECK_DEF=$(ECO_FLOW)/final.def VERIF_DIR=$(ECO_VERIF) \
	      SCAN_REPORT=$(FLOW_DIR)/reports/scan_chains.rpt || failed="$$failed $$check"; \
	  done; \
	  $(MAKE) --no-print-directory reset-x VERIF_DIR=$(ECO_VERIF) RTL_FILES="$(ECO_RTL_FILES)" || failed="$$failed reset-x"; \
	  $(MAKE) --no-print-directory idle-power POWER_DEF=$(ECO_FLOW)/final.def POWER_SPEF=$(ECO_FLOW)/final.spef \
	    POWER_DIR=$(ECO_VERIF)/power BENCH_SOURCES="$(ECO_BENCH_SOURCES)" RTL_FILES="$(ECO_RTL_FILES)" \
	    || failed="$$failed idle-power"; \
	  if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; echo "eco-checks: every check passed"

# Hand-off views of release 1.3, written and read back as release 1.2's
ECO_VIEW_DIR ?= $(ECO_DIR)/views
eco-views: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.v
	$(MAKE) --no-print-directory views VIEW_DIR=$(ECO_VIEW_DIR) VIEW_DB=$(ECO_FLOW)/final.odb \
	  VIEW_GDS=$(ECO_FLOW)/final.gds VIEW_NETLIST=$(ECO_FLOW)/final.v

# Sign-off of release 1.3 with its own configuration, then the project's checks; every part runs
ECO_SIGNOFF_OUT ?= build/signoff_status
eco-signoff: $(ECO_FLOW)/final.gds $(ECO_DIR)/design.json $(ECO_NETLIST) eco-views
	@failed=""; \
	  signoff run signoff/montargis_icp_status.toml -j $(SIGNOFF_JOBS) --record --out $(ECO_SIGNOFF_OUT) || failed="signoff"; \
	  $(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	  if [ -n "$$failed" ]; then echo "eco-signoff: failed:$$failed"; exit 1; fi; echo "eco-signoff: every part passed"

.PHONY: eco-clock-check eco-slice-check eco-checks eco-views eco-signoff
