# SPARE GROUPS
# Created before the chains are stitched, so that the spare flops join the clk chains.
source $::env(ACL_ROOT)/flow/common/spares.tcl

# SCAN CHAINS
source $::env(ACL_ROOT)/flow/acl_top/scan_stitch.tcl
# The chains' new buffers: join their supply pins.
global_connect

# RELEASE THE STAGE REGIONS
# The regions have placed the stages in their channels. The legalizer treats a region as a fence, so
# repair buffers on the nets that cross the partitions would be pushed past the channels (over 100 um
# away) to the die's edge. Released, every cell is legalized near where it was placed, and
# region_check.tcl confirms after detailed placement that each stage stayed in its channel.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
