# PARTITION VIEWS
# One corner a session (VIEW_CORNER slow or fast): with both loaded, the fast view gets the slow
# clock-to-output, which hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
set stage $::env(VIEW_STAGE)
set stage_number [string index $stage 0]
read_db $::env(RESULTS_DIR)/$stage.odb

# The SDC skips its driving cells when VIEW_CORNER is set.
set ::clock_tree_built [expr {$stage_number >= 4}]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$stage_number >= 6} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}
if {$stage_number >= 4} {
    set_propagated_clock [all_clocks]
}

# write_timing_model counts the source latency into the model.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_LIB)

# PIN LIMITS
# The SDC's port contract goes into the view as pin limits, so that the top's repair buffers its
# nets to them and sign-off holds the partition pins to them: a max_transition on every data
# input and a max_capacitance on every output.
set channel [open $::env(VIEW_LIB)]
set text [read $channel]
close $channel
set inputs [regsub -all {(pin\("(?!(?:clk|VDD|VSS)"\))[^"]+"\) \{\n(\s+)direction : input;\n)} $text \
    "\\1\\2max_transition : $::acl_input_slew;\n" text]
set outputs [regsub -all {(pin\("[^"]+"\) \{\n(\s+)direction : output;\n)} $text \
    "\\1\\2max_capacitance : $::acl_output_load;\n" text]
if {$inputs == 0 || $outputs == 0} {
    utl::error FLW 9430 "write_views: no pin limits written ($inputs inputs, $outputs outputs)"
}
set channel [open $::env(VIEW_LIB) w]
puts -nonewline $channel $text
close $channel
puts "write_views: max_transition $::acl_input_slew ps on $inputs inputs, max_capacitance $::acl_output_load fF on $outputs outputs"
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
