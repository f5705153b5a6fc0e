# SETTINGS
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "flat_timing: error: $message"
    exit 2
}

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set top [setting FLAT_TOP acl_top]
set out [setting FLAT_OUT build/flat/$corner.$mode]
set sdc [setting FLAT_SDC constraints/acl_top.sdc]
set clocks [setting FLAT_CLOCKS propagated]
set estimated [setting FLAT_ESTIMATED 0]
set path_count [setting FLAT_PATHS 10]
set session "$corner/$mode"

if {$mode ni {func shift}} {
    stop "mode $mode is neither func nor shift"
}
if {$clocks ni {propagated ideal}} {
    stop "FLAT_CLOCKS is $clocks, not propagated or ideal"
}
foreach name {FLAT_LIBS FLAT_NETLISTS} {
    if {[setting $name] eq ""} {
        stop "$name names no file"
    }
}
foreach file [concat [setting FLAT_LIBS] [setting FLAT_NETLISTS] [list $sdc]] {
    if {![file readable $file]} {
        stop "missing file $file"
    }
}
file mkdir $out/liberty

# LIBRARIES
# The standard cells come first, so that their ps and fF become the session's units. The SRAM
# views are in ns and pF.
# OpenSTA drops the rising edge through an ICG whose SE is held at 1 (shift mode), because the
# condition of its first falling arc is then true, and that disables the unconditioned arc. Each
# library is read from a copy with that condition removed, so that the gated registers stay clocked.
set mended 0
foreach file [setting FLAT_LIBS] {
    set channel [open $file rb]
    if {[file extension $file] eq ".gz"} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
        read_liberty $file
        continue
    }
    set copy $out/liberty/[file tail [string map {.gz ""} $file]]
    set channel [open $copy wb]
    puts -nonewline $channel $text
    close $channel
    incr mended $count
    read_liberty $copy
}
set_cmd_units -time ps -capacitance fF

# NETLISTS
foreach file [setting FLAT_NETLISTS] {
    read_verilog $file
}
link_design $top

# Physical-only cells (taps) have no Liberty view and no connection. Any other cell without a
# view would cut its paths without a message, so it stops the session.
set physical 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    if {[$instance liberty_cell] ne "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin net] ne "NULL"} {
            stop "[get_full_name $instance] ([get_property $instance ref_name]) has no Liberty view"
        }
    }
    incr physical
}
$iterator finish

