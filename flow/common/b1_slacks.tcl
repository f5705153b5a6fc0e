# NET SLACKS FOR A B1 CHANGE
# Worst setup slack at the slow corner of every net's driver, on the routed A0 database extracted
# again, for scripts/b1_eco_plan.py: a net that a change loads must keep margin.
# Writes B1_SLACK_OUT, a line per net ('slack NET PS'), and 'end'.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_eco_in.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(B1_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Extraction alone leaves the timer without wires, and every slack was then read without them (the
# rst_sync tree read 188 ps where sign-off reads 32 ps, K11), so the parasitics go through a SPEF.
write_spef $::env(B1_SLACK_OUT).spef
read_spef $::env(B1_SLACK_OUT).spef
set_propagated_clock [all_clocks]

set out [open $::env(B1_SLACK_OUT).tmp w]
set count 0
foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || abs($slack) > 1e6} {
            continue
        }
        puts $out "slack [get_full_name $net] [format %.1f $slack]"
        incr count
    }
}
puts $out "end"
close $out
file rename -force $::env(B1_SLACK_OUT).tmp $::env(B1_SLACK_OUT)
puts "b1_slacks: $count driven nets"
