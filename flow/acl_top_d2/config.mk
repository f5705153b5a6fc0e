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
# The port registers are balanced again on the global route's parasitics
# (flow/acl_top_d2/pre_global_route.tcl, on a first global route): the target is the latest clock net's mean of port
# registers less D2_PORT_LEAD_PS, and each net whose mean lies over D2_PORT_SLACK_PS before it gets
# a delay buffer a round, for up to D2_PORT_ROUNDS rounds. On c95b5c3's global route this took the
# widest port register from 99.8 to 26.2 ps from the mean in five rounds (93 buffers). The tree's
# own trim window stays A0's 50 ps: at 30 ps (c95b5c3) the balance moved 32 late leaves to taps up
# to 160 um away and left the top registers 66.2 ps from their mean at its estimate, against
# 30.5 ps on H02.
export D2_PORT_LEAD_PS = 15
export D2_PORT_SLACK_PS = 5
export D2_PORT_ROUNDS = 8
export PRE_GLOBAL_ROUTE_TCL = $(ACL_ROOT)/flow/acl_top_d2/pre_global_route.tcl
# A second repair_design after the global route's hold repair (flow/acl_top_d2/post_global_route.tcl).
export POST_GLOBAL_ROUTE_TCL = $(ACL_ROOT)/flow/acl_top_d2/post_global_route.tcl
