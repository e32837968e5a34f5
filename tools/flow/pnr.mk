# Place-and-route tool of the layout flow (flow/flow.mk)
#
# laypnr takes OpenROAD's command line and Tcl; the flow's scripts keep to OpenROAD's commands.

FLOW_PNR = laypnr -threads $(FLOW_THREADS) -no_splash -exit
