# Tool calls

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy
PYTHON ?= python3

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_EFFORT ?= medium

# Scripts that the stamps take in
SYNTH_SCRIPTS = tools/synth.tcl tools/paths.tcl tools/tools.mk
EQCHECK_SCRIPTS = tools/eqcheck.yaml tools/tools.mk
EQCHECK_ROUTED_SCRIPTS = tools/eqcheck_routed.yaml tools/tools.mk

# Versions that the stamps take in, so that a new tool redoes the stage
TOOL_VERSIONS = $(GATESYN) --version; $(EQCHECK) --version

# Slow-corner libraries of the synthesis, for the equivalence job
SLOW_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# Synthesize into folder $(1) at MAC_CELLS = $(2), from the sources $(3) and include folders $(4).
# The run builds in $(1)/next and replaces the folder's files only once it has passed, so that a failed run
# leaves the last good netlist to the layout flow. An SDC line that synthesis could not run is only a warning
# there (SDC-002), so the log is searched for it.
define synthesize
rm -rf $(1)/next && mkdir -p $(1)/next
SYNTH_DIR=$(1)/next MAC_CELLS=$(2) THREADS=$(THREADS) EFFORT=$(SYNTH_EFFORT) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(GATESYN) tools/synth.tcl $(3) $(addprefix -I ,$(4)) > $(1)/next/synth.log 2>&1 \
  || { tail -40 $(1)/next/synth.log; exit 1; }
if grep -n 'SDC-00[0-9]\|^ERROR' $(1)/next/synth.log; then exit 1; fi
grep 'FLOW-040\|PROOF-001' $(1)/next/synth.log
PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) tools/paths.tcl $(1)/next > $(1)/next/paths_by_unit.txt 2>&1 \
  || { tail -20 $(1)/next/paths_by_unit.txt; exit 1; }
cd $(1)/next && for file in *; do rm -rf ../$$file; mv $$file ../; done
rmdir $(1)/next
endef

# Count the cells of the netlist in folder $(1)
define count_cells
$(PYTHON) tools/counts.py $(1)
endef

# Prove the netlist $(2) equal to the sources $(3) in folder $(1), a real folder since the checker refuses links.
# The reference is the RTL as synthesis reads it, with the stages of the same synthesis run as hints.
define prove_equal
rm -rf $(1) && mkdir -p $(1)/in
cp $(2) $(1)/in/net.v
$(GATESYN) ref --top montargis_icp -G MAC_CELLS=$(MAC_CELLS) $(addprefix -I ,$(4)) \
  $(addprefix --lib ,$(SLOW_LIBS)) --threads $(THREADS) --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) \
  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
cp -r $(dir $(2))stages $(1)/in/stages
{ cat tools/eqcheck.yaml; echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]"; \
  echo "threads: $(THREADS)"; } > $(1)/job.yaml
cd $(1) && $(EQCHECK) --config job.yaml > check.log 2>&1; status=$$?; tail -15 check.log; \
  echo "equivalence exit $$status"; exit $$status
endef

# Prove the routed netlist $(2) equal to the synthesized netlist $(3) in folder $(1), with scan held off. The
# synthesized netlist is proved equal to the RTL by prove_equal, so the two proofs together take the routed netlist
# to the RTL. Against the RTL directly the search found no register relation at 7 MAC cells (INCONCLUSIVE, exit 2,
# in 465 s and again in 710 s with the resets named), while against the synthesized netlist it proves in minutes.
# The copies lose their fill and tap cells, which have no function, and their scan outputs, which become plain wires.
define prove_routed_equal
test -s $(2) || { echo "$(2) is missing: make final writes it"; exit 1; }
test -s $(3) || { echo "$(3) is missing: make synth writes it"; exit 1; }
find $(1) -mindepth 1 -maxdepth 1 ! -name inputs.sha256 -exec rm -rf {} +
mkdir -p $(1)/in
sed -E -e '/^ (FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$/d' \
  -e '/^ +scan_out,$$/d' -e 's/^ output (\[[0-9]+:0\] )?scan_out;$$/ wire \1scan_out;/' $(2) > $(1)/in/net.v
grep -qE '^ wire (\[[0-9]+:0\] )?scan_out;$$' $(1)/in/net.v || { echo "$(2): scan_out is no output port"; exit 1; }
! grep -qE '^ +(FILLER|TAPCELL|DECAP)|^ +scan_out\)' $(1)/in/net.v \
  || { echo "$(2): fill cells or scan_out left in the copy"; exit 1; }
sed -E -e 's/, scan_out\);$$/);/' -e 's/^  output (\[[0-9]+:0\] )?scan_out;$$/  wire \1scan_out;/' $(3) > $(1)/in/syn.v
grep -qE '^  wire (\[[0-9]+:0\] )?scan_out;$$' $(1)/in/syn.v || { echo "$(3): scan_out is no output port"; exit 1; }
! grep -qE 'scan_in, scan_out\);$$' $(1)/in/syn.v || { echo "$(3): scan_out left in the port list"; exit 1; }
{ cat tools/eqcheck_routed.yaml; echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]"; \
  echo "threads: $(THREADS)"; } > $(1)/job.yaml
cd $(1) && $(EQCHECK) --config job.yaml > check.log 2>&1; status=$$?; tail -15 check.log; \
  echo "equivalence exit $$status"; exit $$status
endef
empty :=
space := $(empty) $(empty)
comma := ,
