# Raw bus crossings on met5
# Each stage B input driven from the west end of the lower cluster row is
# held to met5 and to the straight length from its driver with 150 um for
# the ends. The routers and repair keep to it only in the session that asks.
# With frozen set, repair also leaves the nets alone; antenna repair needs
# them free.
proc hold_raw_crossings {{frozen 0}} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set row_west [[[$block findInst u_cluster3] getBBox] xMin]
    set row_east [[[$block findInst u_cluster2] getBBox] xMax]
    set nets {}
    set longest 0
    foreach inst [$block getInsts] {
        if {![string match u_raw_stage_b.* [$inst getName]] || [$inst findITerm D] eq "NULL"} continue
        # Antenna repair may have put a buffer in front of the D pin
        set net [[$inst findITerm D] getNet]
        for {set step 0} {$step < 3} {incr step} {
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "NULL"} break
            set driver_x [lindex [$driver getLocation] 0]
            if {$driver_x < $row_west} {
                lappend nets [$net getName]
                set longest [expr {max($longest, $row_east - $driver_x)}]
                break
            }
            set net [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
        }
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] != 72} { error "raw bus crossings: [llength $nets] nets found, 72 expected" }
    keep_net_route $nets met5 [expr {double($longest) / $dbu + 150.0}]

    foreach net $nets {
        [$block findNet $net] setDoNotTouch $frozen
    }
    puts "raw bus crossings held to met5: [llength $nets]"
}
