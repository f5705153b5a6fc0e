# Every power source must lie on an M9 strap of its own net, or the drop analysis feeds nothing there.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set boxes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M9"} continue
      dict lappend boxes $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set text [read [open $::env(SOURCES)]]
set checked 0
set missed 0
foreach net_name {VDD VSS} {
  if {![regexp "sources\\.$net_name = \\\[(\[^\n\]*)\\\]" $text -> entries]} {
    error "no sources.$net_name in $::env(SOURCES)"
  }
  foreach {-> x y} [regexp -all -inline {\["M9", ([-\d.]+), ([-\d.]+)\]} $entries] {
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found 0
    foreach box [dict get $boxes $net_name] {
      lassign $box x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} { set found 1; break }
    }
    incr checked
    if {!$found} {
      incr missed
      puts "source $net_name $x $y is on no M9 strap of $net_name"
    }
  }
}
puts "power sources: $checked checked, $missed off the M9 straps"
if {$checked == 0 || $missed > 0} { exit 1 }
