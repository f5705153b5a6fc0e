# D2 top: A0's design, hooks and stages around the D2 slice and A0's front end
include $(dir $(DESIGN_CONFIG))../acl_top/config.mk
export DESIGN_NICKNAME = acl_top_d2

# PARTITION VIEWS
# The D2 slice's views carry the level's name, and the cell inside them is acl_slice.
ACL_PARTITION_VIEWS = acl_slice_d2 acl_frontend
export ADDITIONAL_LEFS = $(foreach view,$(ACL_PARTITION_VIEWS),$(ACL_VIEWS)/$(view)/$(view).lef)
export ADDITIONAL_LIBS = $(foreach view,$(ACL_PARTITION_VIEWS),$(ACL_VIEWS)/$(view)/$(view)_SS.lib)
export ADDITIONAL_GDS  = $(foreach view,$(ACL_PARTITION_VIEWS),$(ACL_VIEWS)/$(view)/$(view).gds)
ACL_FAST_LIBS = $(foreach view,$(ACL_PARTITION_VIEWS),$(ACL_VIEWS)/$(view)/$(view)_FF.lib)
