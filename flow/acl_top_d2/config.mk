# D2 top: A0's design, hooks and stages around the D2 slice and A0's front end
# The partitions' views are read through build/acl_top_d2/views, which links each level's views
# under its module's name (acl_slice for acl_slice_d2), as the top's scripts find them.
export ACL_VIEWS ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)/build/acl_top_d2/views
include $(dir $(DESIGN_CONFIG))../acl_top/config.mk
export DESIGN_NICKNAME = acl_top_d2

# D2 SETTINGS
# Settings of the D2 top's own, each from what the first routed D2 top (H02) showed at sign-off.
# Partition outputs: u_slice0's win_ outputs routed to 36.8 fF against their views' 30 fF, where
# repair had aimed at 27 fF (CAP_MARGIN 10) on placement estimates. A margin of 30 aims at 21 fF.
export CAP_MARGIN = 30
# The registers of pass-through stage 2 arrived within 30.5 ps of the top registers' mean at the
# tree's estimate and up to 47.6 ps early once routed (port skew limit 44.4 ps at SS). A window of
# 30 ps trims each leaf that leads the median by over 15 ps.
export CLOCK_TRIM_WINDOW_PS = 30
# A second repair_design after the global route's hold repair (flow/acl_top_d2/post_global_route.tcl).
export POST_GLOBAL_ROUTE_TCL = $(ACL_ROOT)/flow/acl_top_d2/post_global_route.tcl
