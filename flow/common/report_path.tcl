# PATH BREAKDOWN
# The worst setup path from REPORT_FROM to REPORT_TO at one corner on a routed database and its
# extracted parasitics, split into launch and capture clock arrival, cell delay and wire delay.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set corner $::env(REPORT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(REPORT_ODB)

# What-if: every SLVT cell back to its LVT twin, on the same wires
if {[info exists ::env(REPORT_LVT)] && $::env(REPORT_LVT)} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} {
            $inst swapMaster [[ord::get_db] findMaster $twin]
            incr swapped
        }
    }
    puts "report_path: $swapped SLVT cells timed as LVT"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(REPORT_SPEF)
set_propagated_clock [all_clocks]

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

set from [get_cells $::env(REPORT_FROM)]
set to [get_cells $::env(REPORT_TO)]
set path_end [lindex [find_timing_paths -from $from -to $to -path_delay max -sort_by_slack] 0]
if {$path_end eq ""} {
    utl::error FLW 9520 "report_path: no path from $::env(REPORT_FROM) to $::env(REPORT_TO)"
}
# A later report frees the path, so its figures are read first.
set slack [ps [$path_end slack]]
set end [get_full_name [$path_end pin]]
report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
    -fields {input_pin} -digits 4 -no_line_splits > $::env(REPORT_OUT).path
set channel [open $::env(REPORT_OUT).path]
set text [read $channel]
close $channel

# Data path: the lines between the launch register's clock pin and the endpoint. A line on the
# instance of the line before is a cell arc, any other a wire.
set cell 0.0
set wire 0.0
set launch ""
set capture ""
set edge 0.0
set section launch
set previous ""
foreach line [split $text \n] {
    if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock clk \(rise edge\)} $line -> increment time]} {
        set edge $time
        continue
    }
    if {[string match *data\ arrival\ time* $line] && $section eq "data"} {
        set section capture
        continue
    }
    if {![regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> increment time pin master]} {
        continue
    }
    set instance [file dirname $pin]
    if {$section eq "launch"} {
        if {[string match */CLK $pin]} {
            set launch [expr {$time - $edge}]
            set section data
            set previous $instance
        }
    } elseif {$section eq "data"} {
        if {$instance eq $previous} {
            set cell [expr {$cell + $increment}]
        } else {
            set wire [expr {$wire + $increment}]
        }
        set previous $instance
    } elseif {[string match */CLK $pin]} {
        set capture [expr {$time - $edge}]
    }
}
if {![regexp {Startpoint: (\S+)} $text -> start] || $launch eq "" || $capture eq ""} {
    utl::error FLW 9521 "report_path: no launch or capture clock pin in the report"
}
set output [open $::env(REPORT_OUT) w]
puts $output "corner $corner path $start -> $end"
puts $output [format "slack %s ps, launch clock %.1f ps, capture clock %.1f ps, cell %.1f ps, wire %.1f ps" \
    $slack $launch $capture $cell $wire]
puts $output $text
close $output
puts "report_path: written to $::env(REPORT_OUT)"
