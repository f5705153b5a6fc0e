# SCAN CHAINS OF THE TOP
# The partitions' chains already pass through scan_in[19:0] and scan_out[19:0] in the RTL. The
# top's own flops form four chains on clk (scan_in[23:20] to scan_out[23:20]) and one on ring_clk
# (scan_in[24] to scan_out[24]), so that no chain crosses a clock domain and none needs a lockup
# latch. Flops are cut into strips by x and each strip is walked down and back up by y.
# Hooks are sourced inside a procedure, so the procedures below find the database themselves.

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 9501 "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The clock port behind a flop's CLK pin, through buffers, inverters and clock gates.
proc scan_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 9502 "scan: no clock port found behind [$inst getName]"
}

# A buffer of its own at a port that had no load before stitching, placed at the port's pin.
proc scan_port_buffer {port_name input_net output_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
  set name [string map {[ _ ] {}} $port_name]_buffer
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_stitch {chain flops in_port out_port report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # A chain must not end on a synchronizer's first stage, whose output may be metastable.
  set order $flops
  for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
    if {![regexp {stage1} [lindex $order $tail 0]]} {
      break
    }
  }
  if {$tail != [llength $order] - 1} {
    set order [concat [lrange $order [expr {$tail + 1}] end] [lrange $order 0 $tail]]
  }

  # Chain input: the output of its port buffer, which a port that drove nothing yet has not got.
  set port_net [scan_port_net $in_port]
  set source ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set source [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$source eq ""} {
    set source [odb::dbNet_create $block scan_chain${chain}_in]
    scan_port_buffer $in_port $port_net $source
  }

  set previous $source
  set position 0
  foreach flop $order {
    set inst [lindex $flop 3]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain${chain}_$position]
      $output connect $previous
    }
    incr position
  }

  # Chain output: rewire the port buffer, or the port itself, from its tie to the last flop.
  set port [$block findBTerm $out_port]
  set out_net [$port getNet]
  set driver ""
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  set stale ""
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set stale [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set stale $out_net
    $port disconnect
    set port_net [odb::dbNet_create $block scan_chain${chain}_out]
    $port connect $port_net
    scan_port_buffer $out_port $previous $port_net
  }

  # A tie cell left without loads goes.
  if {$stale ne "" && $stale ne "NULL" && [llength [$stale getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$stale getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $stale
    }
  }

  puts $report "chain $chain length [llength $order] $in_port -> $out_port"
  foreach flop $order {
    puts $report "  [lindex $flop 0]"
  }
  utl::info FLW 9503 "scan: chain $chain ($in_port to $out_port) has [llength $order] flops"
}

# FLOPS BY CLOCK
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
  switch [scan_clock_of $inst] {
    clk { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default { utl::error FLW 9504 "scan: [$inst getName] is on neither clk nor ring_clk" }
  }
}

# CHAINS
set core_chains 4
set first_core_port 20
set ring_port 24
if {[llength $core_flops] < $core_chains || [llength $ring_flops] == 0} {
  utl::error FLW 9505 "scan: [llength $core_flops] clk and [llength $ring_flops] ring_clk flops"
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set core_flops [lsort -real -index 1 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip [lrange $core_flops [expr {$chain * $total / $core_chains}] [expr {($chain + 1) * $total / $core_chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -real -increasing -index 2 [lrange $strip $half end]]
  set port [expr {$first_core_port + $chain}]
  scan_stitch $port [concat $down $up] scan_in\[$port\] scan_out\[$port\] $report
}
set ring_order [lsort -real -index 1 $ring_flops]
scan_stitch $ring_port $ring_order scan_in\[$ring_port\] scan_out\[$ring_port\] $report
close $report
