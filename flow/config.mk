# tx_dpd flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = tx_dpd
export DESIGN_NICKNAME = tx_dpd

# Sources, in the order that design.json lists them
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/tx_dpd_func.sdc
export TX_DPD_SDC = $(SDC_FILE)

# Macros
MACRO_NAMES = fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS += $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS += $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Corners
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Synthesis
# LVT comes first, so flops, ties and hold buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
# The die is 1.5:1 with west and east the short edges. Synthesis gives 10,679 um2 of cells with
# every flop as a scan flop, and the macros take 3,765 um2, so a core of 524 rows by 3,950 sites
# starts at 48%.
export DIE_AREA = 0 0 215.46 143.64
export CORE_AREA = 1.08 1.08 214.38 142.56
export TX_DPD_LANE_SPAN = 75
export TX_DPD_SRAM_CHANNEL = 10
export TX_DPD_MACRO_GAP = 2
export FOOTPRINT_TCL = $(FLOW_DIR)/pin_place.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_post.tcl
# Keep one rail stack in three along each M9 strap
export TX_DPD_STACK_STRIDE ?= 3

# Placement
# Spread the cells close to the starting utilization, so the lanes reach both edges
export PLACE_DENSITY = 0.52
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_scan_enable.tcl
export TX_DPD_MAX_FANOUT ?= 24
# Repair slew to 20% under the limit, since routed slew on wide nets runs above the estimate
export SLEW_MARGIN ?= 20
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_legalize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export TX_DPD_PLACE_GRID_CHECK = 1

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Keep the leaf clusters small, so no leaf wire is long enough to break the clock-pin slew
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 25
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 15

# Routing
# Signals stay within M1 to M7. Routing starts on M2, as the platform sets, because M1 holds the
# cell pins and the rails.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Margins of the repair at global routing over the estimate, in ps. The SRAM clock pins' hold
# uncertainty replaces the clocks' 10 ps there, and so does that of the port registers.
export TX_DPD_GRT_SETUP_MARGIN = 25
export TX_DPD_GRT_SRAM_HOLD_UNCERTAINTY = 17
# The registers behind the scan_in, sym_ and obs_ ports: 27 ps, so that the 15 ps repair margin
# leaves them 32 ps on the estimate, about 15 ps after the 17 ps that extraction takes off
export TX_DPD_GRT_PORT_HOLD_UNCERTAINTY = 27
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# Final
# The macros have abstracts only, so their GDS cells stay empty and are listed as such.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
export SKIP_REPORT_METRICS = 1

# CI variant
# make ci builds the variant ci, which only CI uses. It reads the slow corner alone and keeps the
# global placement of the scan stitch hook, so the place step finds every cell placed and skips its
# own. It leaves out the improvement pass of detailed placement and the grid check of the repair
# hook, which make check-place repeats after global_connect. The placed checks judge constraints,
# legality, supplies, floorplan and taps, and none of these settings changes what they judge.
ifeq ($(FLOW_VARIANT),ci)
export CORNERS = WC
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -incremental
export ENABLE_DPO = 0
export TX_DPD_PLACE_GRID_CHECK = 0
endif

# Rebuild a stage when its own hook changes
STAGE_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(STAGE_DIR)/1_1_yosys_canonicalize.rtlil: $(SYNTH_CANONICALIZE_TCL)
$(STAGE_DIR)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL) $(FLOW_DIR)/vt_setup.tcl $(wildcard $(FLOW_DIR)/scan_swap.tcl)
$(STAGE_DIR)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL) $(FLOW_DIR)/grid_thin.tcl
$(STAGE_DIR)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(wildcard $(FLOW_DIR)/scan_stitch.tcl)
$(STAGE_DIR)/3_4_place_resized.odb: $(PRE_RESIZE_TCL)
$(STAGE_DIR)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) $(FLOW_DIR)/vt_setup.tcl $(LAYER_PARASITICS_FILE)
$(STAGE_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL)
$(STAGE_DIR)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL) $(FLOW_DIR)/grid_cleanup.tcl
