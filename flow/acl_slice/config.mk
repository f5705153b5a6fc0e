# DESIGN
export PLATFORM         = asap7
export DESIGN_NAME      = acl_slice
export DESIGN_NICKNAME  = acl_slice
export LEVEL_DIR       ?= flow/acl_slice
export COMMON_DIR       = flow/common

RTL_DIR ?= rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/acl_slice*.sv)) \
                       rtl/acl_sram_256x64.sv \
                       rtl/acl_sram_128x64.sv \
                       rtl/acl_clock_gate.sv \
                       rtl/acl_sync.sv
export SDC_FILE      = constraints/acl_slice.sdc

# LIBRARIES
# The first threshold named gives the flops and clock buffers. SLVT is dont_use for synthesis and
# repair (flow.mk) and is given only to the stage-2 priority select, whose fan-in cone is swapped
# by query at each stage that may resize it.
export ASAP7_USE_VT ?= LVT SLVT
export SLVT_CONE_TO  = u_priority.win_*
export CORNER        = WC
export CORNERS       = slow fast

SRAM_LIB_DIR     = $(WORK_HOME)/lib
SRAM_LIBS        = $(SRAM_LIB_DIR)/fakeram_256x64.lib $(SRAM_LIB_DIR)/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# SYNTHESIS
# A flat netlist keeps every register under its full RTL path (u_unit.name_reg).
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export ABC_AREA           = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# FLOORPLAN
-include $(LEVEL_DIR)/outline.mk
export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/post_floorplan.tcl
export MACRO_PLACE_HALO    = 1.5 1.5
export MACRO_ROWS_HALO_X   = 1.5
export MACRO_ROWS_HALO_Y   = 1.5
export PDN_TCL             = $(COMMON_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.40
export POST_GLOBAL_PLACE_TCL  = $(COMMON_DIR)/post_global_place.tcl
export POST_RESIZE_TCL        = $(COMMON_DIR)/post_resize.tcl
export SPARE_TARGET_PCT       = 2.6
export SPARE_REACH_UM         = 25
export SCAN_CHAINS            = 4

# CLOCK TREE
# The tree step's own repair runs before the port delays follow the tree, so repair runs in
# POST_CTS_TCL instead, after the SDC is read again.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
export PARTITION_SDC          = $(SDC_FILE)
export SRAM_LEAD_PS           = 60
export SRAM_LEAD_TOLERANCE_PS = 10
export SRAM_BRANCH_SIZE       = 1
export SRAM_REPEATER          = 0
# The SRAM clock buffers sit on the core's M5 strap next to each macro column: between straps,
# two of them on 2 um of M2 rail dropped 1.08% of VDD, against 0.5% (sign-off S01).
export SRAM_BUFFER_INSET_UM   = 5.2

# TIMING REPAIR
export HOLD_SLACK_MARGIN  = 12
export SETUP_SLACK_MARGIN = 15
export TNS_END_PERCENT    = 100

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = $(COMMON_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/slvt_cone.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# The router left 9 violations unchanged from its 8th to its 23rd iteration on the slice; the few
# that remain after 20 are repaired in the ECO round.
export DETAILED_ROUTE_END_ITERATION = 20
