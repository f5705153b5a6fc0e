# SLVT CONE
# The combinational fan-in of the registers that match SLVT_CONE_TO goes to SLVT, found by a walk
# back from their data pins that stops at registers and ports. Synthesis and repair see SLVT as
# dont_use, so each stage that may resize the cone calls this again. Hold buffers (hold*) stay
# LVT, since a faster copy would only eat the hold margin they were put in for.
proc slvt_cone_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set pattern $::env(SLVT_CONE_TO)

    # Data pins of the cone's end registers
    set queue {}
    set ends 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        incr ends
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
                lappend queue $iterm
            }
        }
    }
    if {$ends == 0} {
        utl::error FLW 9501 "slvt cone: no register matches $pattern"
    }

    # Walk back through combinational cells
    set seen [dict create]
    set cone {}
    while {[llength $queue] > 0} {
        set iterm [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [string match hold* $name]
                || [string match TIE* [$master getName]]} {
                continue
            }
            lappend cone $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue $input
                }
            }
        }
    }

    # Swap to the SLVT twin
    set swapped 0
    set kept 0
    foreach inst $cone {
        set master_name [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_SL $master_name]} {
            incr kept
            continue
        }
        if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin_name]} {
            continue
        }
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            utl::error FLW 9502 "slvt cone: no $twin_name for [$inst getName]"
        }
        $inst swapMaster $twin
        incr swapped
    }
    puts "slvt cone: $ends registers, [llength $cone] cells in their fan-in, $swapped swapped to SLVT, $kept already SLVT"
}

if {[info exists ::env(SLVT_CONE_TO)] && $::env(SLVT_CONE_TO) ne ""} {
    slvt_cone_swap
}
