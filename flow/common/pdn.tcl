# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# STANDARD CELL GRID
# The M5 straps are the partition's supply pins, which the top reaches from above. Their pitch
# and offset are shared with pins.tcl, which keeps signal pins off them. The core has no M4
# straps: an M4 strap runs parallel to the M2 followpins and blocks the M2 to M5 via stacks of
# the five rails beside it (PDN-0178), so M4 carries only the macros' own supply bars.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M5}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {1.2}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}

# SRAM GRID
# The macros' supply pins are M4 bars across their full width. The core's M5 straps run on
# over the macros, and this grid drops vias from them onto every bar.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
        lappend sram_masters [$master getName]
    }
}
if {[llength $sram_masters] > 0} {
    define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells $sram_masters \
        -halo {0.5 0.5 0.5 0.5}
    add_pdn_connect -grid {sram} -layers {M4 M5}
}
