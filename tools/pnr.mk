# LAYOUT TOOL
# laypnr runs the flow's Tcl stages with OpenROAD's commands.
PNR_THREADS ?= 8
PNR ?= laypnr -threads $(PNR_THREADS) -no_splash -exit

# Tree limits that the layout tool takes beyond OpenROAD's clock_tree_synthesis.
# Without them the tree reached 375.7 ps of insertion and 92.7 ps of skew.
CTS_OPTIONS ?= -max_skew 50 -max_slew 60
