# STAGE TIMING
# Setup and hold of one stage (REPORT_STAGE) at one corner (REPORT_CORNER) in one mode
# (SIGNOFF_MODE), with the level's own SDC, as sign-off reads it.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set corner $::env(REPORT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/timing_${stage}_$::env(SIGNOFF_MODE)_$corner.rpt
set out [open $report w]
puts $out "stage $stage mode $::env(SIGNOFF_MODE) corner $corner"
# OpenSTA keeps seconds inside; the report is in ps.
proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}
puts $out "setup wns [ps [sta::worst_slack_cmd max]] tns [ps [sta::total_negative_slack_cmd max]] ps"
puts $out "hold wns [ps [sta::worst_slack_cmd min]] tns [ps [sta::total_negative_slack_cmd min]] ps"

# B1 fragment override: the index register's D pins keep at least 100 ps
set index_pins [get_pins -quiet {lu_index[*]$_DFF_P_/D}]
if {[llength $index_pins] > 0} {
    set index_path [lindex [find_timing_paths -to $index_pins -path_delay max -sort_by_slack] 0]
    set index_slack [$index_path slack]
    puts $out "index D pins setup slack [ps $index_slack] ps over [llength $index_pins] pins"
}

# Worst setup paths, one per endpoint, with the cells between their registers
set paths [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $paths {
    set pins [[$path_end path] pins]
    set cells {}
    foreach pin $pins {
        set inst [$pin instance]
        if {![$pin is_top_level_port] && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    set start ""
    foreach pin [lreverse $pins] {
        set name [get_full_name $pin]
        if {[$pin is_top_level_port] && $name ne "clk" || [string match */CLK $name]} {
            set start $name
            break
        }
    }
    set end [get_full_name [$path_end pin]]
    puts $out [format "%9s %3d  %s -> %s" [ps [$path_end slack]] [expr {max(0, [llength $cells] - 2)}] $start $end]
}
close $out

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS_DIR)/timing_${stage}_$::env(SIGNOFF_MODE)_${corner}_paths.rpt
puts "report written to $report"
