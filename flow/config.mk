export DESIGN_NAME = ifr_chip
export DESIGN_NICKNAME = ifr
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow
SRAM_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/sdc/func.sdc

# later stages read the sdc again after ORFS has dropped SDC_FILE
export IFR_SDC_DIR = $(FLOW_DIR)/sdc

# one multiply-accumulate unit comes nearest the planned 32,000 cells at the first synthesis (70,139 at one,
# 83,525 at two), so the flow sets it until the rtl's default follows
export FIT_MACS ?= 1
export VERILOG_TOP_PARAMS = FIT_MACS $(FIT_MACS)

# corners
export CORNERS = slow fast

# wire parasitics fitted to the sign-off extraction of a routed build. The platform's values put Metal5 at 0.086 fF/um
# where extraction gives 0.198, so the repair after global routing read long upper-layer nets as half their load.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_REF)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                        $(SRAM_REF)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
                        $(SRAM_REF)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_REF)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(SRAM_REF)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(SRAM_REF)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# srams come from the kit's reference views, because the platform's copies of the 256x48 and 256x64 Liberty give
# A_DOUT a maximum capacitance of 6.4e-14 pF, which stops repair_design (RSZ-0169)
export ADDITIONAL_LEFS = $(SRAM_REF)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                         $(SRAM_REF)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
                         $(SRAM_REF)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM_REF)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
                        $(SRAM_REF)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds \
                        $(SRAM_REF)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

# synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# every inferred memory is a read-only table (the fit engine's microcode, 256 x 96 at most), which maps to logic
# and not to flops, and the synthesis log lists them with 0 writable bits
export SYNTH_MEMORY_MAX_BITS = 32768

# pads are kept from abc, which would otherwise use input pads as buffers
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*

# floorplan
export DIE_AREA = 0 0 2800 2800

# core on the 0.48 by 3.78 um site grid, 40 um inside the pads' inner edge to leave room for the core ring
export CORE_AREA = 360 359.1 2440.32 2438.1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_clock_cells.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl
export DONT_BUFFER_PORTS = 1

# placement
export PLACE_DENSITY = 0.60
# timing-driven global placement is off: its repair_design rebuffering stops OpenSTA (assertion in
# RequiredCmp::requiredsSave) with one corner loaded as with two. With one reweight at 64% overflow it passed on run
# final6's netlist (run trial7) and stopped in that same first pass on the next synthesis (run final7)
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/adc_first_stage.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_finish.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl

export NUM_CORES ?= 6

# clock tree, routing and finishing
include $(FLOW_DIR)/backend.mk
