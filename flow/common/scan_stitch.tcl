set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN CHAINS
# Flops are cut into equal chains by x, and each chain runs south down the west half of its
# strip and back north up the east half, from scan_in to scan_out on the north edge.
set chains $::env(SCAN_CHAINS)
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] lx ly
        lappend flops [list [$inst getName] [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] $inst]
    }
}
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
if {$total < $chains} {
    utl::error FLW 9410 "scan: $total flops for $chains chains"
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 2 [lrange $strip $half end]]
    set order [concat $down $up]

    # A chain must not end on a synchronizer's first stage.
    for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
        if {![regexp {stage1} [lindex $order $tail 0]]} {
            break
        }
    }
    if {$tail != [llength $order] - 1} {
        set moved [lindex $order $tail]
        set order [linsert [lreplace $order $tail $tail] 0 $moved]
    }

    # Chain input: the port's own net, or the output of its port buffer.
    set source [port_net scan_in\[$chain\]]
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set source [[[$iterm getInst] findITerm Y] getNet]
        }
    }

    set previous $source
    set position 0
    foreach flop $order {
        set inst [lindex $flop 3]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_chain${chain}_$position]
            $output connect $previous
        }
        incr position
    }

    # Chain output: rewire the port buffer, or the port itself, from its tie to the last flop.
    set out_port [$block findBTerm scan_out\[$chain\]]
    set out_net [$out_port getNet]
    set driver {}
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    set stale {}
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set stale [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        # A port driven by a tie has no port buffer, so the chain gets one at the pin.
        set stale $out_net
        $out_port disconnect
        set port_net [odb::dbNet_create $block scan_chain${chain}_out]
        $out_port connect $port_net
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
        set buffer [odb::dbInst_create $block $master scan_out_${chain}_buffer]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        set box [[lindex [$out_port getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }

    # A tie cell left without loads goes.
    if {$stale ne "" && $stale ne "NULL" && [llength [$stale getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$stale getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $stale
        }
    }

    puts $report "chain $chain length [llength $order] scan_in\[$chain\] -> scan_out\[$chain\]"
    foreach flop $order {
        puts $report "  [lindex $flop 0]"
    }
    utl::info FLW 9411 "scan: chain $chain has [llength $order] flops"
}
close $report
