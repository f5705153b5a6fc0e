export ACL_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = acl_top
export DESIGN_NICKNAME = acl_top

# PARTITION VIEWS
export ACL_VIEWS ?= $(ACL_ROOT)/build/views
ACL_PARTITIONS = acl_slice acl_frontend
export ADDITIONAL_LEFS = $(foreach block,$(ACL_PARTITIONS),$(ACL_VIEWS)/$(block)/$(block).lef)
export ADDITIONAL_LIBS = $(foreach block,$(ACL_PARTITIONS),$(ACL_VIEWS)/$(block)/$(block)_SS.lib)
export ADDITIONAL_GDS  = $(foreach block,$(ACL_PARTITIONS),$(ACL_VIEWS)/$(block)/$(block).gds)
ACL_FAST_LIBS = $(foreach block,$(ACL_PARTITIONS),$(ACL_VIEWS)/$(block)/$(block)_FF.lib)

# CORNERS
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ACL_FAST_LIBS)

# SYNTHESIS
# The partitions' Liberty cells stand for their modules, so their RTL is left out.
export ACL_RTL ?= $(sort $(wildcard $(ACL_ROOT)/rtl/acl_top*.sv)) \
                  $(ACL_ROOT)/rtl/acl_sync.sv \
                  $(ACL_ROOT)/rtl/acl_clock_gate.sv
export VERILOG_FILES = $(ACL_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ACL_ROOT)/constraints/acl_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# FLOORPLAN
# The generator writes the die size, the placement of partitions, pins and stage regions, and the grid.
export ACL_PLAN ?= $(WORK_HOME)/plan
-include $(ACL_PLAN)/area.mk
export FOOTPRINT_TCL = $(ACL_PLAN)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ACL_ROOT)/flow/acl_top/post_floorplan.tcl
export PDN_TCL = $(ACL_PLAN)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# Routability mode stalls near 85% overflow once the placer has regions, so congestion is judged
# at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
export TNS_END_PERCENT = 100

# Repair buffers on nets across a partition land where there are no rows, up to half a slice
# (35 um) from the nearest channel, beyond the legalizer's default reach.
export DETAIL_PLACEMENT_ARGS = -max_displacement {200 100}
export POST_DETAIL_PLACE_TCL = $(ACL_ROOT)/flow/acl_top/post_detail_place.tcl
export POST_GLOBAL_PLACE_TCL = $(ACL_ROOT)/flow/acl_top/post_global_place.tcl
export SPARE_TARGET_PCT = 2.6
export SPARE_REACH_UM = 25
export SETUP_SLACK_MARGIN = 10
# Routed slews on the long pass-through and scan nets ran up to 100 ps over the global-route
# estimate, so repair aims a fifth under the limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export ACL_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(ACL_ROOT)/flow/acl_top/post_cts.tcl
export PRE_CTS_TCL = $(ACL_ROOT)/flow/acl_top/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE_PS = 10
# The top's own tree reads about 70 ps faster once routed than at this stage's estimate, while the
# slices' arrivals agree within 2 ps (E14: top registers 16 ps ahead of the latest slice at the tree,
# 86 ps ahead in flat timing). The offset puts them about 36 ps ahead of the slices once routed,
# which balances E14's flat crossings (setup -19.4 ps out of the slices, +77.4 ps into them).
export CLOCK_TOP_OFFSET_PS = 34
export CLOCK_TRIM_WINDOW_PS = 50
export CLOCK_SEGMENT_UM = 60
export CLOCK_LANE_UM = 4
export CLOCK_RECENTRE_UM = 30

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(ACL_ROOT)/flow/common/pre_global_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export DETAILED_ROUTE_END_ITERATION = 20

# REPORTS
export PRE_FINAL_REPORT_TCL = $(ACL_ROOT)/flow/acl_top/pre_final_report.tcl
