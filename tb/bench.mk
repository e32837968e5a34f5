# Testbench build and runs

include tools/sim.mk

BENCH_DIR     ?= build/tb
BENCH_PERIOD  ?= 0.625
BENCH_JOBS    ?= 2
BENCH_TOP     := montargis_icp_tb
BENCH_BIN     := $(BENCH_DIR)/obj/$(BENCH_TOP)

BENCH_RTL     ?= rtl/icp_pkg.sv $(filter-out rtl/icp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS  := $(sort $(wildcard tb/models/*.sv))
BENCH_SOURCES := tb/icp_tb_ring_agent.sv tb/icp_tb_ring_node.sv tb/icp_tb_stream_agent.sv tb/montargis_icp_tb.sv

# One entry for each run, as given to the simulator
BENCH_RUNS := \
	"+test=workload" \
	"+test=stalls +seed=1 +list=small,markers,edges,rows" \
	"+test=stalls +seed=2 +list=gates,short,long,lead1" \
	"+test=cases +list=edges,lead1,lead11,lead21,markers" \
	"+test=cases +list=gates,gates_exact,saturate,saturate_swap,ties,range" \
	"+test=cases +list=short,short_row,long,trickle,row_limit" \
	"+test=ring +seed=3 +points=16" \
	"+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4" \
	"+test=reset_start +seed=5 +points=17" \
	"+test=reset_done +seed=6 +points=20" \
	"+test=cases +list=wrap,small" \
	"+test=status +seed=7"

.PHONY: bench bench-build bench-sim

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
		--x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
		--top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Run every entry from the project root and fail on any run that does not end in BENCH PASS
bench: $(BENCH_BIN)
	@failed=0; \
	for args in $(BENCH_RUNS); do \
		name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
		log=$(BENCH_DIR)/$$(echo $$name | tr '=,' '-_').log; \
		start=$$(date +%s.%N); \
		$(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
			printf '%-70s FAIL  %6.2f s  %s\n' "$$name" $$seconds "$$log"; \
			grep -m 5 'ERROR\|BENCH FAIL' $$log; \
			failed=1; \
		else \
			printf '%-70s pass  %6.2f s\n' "$$name" $$seconds; \
		fi; \
	done; \
	exit $$failed

# Run every entry in the simulator, which compiles and runs at once, and fail as bench does.
# A run that starts Verilator from random register values starts the block from a random state of the same seed.
BENCH_SIM_DIR ?= $(BENCH_DIR)/sim

bench-sim: SIM_TIMESCALE = 1ns/1ps
bench-sim:
	@failed=0; \
	for args in $(BENCH_RUNS); do \
		name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
		log=$(BENCH_SIM_DIR)/$$(echo $$name | tr '=,' '-_').log; \
		seed=$$(echo $$args | sed -n '/+verilator+rand+reset+2/s/.*+verilator+seed+\([0-9]*\).*/\1/p'); \
		start=$$(date +%s.%N); \
		if [ -n "$$seed" ]; then \
			$(call simulate_random,$(BENCH_SIM_DIR),$(BENCH_TOP),$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES),\
				$$args +period_ns=$(BENCH_PERIOD),$$log,montargis_icp,$$seed); \
		else \
			$(call simulate,$(BENCH_SIM_DIR),$(BENCH_TOP),$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES),\
				$$args +period_ns=$(BENCH_PERIOD),$$log); \
		fi; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(tail -1 $$log); \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
			printf '%-70s FAIL  %6.2f s  %s\n' "$$name" $$seconds "$$log"; \
			grep -m 5 'ERROR\|BENCH FAIL\|error' $$log; \
			failed=1; \
		else \
			printf '%-70s pass  %6.2f s\n' "$$name" $$seconds; \
		fi; \
	done; \
	exit $$failed
