# Simulator calls of the project's own checks

POPPY ?= poppy
SIM_THREADS ?= 4

# Simulate top $(2) of the files $(3) in folder $(1) with the words $(4), from X, into log $(5).
# Timing checks and specify paths are off, since the netlists run without delays.
simulate = mkdir -p $(1) && $(POPPY) sim --top $(2) -nospecify --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) $(3) $(4) > $(5) 2>&1

# As simulate, from a random two-state start of module $(6) with seed $(7)
simulate_random = mkdir -p $(1) && $(POPPY) sim --top $(2) -nospecify --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) --two-state=random:$(7) --two-state-module $(6) $(3) $(4) > $(5) 2>&1