set instances {}
foreach instance [get_cells *] {
    if {[get_property $instance is_hierarchical]} {
        dict lappend instances [get_property $instance ref_name] [get_full_name $instance]
    }
}
set partitions [concat {*}[dict values $instances]]
foreach instance $partitions {
    if {![llength [get_cells -quiet $instance/*]]} {
        stop "$instance holds no cell, so its level's netlist was not read"
    }
}

# PARASITICS
# Each hardened block's SPEF is read once for each of its instances, under that instance's path.
# Instances are matched to a level by their module name.
set spef [setting FLAT_SPEF]
set missing {}
foreach level [concat [list $top] [dict keys $instances]] {
    if {![dict exists $spef $level] || [dict get $spef $level] eq ""} {
        lappend missing $level
        continue
    }
    set file [dict get $spef $level]
    if {![file readable $file]} {
        stop "missing file $file"
    }
    if {$level eq $top} {
        read_spef $file
    } else {
        foreach path [dict get $instances $level] {
            read_spef -path $path $file
        }
    }
}
if {[llength $missing]} {
    puts "flat_timing: $session: parasitics are missing for [join $missing {, }]"
}

# A driver whose net has no load (spare cells, unused outputs) has no wire in the SPEF, so it is
# counted apart.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt]
set annotation [split [read $channel] \n]
close $channel
set unannotated 0
set unloaded 0
foreach line $annotation {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        incr unannotated
        continue
    }
    set net [$pin net]
    if {$net ne "NULL"
        && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr unannotated
    } else {
        incr unloaded
    }
}

proc level_of {name} {
    foreach instance $::partitions {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return $::top
}

# PORT REFERENCE
# The top's port budgets are defined against the mean clock arrival of the top's own registers, as
# in the top's sign-off, where each partition is a block and its registers are no sinks. Here the
# partitions' registers are leaf cells too, and on average about 100 ps later, so the stock mean
# would move every port budget of the top. The top SDC takes its reference pins from this proc
# when it exists.
proc ::flat_port_reference {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        return [list -clock $name]
    }
    set own {}
    dict for {pin corners} $pins {
        if {[level_of [sta::get_full_name $pin]] eq $::top} {
            dict set own $pin $corners
        }
    }
    if {![dict size $own]} {
        stop "no register of $::top itself is clocked by $name"
    }
    set sums {}
    dict for {pin corners} $own {
        dict for {corner time} $corners {
            dict incr counts $corner
            dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
        }
    }
    set own_means [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]
    set ranked {}
    dict for {pin corners} $own {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} {
            continue
        }
        set off 0
        dict for {corner time} [dict get $rising $name] {
            set off [expr {max($off, abs($time - [dict get $own_means $corner]))}]
        }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        stop "every register of $::top on $name is clocked inverted"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    set ::clock_arrival::chosen($name,$label) $pin
    return [list -clock $name -reference_pin $pin]
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# The SRAM views are typical only. The slice SDC gives them a wider derate, which the top SDC
# does not repeat, so it is set here.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64}]
if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}

set references {}
set foreign_references {}
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lappend references [string map {, " at "} $key]
        set pin [lindex [split $key ,] 1]
        if {[level_of $pin] ne $top} {
            lappend foreign_references $pin
        }
    }
}

# CLOCK ARRIVAL PER LEVEL
# Mean, earliest and latest arrival of each clock at the registers of every level, midway between
# early and late, as the port reference takes it.
set arrival_rows {}
if {$clocks eq "propagated"} {
    set groups {}
    dict for {clock pins} [::clock_arrival::latencies {}] {
        dict for {pin corners} $pins {
            set level [level_of [sta::get_full_name $pin]]
            dict for {corner time} $corners {
                dict lappend groups [list $clock $level] [sta::time_sta_ui $time]
            }
        }
    }
    foreach key [lsort [dict keys $groups]] {
        set values [dict get $groups $key]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend arrival_rows [list {*}$key [llength $values] $mean \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

# PORT REFERENCE OFFSET
# The top's port budgets hold only if each reference register is clocked at the top's own mean:
# the flat reference picks the top's register nearest it, within a fraction of a ps. A reference
# further than FLAT_REFERENCE_TOLERANCE_PS from that mean (the stock mean over every register of
# the flat netlist, or a partition's register) moves every port budget by the offset.
set reference_tolerance [setting FLAT_REFERENCE_TOLERANCE_PS 2.0]
set reference_rows {}
set reference_misses {}
if {$clocks eq "propagated" && [array exists ::clock_arrival::chosen]} {
    set latencies [::clock_arrival::latencies {}]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set clock [lindex [split $key ,] 0]
        set label [join [lrange [split $key ,] 1 end] ,]
        set pin $::clock_arrival::chosen($key)
        if {![dict exists $groups [list $clock $top]]} {
            stop "no register of $top on $clock, against which to judge the reference $label"
        }
        set values [dict get $groups [list $clock $top]]
        set own_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {![dict exists $latencies $clock $pin]} {
            stop "the reference pin $label has no arrival of $clock"
        }
        set times {}
        dict for {corner time} [dict get $latencies $clock $pin] {
            lappend times [sta::time_sta_ui $time]
        }
        set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set offset [expr {$arrival - $own_mean}]
        lappend reference_rows [list $clock $label $arrival $own_mean $offset]
        if {abs($offset) > $reference_tolerance} {
            lappend reference_misses [format "%s at %s %+.1f ps" $clock $label $offset]
        }
    }
}

# REGISTER CLOCKS
# A register clock pin that a clock reaches with one transition only has lost an edge on the way
# (a disabled arc in a clock gate, for instance), and its checks are gone without a message.
sta::worst_slack_cmd max
set unclocked 0
set one_edge 0
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edges 0
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        if {[$paths has_next]} {
            incr edges
        }
        $paths finish
    }
    if {$edges == 0} {
        incr unclocked
    } elseif {$edges == 1} {
        incr one_edge
        if {$one_edge <= 10} {
            puts "flat_timing: $session: one clock edge only at [get_full_name $pin]"
        }
    }
}

# CHECKS
proc rows {paths} {
    set rows {}
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        lappend rows [list [get_property $path slack] $start $end]
    }
    return $rows
}

set boundary [get_pins -quiet [lmap instance $partitions {string cat $instance /*}]]
set results {}
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set violators [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack -fields {slew capacitance fanout} \
        -digits 1 > $out/$check.rpt
    set paths [find_timing_paths -path_delay $side -group_path_count $path_count \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set worst_rows [lrange [lsort -real -index 0 [rows $paths]] 0 [expr {$path_count - 1}]]

    # Partition crossings
    set crossing ""
    set crossing_violators 0
    set crossing_rows {}
    if {[llength $boundary]} {
        report_checks -path_delay $side -through $boundary -group_path_count $path_count \
            -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
            -fields {slew capacitance fanout} -digits 1 > $out/${check}_crossing.rpt
        # Each partition's worst path in and out, so that the clock offset between the levels
        # shows in both directions.
        foreach instance $partitions {
            foreach direction {input output} {
                set pins [get_pins -quiet $instance/* -filter "direction == $direction"]
                if {![llength $pins]} {
                    continue
                }
                set paths [find_timing_paths -path_delay $side -through $pins \
                    -group_path_count 1 -endpoint_path_count 1]
                set found [lsort -real -index 0 [rows $paths]]
                if {[llength $found]} {
                    lappend crossing_rows [linsert [lindex $found 0] 1 \
                        "$instance [expr {$direction eq "input" ? "in" : "out"}]"]
                }
            }
        }
        set crossing_rows [lsort -real -index 0 $crossing_rows]
        if {[llength $crossing_rows]} {
            set crossing [lindex $crossing_rows 0 0]
        }
        set paths [find_timing_paths -path_delay $side -through $boundary -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set crossing_violators [llength [lsort -unique [lmap row [rows $paths] {lindex $row 2}]]]
    }
    dict set results $check [dict create worst $worst violators $violators rows $worst_rows \
        crossing $crossing crossing_violators $crossing_violators crossing_rows $crossing_rows]
}

# VERDICT
proc time_text {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return "none"
    }
    return [format %.1f $value]
}

set reasons {}
foreach check {setup hold} {
    set worst [dict get $results $check worst]
    if {abs($worst) > 1e20} {
        lappend reasons "no $check path"
    } elseif {$worst < 0} {
        lappend reasons "negative $check slack"
    }
}
if {[llength $missing]} {
    lappend reasons "parasitics missing"
}
if {$unannotated > 0} {
    lappend reasons "$unannotated unannotated nets"
}
if {$unclocked > 0} {
    lappend reasons "$unclocked unclocked register pins"
}
if {$one_edge > 0} {
    lappend reasons "$one_edge register pins clocked on one edge"
}
if {[llength $foreign_references]} {
    lappend reasons "port budgets referenced to a partition register ([join $foreign_references {, }])"
}
if {[llength $reference_misses]} {
    lappend reasons "port reference off the top's mean arrival by more than $reference_tolerance ps ([join $reference_misses {, }])"
}
if {$estimated} {
    lappend reasons "estimated parasitics"
}
if {$clocks eq "ideal"} {
    lappend reasons "ideal clocks"
}
set verdict [expr {[llength $reasons] ? "FAIL" : "PASS"}]

# REPORT
set report [open $out/summary.rpt w]
puts $report "Flat timing of $top, corner $corner, mode $mode: $verdict"
puts $report ""
foreach check {setup hold} {
    puts $report "$check: worst [time_text [dict get $results $check worst]] ps,\
        [dict get $results $check violators] violating endpoints,\
        worst partition crossing [time_text [dict get $results $check crossing]] ps\
        ([dict get $results $check crossing_violators] violating endpoints)"
}
puts $report "parasitics: $unannotated unannotated loaded drivers ($unloaded unloaded),\
    missing for [expr {[llength $missing] ? [join $missing {, }] : "no level"}]"
puts $report "register clock pins: $unclocked unclocked, $one_edge reached by one edge only"
puts $report "clocks: $clocks, reference pins [expr {[llength $references] ? [join $references {; }] : "none"}]"
puts $report "ICG arcs mended: $mended, SRAM views derated: [llength $sram_cells],\
    physical-only cells: $physical"
puts $report ""
puts $report "Port reference against the mean arrival of $top's own registers (ps, tolerance $reference_tolerance)"
puts $report [format "  %-10s %-44s %9s %9s %8s" clock "reference pin" arrival mean offset]
foreach row $reference_rows {
    puts $report [format "  %-10s %-44s %9.1f %9.1f %+8.1f" {*}$row]
}
puts $report ""
puts $report "Clock arrival at the registers of each level (ps)"
puts $report [format "  %-10s %-12s %7s %9s %9s %9s" clock level registers mean earliest latest]
foreach row $arrival_rows {
    puts $report [format "  %-10s %-12s %7d %9.1f %9.1f %9.1f" {*}$row]
}
foreach check {setup hold} {
    puts $report ""
    puts $report "Worst $path_count $check paths (x = crosses a partition boundary)"
    foreach row [dict get $results $check rows] {
        lassign $row slack start end
        set mark [expr {[level_of $start] ne [level_of $end] ? "x" : " "}]
        puts $report [format "%s %9.1f  %s -> %s" $mark $slack $start $end]
    }
    puts $report ""
    puts $report "Worst $check path through each partition"
    foreach row [dict get $results $check crossing_rows] {
        lassign $row slack instance start end
        puts $report [format "  %-14s %9.1f  %s -> %s" $instance $slack $start $end]
    }
}
close $report

set fields [list $session $verdict \
    [time_text [dict get $results setup worst]] [dict get $results setup violators] \
    [time_text [dict get $results hold worst]] [dict get $results hold violators] \
    [time_text [dict get $results setup crossing]] [time_text [dict get $results hold crossing]] \
    $unannotated [join $reasons {, }]]
set channel [open $out/result.tsv w]
puts $channel [join $fields \t]
close $channel

puts [format "FLAT %-12s %s  setup %s ps (%d)  hold %s ps (%d)  crossing setup %s hold %s ps  unannotated %d%s" \
    {*}[lrange $fields 0 8] [expr {[llength $reasons] ? "  : [join $reasons {, }]" : ""}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
