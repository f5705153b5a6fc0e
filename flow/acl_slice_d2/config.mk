# D2 slice: A0's design, libraries and stages with a compact floorplan of its own
export LEVEL_DIR = flow/acl_slice_d2
include flow/acl_slice/config.mk
export DESIGN_NICKNAME = acl_slice_d2
export POST_FLOORPLAN_TCL = flow/acl_slice/post_floorplan.tcl

# CLOCK TREE
# B10 stands in the spine, so its clock pin gets a branch of its own rather than the west trunk's.
export SRAM_CLOCK_SPINE = 1

# PLACEMENT
# The row under the columns lies inside the halos of B4 and B9, so spare groups keep to the spine.
export SPARE_CLEAR_OF_HALOS = 1
