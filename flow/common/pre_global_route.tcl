# CLOCK NET RULES
# Incremental routing during repair stops with a heap underflow (GRT-0183) on clock nets that
# carry the tree's double-spacing rule, so the rule is taken off before global routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "pre_global_route: non-default rule taken off $cleared nets"
