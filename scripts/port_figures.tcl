# SETTINGS
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "port_figures: error: $message"
    exit 2
}

set corner [setting PORTFIG_CORNER SS]
set netlist [setting PORTFIG_NETLIST]
set spef [setting PORTFIG_SPEF]
set views [setting PORTFIG_VIEWS]
set sdc [setting PORTFIG_SDC constraints/acl_top.sdc]
set out [setting PORTFIG_OUT build/portfig/$corner]
set top acl_top
set partitions {acl_slice acl_frontend}

# A partition's views carry its level's name, its module's unless PORTFIG_LEVELS gives
# MODULE=LEVEL (acl_slice=acl_slice_d2).
set levels {}
foreach partition $partitions {
    dict set levels $partition $partition
}
foreach pair [setting PORTFIG_LEVELS] {
    if {![regexp {^([^=]+)=([^=]+)$} $pair -> module level] || $module ni $partitions} {
        stop "PORTFIG_LEVELS entry $pair is not PARTITION=LEVEL"
    }
    dict set levels $module $level
}

if {$corner ni {SS TT FF}} {
    stop "corner $corner is none of SS, TT and FF"
}
foreach name {PORTFIG_NETLIST PORTFIG_SPEF PORTFIG_VIEWS} {
    if {[setting $name] eq ""} {
        stop "$name names no file"
    }
}
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set std_libs {}
foreach vt {RVT LVT SLVT} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release.lib*]
        if {[llength $found] != 1} {
            stop "no single $family $vt $corner library in $platform/lib/NLDM"
        }
        lappend std_libs [lindex $found 0]
    }
}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set view_libs {}
foreach level [dict values $levels] {
    lappend lefs $views/$level/$level.lef
    lappend view_libs $views/$level/${level}_$corner.lib
}
foreach file [concat $std_libs $view_libs $lefs [list $netlist $spef $sdc]] {
    if {![file readable $file]} {
        stop "missing file $file"
    }
}
file mkdir $out

# DESIGN
# Loaded in the order of the top's sign-off: libraries, design, parasitics, constraints with the
# clock tree built, and the parasitics read again, because the constraints ask for clock
# arrivals and the timer then keeps the reduced net models it made for them. The partition LEFs
# make the partitions blocks, so the port reference leaves their clock pins out of the mean.
# Sign-off reads the SEQ libraries with the clock gates' scan condition removed, which matters
# in shift mode alone, so the kit's own are read here.
suppress_message STA 1212
foreach file [concat $std_libs $view_libs] {
    read_liberty $file
}
foreach file $lefs {
    read_lef $file
}
read_verilog $netlist
link_design $top
read_spef $spef

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
set_cmd_units -time ps -capacitance fF

# PORT GROUPS
# {partition group direction patterns}
set groups {
    acl_slice lookup input {lu_valid lu_slot lu_epoch lu_chunk[*] lu_proto[*] lu_index[*]}
    acl_slice winner output {win_hit win_priority[*] win_rule[*]}
    acl_slice config_in input {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}
    acl_slice config_out output {cfg_rdata[*] cfg_port_ready[*]}
    acl_slice rst_sync input {rst_sync}
    acl_slice scan_in input {scan_en scan_in[*]}
    acl_slice scan_out output {scan_out[*]}
    acl_frontend key input {key_valid key_slot key_epoch key_addr[*] key_port[*] key_proto[*] key_frag}
    acl_frontend lookup output {lu_valid lu_slot lu_epoch lu_chunk[*] lu_proto[*] lu_index[*]}
    acl_frontend config_in input {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}
    acl_frontend config_out output {cfg_rdata[*]}
    acl_frontend rst_sync input {rst_sync}
    acl_frontend scan_in input {scan_en scan_in[*]}
    acl_frontend scan_out output {scan_out[*]}
}

set instances {}
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {$master in $partitions} {
        dict lappend instances $master [get_full_name $instance]
    }
}
foreach partition $partitions {
    if {![dict exists $instances $partition]} {
        stop "$top holds no instance of $partition"
    }
}

