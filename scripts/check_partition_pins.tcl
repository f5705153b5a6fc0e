# SETTINGS
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "check_partition_pins: error: $message"
    exit 2
}

proc readable {args} {
    foreach file $args {
        if {![file readable $file] || [file isdirectory $file]} {
            stop "missing file $file"
        }
    }
}

set corner [setting PINS_CORNER SS]
set top [setting PINS_TOP acl_top]
set netlist [setting PINS_NETLIST build/signoff/$top/layout/final.v]
set spef [setting PINS_SPEF build/signoff/$top/parasitics/$corner.spef]
set views [setting PINS_VIEWS build/views]
set partitions [setting PINS_PARTITIONS {acl_slice acl_frontend}]
set top_level [setting PINS_TOP_LEVEL $top]
set sdc [setting PINS_SDC constraints/$top.sdc]
set limits_dir [setting PINS_LIMITS signoff]
set out [setting PINS_OUT build/pins/run/$corner]
set shown [setting PINS_SHOWN 10]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]

set platform_corners {SS WC TT TC FF BC}
if {![dict exists $platform_corners $corner]} {
    stop "corner $corner is not SS, TT or FF"
}

# LEVELS
# A partition's views and limits carry the name of the level that built it, its module's name
# unless PINS_LEVELS gives MODULE=LEVEL (acl_slice=acl_slice_d2).
set levels {}
foreach partition $partitions {
    dict set levels $partition $partition
}
foreach pair [setting PINS_LEVELS] {
    if {![regexp {^([^=]+)=([^=]+)$} $pair -> module level] || $module ni $partitions} {
        stop "PINS_LEVELS entry $pair is not PARTITION=LEVEL"
    }
    dict set levels $module $level
}

set limit_files [list $limits_dir/$top_level.limits.toml]
foreach partition $partitions {
    lappend limit_files $limits_dir/[dict get $levels $partition].limits.toml
}
set sram_libs [lmap name {fakeram_256x64 fakeram7_128x64} {string cat $platform/lib/NLDM/$name.lib}]
readable $netlist $spef $sdc $platform/config.mk {*}$limit_files {*}$sram_libs
foreach partition $partitions {
    set level [dict get $levels $partition]
    readable $views/$level/$level.lef $views/$level/${level}_$corner.lib
}
file mkdir $out

# PLATFORM FILES
# The sign-off timing run reads all three threshold flavours at each corner, and so does this one.
set query "include \$(PLATFORM_DIR)/config.mk\nfiles:\n"
foreach name [list TECH_LEF SC_LEF ADDITIONAL_LEFS [dict get $platform_corners $corner]_NLDM_LIB_FILES] {
    append query "\t@echo '$name' \$($name)\n"
}
if {[catch {exec make -s -f - PLATFORM_DIR=$platform {ASAP7_USE_VT=RVT LVT SLVT} files << $query} text]} {
    stop "cannot read the platform's file lists: $text"
}
foreach line [split $text \n] {
    set platform_files([lindex $line 0]) [lrange $line 1 end]
}
set lefs [concat $platform_files(TECH_LEF) $platform_files(SC_LEF) $platform_files(ADDITIONAL_LEFS)]
set cell_libs $platform_files([dict get $platform_corners $corner]_NLDM_LIB_FILES)
if {[llength $lefs] < 2 || [llength $cell_libs] == 0} {
    stop "the platform names no LEF or no Liberty for corner $corner"
}
readable {*}$lefs {*}$cell_libs

# SLEW LIMIT
proc liberty_text {file} {
    set channel [open $file rb]
    if {[file extension $file] eq ".gz"} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# The tightest max_transition of a Liberty file in ps, or empty where it sets none
proc liberty_limit {file} {
    set text [liberty_text $file]
    if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
        stop "no time_unit in $file"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set values [lmap {- value} [regexp -all -inline {max_transition\s*:\s*([-+0-9.eE]+)} $text] {
        expr {$value * $scale}
    }]
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$values]
}

# timing.max_slew_ns of a limits file in ps, or empty where it sets none
proc toml_limit {file} {
    set table ""
    set found ""
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        regsub {\s*#.*$} $line "" line
        if {[regexp {^\s*\[+\s*([^]]+?)\s*\]+\s*$} $line -> table]} {
            continue
        }
        if {[regexp {^\s*([\w.]+)\s*=\s*([-+0-9.eE]+)\s*$} $line -> key value]
            && [string trimleft "$table.$key" .] eq "timing.max_slew_ns"} {
            set found [expr {$value * 1000.0}]
        }
    }
    close $channel
    return $found
}

