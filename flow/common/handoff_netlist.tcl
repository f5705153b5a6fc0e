# NETLIST AND PARASITICS
source $::env(SCRIPTS_DIR)/util.tcl

# Liberty tells the logic cells from fill, taps and decap, which the netlist leaves out.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_VERILOG)

# The kit's extraction rules hold one model, so there is one extraction corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
