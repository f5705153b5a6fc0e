# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M4 and above.
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# The partitions' registers sit behind their own trees, so their clock pins must lead the top's
# registers by that insertion delay. The tree builder would balance the pins with the registers,
# so they are taken off here and get a branch of their own after the tree (clock_balance.tcl).
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {acl_slice acl_frontend}} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend ::partition_clock_pins [$inst getName]
    $iterm disconnect
}
puts "pre_cts: [llength $::partition_clock_pins] partition clock pins taken off the tree"
