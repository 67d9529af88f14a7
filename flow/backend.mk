# clock tree
# the kit's fanout limit of 8 holds on clock nets too, so a leaf buffer drives one cluster of at most 8 sinks
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# a repeater every 200 um doubled the tree's depth on Metal4 and Metal5, where a buf_16 drives 500 um with short
# edges: with 500 the latest registers came 0.55 to 0.86 ns earlier at sign-off's extraction (run trial11)
export CTS_BUF_DISTANCE = 500
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# the macros are hung on the register tree after it is built, ahead of the registers around them by this much
# at the slow corner
export IFR_MACRO_CLOCK_LEAD ?= 0.65

# timing repair after the tree
# the tree step's own repair would run on the ideal port budgets, so repair waits for cts_repair.tcl, which reads
# the constraints again with the built tree
export SKIP_CTS_REPAIR_TIMING = 1
# margins cover what the fitted wire parasitics still miss on single nets (0.08 ns of hold at sign-off in run
# final4, 0.57 ns of setup on a path with 2.4 ns edges in run final7)
export HOLD_SLACK_MARGIN ?= 0.15
export SETUP_SLACK_MARGIN ?= 0.2
export SLEW_MARGIN ?= 20
export CAP_MARGIN ?= 20
export TNS_END_PERCENT ?= 100
# while setup misses by more than a nanosecond, the last-gasp pass walks every failing endpoint (about 40 a minute
# here) for little gain
export SKIP_LAST_GASP ?= 1

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_global_setup.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_INCREMENTAL_REPAIR ?= 0

# detailed routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# plain fill cells, since decap cells break M1.b. They go in after routing, because antenna repair after the
# router needs free sites for its diodes (DPL-0036 with the rows filled).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# finishing
# the seal ring and the fill are drawn into the gds by finish_gds.py, not by the router's density fill. The kit's
# filler.py draws only the top metal fill, since fill_layout.py draws the rest.
export USE_FILL = 0
export IFR_FILL_OPTIONS ?= no_activ no_metal
