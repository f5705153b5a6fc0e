# D2 top: A0's design, hooks and stages around the D2 slice and A0's front end
# The partitions' views are read through build/acl_top_d2/views, which links each level's views
# under its module's name (acl_slice for acl_slice_d2), as the top's scripts find them.
export ACL_VIEWS ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)/build/acl_top_d2/views
include $(dir $(DESIGN_CONFIG))../acl_top/config.mk
export DESIGN_NICKNAME = acl_top_d2
