FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = fxe
export PLATFORM = asap7
# The RTL is the file list that sign-off reads
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(PROJECT_DIR)/design.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(FLOW_DIR)/fxe_func.sdc
# The flow drops SDC_FILE after synthesis, so the hooks find the source under this name
export FXE_SDC = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES
# LVT comes first, so flops, ties and clock buffers are LVT. Synthesis and repair may take SLVT,
# which check_floorplan holds to the 28% cap.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map and the ABC pass inside synth give slow ripple adders at this clock
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# L outline: bounding box 275.40 um square, the northeast quarter left out for the compositor.
# The core sits 2.16 um inside the die on every edge, the notch included. Its area over the L,
# 54,522 um2, holds the cells after the scan swap (13,387 um2, run rtl-ci) and the macros
# (11,798 um2) at 46.2% utilization.
export DIE_AREA = 0 0  275.40 0  275.40 137.70  137.70 137.70  137.70 275.40  0 275.40
export CORE_AREA = 2.16 2.16  273.24 2.16  273.24 135.54  135.54 135.54  135.54 273.24  2.16 273.24
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
# Pins are placed here and fixed, so the placement stage's IO placer leaves them
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_check.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl
# Spare modules ahead of detailed placement: a 10 by 10 grid over the core box, the 75 of it over the L, and
# more where macros leave a point of the rows beyond 27 um
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export FXE_SPARE_GRID = 10
export FXE_SPARE_REACH = 27

# CLOCK TREE
# The SRAM clock pins come off clk before the tree and get buffers of their own after it, ahead of their
# flops. The SDC is read again after the tree, so the port budgets follow it, and timing is repaired only then.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Design repair once more after the global-route step's timing repair, which left slew over the margin
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl

# ECO
# Vt swaps on the routed database ahead of the fillers. A flavor has the size and pins of its twin, so the
# routing stays as it is. The flow drops HOLD_SLACK_MARGIN after global routing, so the ECO reads it here.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl
export FXE_ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl
export SKIP_REPORT_METRICS = 1

# REPAIR
# Hold margin in ps, for the repair after the clock tree
export HOLD_SLACK_MARGIN = 10
# Extraction read 275 pins over Liberty's 320 ps slew after global-route repair had cleared them, so
# repair keeps 20% of slew and capacitance in hand
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SLVT_LIMIT_PCT = 28
