# LAYOUT TOOL
# laypnr runs the flow's Tcl stages with OpenROAD's commands.
PNR_THREADS ?= 8
PNR ?= laypnr -threads $(PNR_THREADS) -no_splash -exit
