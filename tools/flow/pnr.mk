# Place-and-route tool of the layout flow (flow/flow.mk)
#
# laypnr takes OpenROAD's command line and Tcl; the flow's scripts keep to OpenROAD's commands.

FLOW_PNR = laypnr -threads $(FLOW_THREADS) -no_splash -exit

# Bound the tree's skew, which the tool would otherwise spend on timing: 60 ps is the specification's limit, and
# 10 ps are kept for routing.
export FLOW_CTS_OPTIONS = -max_skew 50

# Pad hold only at the ends that miss the margin. By default the tool also keeps slack in hand at ends that meet it,
# which padded about twenty cells for each failing end on the global routes.
export FLOW_HOLD_OPTIONS = -hold_missed_only

# Let setup repair go on past a worst end that it takes to be out of reach. Without it, one path 111 ps short on the
# global routes stopped the repair early, with 1,045 ends that it could have closed left missing.
export FLOW_REPAIR_CONFIG = -close_reachable 1
