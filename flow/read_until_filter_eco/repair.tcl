# Functional ECO, step 4: repair the new nets on their extracted wires
source flow/common.tcl
set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]

# Extracted wires at the slow corner
# The new nets detour round the held wiring, so their slew can only be
# judged once they are routed.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
extract_parasitics -ext_model_file $rules.max.calibre
write_spef $build/repair_ss_100C_1v60.spef
read_spef $build/repair_ss_100C_1v60.spef

# Only the ECO's own cells and nets may change, as in the placement step
set new_cells [dict create]
foreach name [split [string trim [exec cat $build/place.cells]] "\n"] { dict set new_cells $name 1 }
set free_nets [dict create]
foreach name [dict keys $new_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set free_nets [[$iterm getNet] getName] 1 }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $free_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}
set masters_before [eco_masters]
repair_design -slew_margin 20 -cap_margin 10
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_cells { $inst setDoNotTouch 0 }

eco_lock_placement
foreach inst [$block getInsts] {
    if {![dict exists $masters_before [$inst getName]]} { $inst setPlacementStatus PLACED }
}
detailed_placement
eco_unlock_placement
check_placement -verbose

# Cells that repair added or resized, and the nets on their pins
set cells [split [string trim [exec cat $build/place.cells]] "\n"]
set names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} continue
    if {![dict exists $new_cells $name]} { lappend cells $name }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
    }
}
set out [open $build/repair.cells w]
puts $out [join $cells "\n"]
close $out
set out [open $build/repair.nets w]
puts $out [join [lsort -unique $names] "\n"]
close $out
puts "eco: [llength [lsort -unique $names]] net(s) to route again after repair"
eco_report_changes $masters_before $build/repair.changes.rpt
save_stage repair