# PATH READING
# report_checks gives every point of the path with its arrival, so the arrival at the partition
# pin, the launching register's clock and the capturing register's clock all come from one path.
# Its JSON keeps four digits whatever -digits says, so times above 1 ns are good to 1 ps. A list
# closes on a line of its own, because pin names hold brackets too.
proc checks {pin side} {
    sta::redirect_string_begin
    report_checks -path_delay $side -through $pin -format json -digits 6
    set text [sta::redirect_string_end]
    if {![regexp {"checks"} $text]} {
        stop "no path report for [get_full_name $pin]: $text"
    }
    set starts [lmap chunk [regexp -all -inline -indices {\{\s*"type"} $text] {lindex $chunk 0}]
    lappend starts [string length $text]
    set found {}
    for {set i 0} {$i < [llength $starts] - 1} {incr i} {
        set check [string range $text [lindex $starts $i] [expr {[lindex $starts $i+1] - 1}]]
        set fields {}
        foreach key {startpoint endpoint source_clock target_clock} {
            if {[regexp "\"$key\": \"(\[^\"\]*)\"" $check -> value]} {
                dict set fields $key $value
            }
        }
        foreach key {slack required_time data_arrival_time crpr margin} {
            if {![regexp "\"$key\": (\[-0-9.e+\]+)" $check -> value]} {
                stop "no $key in the path report for [get_full_name $pin]"
            }
            dict set fields $key [expr {$value * 1e12}]
        }
        foreach section {source_clock_path source_path target_clock_path} {
            set points {}
            if {[regexp "\"$section\": \\\[\n(.*?)\n *\\\]" $check -> body]} {
                foreach {- name arrival} [regexp -all -inline {"pin": "([^"]*)",[^\}]*?"arrival": ([-0-9.e+]+)} $body] {
                    lappend points $name [expr {$arrival * 1e12}]
                }
            }
            dict set fields $section $points
        }
        lappend found $fields
    }
    return $found
}

proc worst_check {pin side} {
    set worst {}
    foreach check [checks $pin $side] {
        if {$worst eq "" || [dict get $check slack] < [dict get $worst slack]} {
            set worst $check
        }
    }
    return $worst
}

proc arrival_at {check name} {
    foreach {point arrival} [dict get $check source_path] {
        if {$point eq $name} {
            return $arrival
        }
    }
    stop "path through $name does not list it"
}

# Last point of a clock path: the register's clock pin and its arrival.
proc clock_end {check section} {
    set points [dict get $check $section]
    if {![llength $points]} {
        return [list "" 0.0]
    }
    return [lrange $points end-1 end]
}

proc point_label {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return "$pin_name (port)"
    }
    return "$pin_name ([get_property [$pin instance] ref_name])"
}

# Input pin: the data path from its first point (register output, partition pin or die pin) to
# the partition pin, and the arrival at the pin after the launching clock at the start
# register's clock pin. A path from a die pin has no launching register in the top, so there
# both figures start at the die pin.
proc input_figures {pin side} {
    set check [worst_check $pin $side]
    if {$check eq ""} {
        return {}
    }
    set arrival [arrival_at $check [get_full_name $pin]]
    lassign [lrange [dict get $check source_path] 0 1] first first_time
    lassign [clock_end $check source_clock_path] launch_pin launch_time
    if {$launch_pin eq ""} {
        set launch_pin $first
        set launch_time $first_time
    }
    return [list [expr {$arrival - $first_time}] [expr {$arrival - $launch_time}] \
        [dict get $check slack] [point_label $launch_pin]]
}

# Output pin: the data path from the partition pin to its end point, and the share of the
# period that the top needs after the pin: the capturing clock at the end register's clock pin
# less the required time at the pin. At a partition pin this takes in the capturing view's own
# setup time, and at a die pin the output delay. Clock paths in the report start at the edge,
# so the period is added back.
proc output_figures {pin} {
    set check [worst_check $pin max]
    if {$check eq ""} {
        return {}
    }
    set arrival [arrival_at $check [get_full_name $pin]]
    lassign [lrange [dict get $check source_path] end-1 end] last last_time
    set required [expr {$arrival + [dict get $check slack]}]
    lassign [clock_end $check target_clock_path] capture_pin capture_latency
    set period 0.0
    if {[dict exists $check target_clock]} {
        set period [get_property [get_clocks [dict get $check target_clock]] period]
    }
    return [list [expr {$last_time - $arrival}] [expr {$period + $capture_latency - $required}] \
        [dict get $check slack] [point_label $last]]
}