# Each source of a limit is kept as {ps source}, and the tightest binds.
set cell_limit ""
foreach file $cell_libs {
    set value [liberty_limit $file]
    if {$value ne "" && ($cell_limit eq "" || $value < $cell_limit)} {
        set cell_limit $value
    }
}
if {$cell_limit eq ""} {
    stop "no max_transition in the standard-cell Liberty for $corner"
}
set top_sources [list [list $cell_limit "standard-cell Liberty ($corner)"]]
set value [toml_limit [lindex $limit_files 0]]
if {$value ne ""} {
    lappend top_sources [list $value "timing.max_slew_ns of $top"]
}
set argument [setting PINS_LIMIT_PS]
if {$argument ne "" && ![string is double -strict $argument]} {
    stop "PINS_LIMIT_PS is $argument, not a number"
}
foreach partition $partitions {
    set level [dict get $levels $partition]
    set sources $top_sources
    set value [toml_limit $limits_dir/$level.limits.toml]
    if {$value ne ""} {
        lappend sources [list $value "timing.max_slew_ns of $level"]
    }
    set value [liberty_limit $views/$level/${level}_$corner.lib]
    if {$value ne ""} {
        lappend sources [list $value "max_transition in the $partition view"]
    }
    dict set spec_limit $partition [lindex [lsort -real -index 0 $sources] 0]
}

# A limit given to the check can only tighten the specification's.
if {$argument ne ""} {
    foreach partition $partitions {
        if {$argument > [lindex [dict get $spec_limit $partition] 0]} {
            stop "PINS_LIMIT_PS $argument is above the limit of $partition\
                ([join [dict get $spec_limit $partition] { ps, }])"
        }
    }
}

# DESIGN
# The platform's own Liberty is read as it is. The sign-off run reads a copy with one ICG arc
# condition removed, which only matters in shift mode.
suppress_message STA 1212
foreach file $lefs {
    read_lef $file
}
foreach level [dict values $levels] {
    read_lef $views/$level/$level.lef
}
foreach file [concat $cell_libs $sram_libs] {
    read_liberty $file
}
foreach level [dict values $levels] {
    read_liberty $views/$level/${level}_$corner.lib
}
read_verilog $netlist
link_design $top

set instances {}
foreach instance [get_cells *] {
    set cell [get_property $instance ref_name]
    if {$cell in $partitions} {
        dict lappend instances $cell $instance
    }
}
foreach partition $partitions {
    if {![dict exists $instances $partition]} {
        stop "$netlist holds no instance of $partition"
    }
}

# PARASITICS AND CONSTRAINTS
# The SPEF is read again after the SDC, as the sign-off run does, because the mean clock arrival
# of the port budgets makes the timer keep each net's reduced model from before set_load.
proc read_parasitics {file} {
    if {[catch {exec grep -m1 {^\*DIVIDER} $file} line]} {
        stop "no *DIVIDER in $file"
    }
    sta::set_path_divider [lindex $line 1]
    read_spef $file
    sta::set_path_divider /
}
read_parasitics $spef

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $spef

# An SDC set_max_transition on data paths tightens the limit too.
set_cmd_units -time ps -capacitance fF
write_sdc -no_timestamp $out/effective.sdc
set channel [open $out/effective.sdc]
set sdc_limit ""
foreach line [split [read $channel] \n] {
    if {[regexp {^set_max_transition\s+(?:-data_path\s+)?([-+0-9.eE]+)\s} "$line " -> value]
        && ![string match *-clock_path* $line]} {
        if {$sdc_limit eq "" || $value < $sdc_limit} {
            set sdc_limit $value
        }
    }
}
close $channel
foreach partition $partitions {
    set sources [list [dict get $spec_limit $partition]]
    if {$sdc_limit ne ""} {
        lappend sources [list $sdc_limit "set_max_transition in the SDC"]
    }
    if {$argument ne ""} {
        lappend sources [list $argument "PINS_LIMIT_PS"]
    }
    dict set limit $partition [lindex [lsort -real -index 0 $sources] 0]
}

# A loaded driver without parasitics would be timed on its pin loads alone. Drivers without a
# load (spare cells, unused outputs) have no wire in the SPEF and are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} {
    stop "cannot read report_parasitic_annotation"
}
set unannotated {}
set unloaded 0
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend unannotated $name
        continue
    }
    set net [$pin net]
    if {$net eq "NULL"
        || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr unloaded
    } else {
        lappend unannotated $name
    }
}

# PIN SLEWS
set scene [lindex [sta::scenes] 0]
set rows {}
set clock_pins {}
set open_pins {}
foreach partition $partitions {
    foreach instance [dict get $instances $partition] {
        set instance_name [get_full_name $instance]
        foreach pin [get_pins -of_objects $instance] {
            set name [get_full_name $pin]
            set net [$pin net]
            if {[$pin is_pwr_gnd]} {
                continue
            }
            if {$net eq "NULL"} {
                lappend open_pins $name
                continue
            }
            if {[sta::is_clock $pin]} {
                lappend clock_pins $name
                continue
            }
            set rise ""
            set fall ""
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set value [expr {[$vertex slew $edge max] * 1e12}]
                    if {[set $edge] eq "" || $value > [set $edge]} {
                        set $edge $value
                    }
                }
            }
            set drivers {}
            foreach other [get_pins -quiet -of_objects $net] {
                if {[$other is_driver]} {
                    lappend drivers [get_full_name $other]
                }
            }
            foreach port [get_ports -quiet -of_objects $net] {
                if {[sta::port_direction $port] in {input bidirect}} {
                    lappend drivers [get_full_name $port]
                }
            }
            set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]
                - [llength $drivers]}]
            lassign [dict get $limit $partition] pin_limit
            set worst [expr {$rise eq "" ? 0.0 : max($rise, $fall)}]
            if {$worst <= 0.0} {
                set verdict NOSLEW
            } elseif {$worst > $pin_limit} {
                set verdict OVER
            } else {
                set verdict ok
            }
            lappend rows [list $instance_name $name [sta::pin_direction $pin] [get_full_name $net] \
                [join $drivers ,] $loads [expr {[$net capacitance $scene max] * 1e15}] \
                $rise $fall $worst $pin_limit $verdict]
        }
    }
}

