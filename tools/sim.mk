# Simulator calls of the project's own checks

POPPY ?= poppy
SIM_THREADS ?= 4

# Time unit of the files that set none, for the callers that need one
SIM_TIMESCALE ?=

# Simulate top $(2) of the files $(3) in folder $(1) with the words $(4), from X, into log $(5), with the
# parameters $(6) of the top (NAME=VALUE) and the include folders $(7) where given.
# Timing checks and specify paths are off, since the netlists run without delays.
simulate = mkdir -p $(1) && $(POPPY) sim --top $(2) -nospecify --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) $(addprefix --timescale ,$(SIM_TIMESCALE)) $(addprefix -G ,$(6)) \
  $(addprefix -I ,$(7)) $(3) $(4) > $(5) 2>&1

# As simulate, from a random two-state start of module $(6) with seed $(7)
simulate_random = mkdir -p $(1) && $(POPPY) sim --top $(2) -nospecify --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) $(addprefix --timescale ,$(SIM_TIMESCALE)) --two-state=random:$(7) \
  --two-state-module $(6) $(3) $(4) > $(5) 2>&1
