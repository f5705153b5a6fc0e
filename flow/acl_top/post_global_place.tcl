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

# PORT DRIVERS
# The placer leaves some port buffers over a partition, and legalization then moves them into the
# channel on its far side, up to 190 um from their port (A05). Every port's own buffer goes beside
# its port, and the output inverter of each port register beside that register, before the tree
# and repair see them.
set core [$block getCoreArea]
set inset [expr {round(1.0 * [$block getDbUnitsPerMicron])}]

proc clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}

proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      lappend cells $inst
    } elseif {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] != 1 || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [lindex $cells 0]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

set moved_buffers 0
set moved_inverters 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} {
    continue
  }
  set box [$bterm getBBox]
  set x [clamp [$box xMin] [expr {[$core xMin] + $inset}] [expr {[$core xMax] - $inset}]]
  set y [clamp [$box yMin] [expr {[$core yMin] + $inset}] [expr {[$core yMax] - $inset}]]
  $buffer setLocation $x $y
  incr moved_buffers

  # Output inverter of a port register
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set input [[$buffer findITerm A] getNet]
  if {$input eq "NULL" || [llength [$input getITerms]] != 2} {
    continue
  }
  foreach iterm [$input getITerms] {
    set inverter [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match INV* [[$inverter getMaster] getName]]} {
      continue
    }
    set source [[$inverter findITerm A] getNet]
    foreach source_iterm [$source getITerms] {
      set register [$source_iterm getInst]
      if {[$source_iterm isOutputSignal] && [[$register getMaster] isSequential]} {
        lassign [$register getLocation] register_x register_y
        $inverter setLocation [expr {$register_x + [[$register getMaster] getWidth]}] $register_y
        incr moved_inverters
      }
    }
  }
}
puts "post_global_place: $moved_buffers port buffers beside their ports, $moved_inverters output inverters beside their registers"