# Pin and wire capacitance of a net as the timer holds it, from report_net.
proc net_loads {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        return [list 0.0 0.0]
    }
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        stop "no wire capacitance for [get_full_name $net]"
    }
    set wire [expr {$high eq "" ? $low : $high}]
    set pins 0.0
    set loading 0
    foreach line [split $text \n] {
        if {[string match "Load pins*" $line]} {
            set loading 1
            continue
        }
        if {$loading && [regexp {\s([0-9.]+)(?:-([0-9.]+))?\s*$} $line -> low high]} {
            set pins [expr {$pins + ($high eq "" ? $low : $high)}]
        }
    }
    return [list $pins $wire]
}

proc driver_cell {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        return unconnected
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        return "[get_full_name $driver] ([get_property [$driver instance] ref_name])"
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
        return "[get_full_name $port] (port)"
    }
    return undriven
}

# STATISTICS
# Nearest rank. With worst high the top of the list is the worst end, otherwise the bottom.
proc rank {values fraction worst_high} {
    set sorted [lsort -real $values]
    if {!$worst_high} {
        set fraction [expr {1.0 - $fraction}]
    }
    set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
    return [lindex $sorted $index]
}

proc stats {values worst_high} {
    if {![llength $values]} {
        return [list - - -]
    }
    set worst [expr {$worst_high ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
    return [list [format %.1f $worst] [format %.1f [rank $values 0.95 $worst_high]] [format %.1f [rank $values 0.5 1]]]
}

# FIGURES
set period [get_property [get_clocks clk] period]
set report [open $out/port_figures.txt w]
puts $report "Partition pins of $top at $corner, mode func"
puts $report "netlist $netlist"
puts $report "parasitics $spef"
puts $report "views $views"
puts $report "constraints $sdc (clk period [format %.1f $period] ps, partition port budget 0.75 T = [format %.1f [expr {0.75 * $period}]] ps)"
puts $report "reference pins: [join [lmap key [lsort [array names ::clock_arrival::chosen]] {string map {, " at "} $key}] {; }]"
puts $report "Times in ps, capacitance in fF, worst path through each pin. The worst of a hold arrival is the"
puts $report "smallest, of every other figure the largest, and p95 is the 95th percentile toward that end."

set grouped {}
set unannotated 0
foreach {partition group direction patterns} $groups {
    set pins {}
    foreach instance [dict get $instances $partition] {
        foreach pattern $patterns {
            set matched [get_pins -quiet $instance/$pattern]
            if {![llength $matched]} {
                stop "no pin $instance/$pattern"
            }
            foreach pin $matched {
                if {[get_property $pin direction] ne $direction} {
                    stop "[get_full_name $pin] is not an $direction"
                }
                lappend pins $pin
                dict set grouped [get_full_name $pin] 1
            }
        }
    }

    set rows {}
    set unconstrained {}
    set drivers {}
    foreach pin $pins {
        set name [get_full_name $pin]
        lassign [net_loads $pin] pin_cap wire_cap
        set net [$pin net]
        if {$net ne "NULL" && $wire_cap == 0.0
            && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr unannotated
        }
        if {$direction eq "input"} {
            set driver [driver_cell $pin]
            regexp {\(([^)]*)\)$} $driver -> cell
            dict incr drivers $cell
            set setup [input_figures $pin max]
            set hold [input_figures $pin min]
            if {![llength $setup]} {
                lappend unconstrained $name
            }
            lappend rows [list $name [get_property $pin slew_max] $driver $setup $hold]
        } else {
            set setup [output_figures $pin]
            if {![llength $setup]} {
                lappend unconstrained $name
            }
            lappend rows [list $name [expr {$pin_cap + $wire_cap}] $pin_cap $wire_cap $setup]
        }
    }

    puts $report ""
    puts $report "[string toupper "$partition $group"] ($direction, [llength $pins] pins on\
        [llength [dict get $instances $partition]] instances, [join $patterns { }])"
    if {[llength $unconstrained]} {
        puts $report "  no constrained path, left out of the timing figures: [join $unconstrained { }]"
    }
    puts $report [format "  %-36s %9s %9s %9s" figure worst p95 median]
    if {$direction eq "input"} {
        set timed [lmap row $rows {if {![llength [lindex $row 3]]} continue; set row}]
        set held [lmap row $rows {if {![llength [lindex $row 4]]} continue; set row}]
        set figures [list \
            "slew at pin" [lmap row $rows {lindex $row 1}] 1 \
            "setup path, start point to pin" [lmap row $timed {lindex $row 3 0}] 1 \
            "setup arrival after launch clock" [lmap row $timed {lindex $row 3 1}] 1 \
            "hold arrival after launch clock" [lmap row $held {lindex $row 4 1}] 0]
        foreach {figure values high} $figures {
            puts $report [format "  %-36s %9s %9s %9s" $figure {*}[stats $values $high]]
        }
        set counted [lsort -stride 2 -index 1 -integer -decreasing $drivers]
        puts $report "  drivers: [join [lmap {cell count} $counted {string cat "$cell $count"}] {, }]"
        puts $report "  worst slew"
        foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 4] {
            lassign $row name slew driver
            puts $report [format "    %-28s %8.1f  driven by %s" $name $slew $driver]
        }
        puts $report "  worst setup arrival (path, after launch clock, slack)"
        foreach row [lrange [lsort -real -decreasing -index {3 1} $timed] 0 4] {
            lassign [lindex $row 3] path used slack from
            puts $report [format "    %-28s %8.1f %8.1f %8.1f  from %s" [lindex $row 0] $path $used $slack $from]
        }
        puts $report "  worst hold arrival (path, after launch clock, slack)"
        foreach row [lrange [lsort -real -increasing -index {4 1} $held] 0 4] {
            lassign [lindex $row 4] path used slack from
            puts $report [format "    %-28s %8.1f %8.1f %8.1f  from %s" [lindex $row 0] $path $used $slack $from]
        }
    } else {
        set timed [lmap row $rows {if {![llength [lindex $row 4]]} continue; set row}]
        set figures [list \
            "load, pins and wire" [lmap row $rows {lindex $row 1}] 1 \
            "load, wire alone" [lmap row $rows {lindex $row 3}] 1 \
            "setup path, pin to end point" [lmap row $timed {lindex $row 4 0}] 1 \
            "setup use before capture clock" [lmap row $timed {lindex $row 4 1}] 1]
        foreach {figure values high} $figures {
            puts $report [format "  %-36s %9s %9s %9s" $figure {*}[stats $values $high]]
        }
        puts $report "  worst load"
        foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 4] {
            lassign $row name load pin_cap wire_cap
            puts $report [format "    %-28s %8.2f  (pins %.2f, wire %.2f)" $name $load $pin_cap $wire_cap]
        }
        puts $report "  worst setup use (path, use before capture clock, slack)"
        foreach row [lrange [lsort -real -decreasing -index {4 1} $timed] 0 4] {
            lassign [lindex $row 4] path used slack to
            puts $report [format "    %-28s %8.1f %8.1f %8.1f  to %s" [lindex $row 0] $path $used $slack $to]
        }
    }
}

# COVERAGE
# Every signal pin of a partition instance must fall in a group, except its clock.
set left {}
foreach partition $partitions {
    foreach instance [dict get $instances $partition] {
        foreach pin [get_pins $instance/*] {
            set name [get_full_name $pin]
            if {[get_property $pin direction] ni {input output}} {
                continue
            }
            if {![dict exists $grouped $name] && [file tail $name] ni {clk VDD VSS}} {
                lappend left $name
            }
        }
    }
}
puts $report ""
puts $report "pins in no group: [expr {[llength $left] ? [join $left { }] : "none"}]"
puts $report "partition nets without extracted wire: $unannotated"
close $report

puts "port_figures: $corner written to $out/port_figures.txt"
if {[llength $left] || $unannotated} {
    puts "port_figures: error: [llength $left] pins in no group, $unannotated nets without extracted wire"
    exit 1
}