# VERDICT
proc ps {value} {
    expr {$value eq "" ? "none" : [format %.1f $value]}
}

set rows [lsort -decreasing -real -index 9 $rows]
set over [lsearch -all -inline -index 11 $rows OVER]
set noslew [lsearch -all -inline -index 11 $rows NOSLEW]
set judged [expr {[llength $rows] - [llength $noslew]}]
set reasons {}
if {![llength $rows]} {
    lappend reasons "no partition pin judged"
}
if {[llength $over]} {
    lappend reasons "[llength $over] pins over the limit"
}
if {[llength $noslew]} {
    lappend reasons "[llength $noslew] pins without a slew"
}
if {[llength $unannotated]} {
    lappend reasons "[llength $unannotated] loaded drivers without parasitics"
}
set verdict [expr {[llength $reasons] ? "FAIL" : "PASS"}]
set worst_row [lindex $rows 0]

# REPORTS
set channel [open $out/pins.tsv w]
puts $channel [join {instance pin direction net drivers loads cap_ff rise_ps fall_ps worst_ps limit_ps verdict} \t]
foreach row $rows {
    lassign $row instance name direction net drivers loads cap rise fall worst pin_limit state
    puts $channel [join [list $instance $name $direction $net $drivers $loads [format %.2f $cap] \
        [ps $rise] [ps $fall] [ps $worst] [ps $pin_limit] $state] \t]
}
close $channel

set lines {}
lappend lines "Slew at the partition pins of $top, corner $corner, mode func: $verdict"
lappend lines ""
lappend lines "netlist $netlist"
lappend lines "parasitics $spef"
lappend lines "views $views ([join [lmap level [dict values $levels] {string cat $level _$corner.lib}] {, }])"
foreach partition $partitions {
    lassign [dict get $limit $partition] value source
    lappend lines "limit for $partition: [ps $value] ps, from $source"
}
lappend lines "pins judged: $judged of [llength $rows] data pins, [llength $over] over the limit,\
    [llength $noslew] without a slew"
lappend lines "clock pins left out: [llength $clock_pins] ([join $clock_pins {, }])"
lappend lines "unconnected pins left out: [llength $open_pins][expr {[llength $open_pins] ? " ([join $open_pins {, }])" : ""}]"
lappend lines "parasitics: [llength $unannotated] loaded drivers unannotated, $unloaded unloaded drivers"
foreach name [lrange $unannotated 0 9] {
    lappend lines "  unannotated $name"
}
foreach row $noslew {
    lappend lines "  no slew at [lindex $row 1]"
}
foreach partition $partitions {
    foreach instance [dict get $instances $partition] {
        set instance_name [get_full_name $instance]
        set own [lsearch -all -inline -index 0 $rows $instance_name]
        set count [llength [lsearch -all -index 11 $own OVER]]
        lappend lines ""
        lappend lines "Worst $shown pins of $instance_name ($partition), $count over the limit"
        lappend lines [format "  %-8s %-28s %-6s %8s %8s %8s %6s  %s" verdict pin dir "slew ps" "rise" "fall" "fF" driver]
        foreach row [lrange $own 0 [expr {$shown - 1}]] {
            lassign $row - name direction net drivers loads cap rise fall worst pin_limit state
            lappend lines [format "  %-8s %-28s %-6s %8s %8s %8s %6.1f  %s" $state $name $direction \
                [ps $worst] [ps $rise] [ps $fall] $cap $drivers]
        }
    }
}
set channel [open $out/summary.rpt w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
    puts $line
}

set worst_text [expr {$worst_row eq "" ? "none" : "[ps [lindex $worst_row 9]] ps at [lindex $worst_row 1]"}]
set fields [list $corner $verdict $worst_text [llength $over] [llength $noslew] [llength $unannotated] [join $reasons {, }]]
set channel [open $out/result.tsv w]
puts $channel [join $fields \t]
close $channel
puts ""
puts "PINS $corner $verdict  worst $worst_text  over [llength $over]  no slew [llength $noslew]\
    unannotated [llength $unannotated][expr {[llength $reasons] ? "  : [join $reasons {, }]" : ""}]"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
