# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M4 and M5 (19 ohm/um
# on M5), which would overstate insertion delay.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# On the tree builder's macro tree the SRAMs load the clock gates' branches and spread the gated
# registers' arrivals by over 100 ps. Their pins are taken off here and get a tree of their own
# once the register tree is built (sram_clock.tcl).
set ::sram_clock_pins {}
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getId] == [$clock_net getId]} {
            lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
}
puts "pre_cts: [llength $::sram_clock_pins] macro clock pins taken off the tree"
