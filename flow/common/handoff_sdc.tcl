# CONSTRAINTS OF ONE MODE AT ONE CORNER
# The port budgets refer to the register nearest the mean clock arrival, which the SDC finds by
# timing the routed layout, so the constraints are read and written out as sign-off times them:
# one corner a session, with the extracted parasitics and the clocks propagated.
set corner $::env(HANDOFF_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# write_sdc gives values in the Liberty units, as the project's own SDC files are written.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
set file [open $::env(HANDOFF_SDC) w]
puts $file "# UNITS ps and fF"
puts -nonewline $file $text
close $file
