# Top power grid: met1 rails, met4 and met5 straps, VDDA on its own met5
source flow/common.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set readout [$block findInst u_readout]
set readout_box [$readout getBBox]
set halo 20.0

# Supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1|VDD)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1|VSS)$} -ground
add_global_connection -net VDDA -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -power VDD -ground VSS -secondary_power VDDA

# Strap positions
# met4 pairs at the pitch of the readout macro's supply stubs on its south
# edge, so that one pair of every four lands on a stub (VPWR) and the ground
# rail beside it. met5 pairs run east to west over the whole die but leave a
# band over the lower cluster row free for the raw bus, and stop 40 um short
# of the north edge, where VDDA runs.
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set stub_pitch 200.0
set readout_x [expr {double([$readout_box xMin]) / $dbu}]
set met4_pitch 100.0
set met4_offset [expr {fmod($readout_x + $stub_pitch - $core_x, $met4_pitch)}]
set raw_band_bottom 220.0
set raw_band_top 480.0
set met5_pitch 60.0

define_pdn_grid -name core -starts_with POWER -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 5.0 -spacing 5.0 -pitch $met4_pitch -offset $met4_offset \
    -nets {VDD VSS}
add_pdn_stripe -grid core -layer met5 -width 5.0 -spacing 5.0 -pitch $met5_pitch -offset 20.0 \
    -nets {VDD VSS} -number_of_straps [expr {int(($raw_band_bottom - 20.0 - $core_y) / $met5_pitch)}] -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 5.0 -spacing 5.0 -pitch $met5_pitch \
    -offset [expr {$raw_band_top - $core_y}] -nets {VDD VSS} -extend_to_boundary \
    -number_of_straps [expr {int(([[$block getDieArea] yMax] / $dbu - 40.0 - $raw_band_top) / $met5_pitch)}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Clusters and SRAMs
# Their met4 supply pins meet the met5 straps that cross them.
define_pdn_grid -macro -name blocks -cells {pe_cluster sky130_sram_.*} -halo 0 -grid_over_boundary
add_pdn_connect -grid blocks -layers {met4 met5}

pdngen

# Top metal of a grid shape, for wires and vias alike
proc strap_layer {box} {
    if {![$box isVia]} { return [[$box getTechLayer] getName] }
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [[$via getTopLayer] getName]
}

# Keep-out over the readout macro
# The macro and its halo carry no top wire, so every strap and via of the
# digital grid there is cut back to the halo's edge.
set keep_out [odb::Rect]
$keep_out init [expr {[$readout_box xMin] - round($halo * $dbu)}] [expr {[$readout_box yMin] - round($halo * $dbu)}] \
    [expr {[$readout_box xMax] + round($halo * $dbu)}] [expr {[$readout_box yMax] + round($halo * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![[$box getBox] overlaps $keep_out] || [strap_layer $box] ni {met4 met5}} continue
            set layer [$box getTechLayer]
            set pieces {}
            if {$layer ne "NULL" && ![$box isVia]} {
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    if {[$box xMin] < [$keep_out xMin]} { lappend pieces [list [$box xMin] [$box yMin] [$keep_out xMin] [$box yMax]] }
                    if {[$box xMax] > [$keep_out xMax]} { lappend pieces [list [$keep_out xMax] [$box yMin] [$box xMax] [$box yMax]] }
                } else {
                    if {[$box yMin] < [$keep_out yMin]} { lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$keep_out yMin]] }
                }
            }
            foreach piece $pieces {
                odb::dbSBox_create $wire $layer {*}$piece STRIPE
            }
            odb::dbSBox_destroy $box
        }
    }
}

# Straps off the SRAMs' pins
# The SRAMs take their supply from met5 alone, and a met4 strap that ends at
# an SRAM's edge sits over the met4 signal pins there (wmask0[1] of the spill)
# and hems them in. Those ends are cut back 5 um.
set clearance [expr {round(5.0 * $dbu)}]
set srams {}
foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} { lappend srams [$inst getBBox] }
}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[strap_layer $box] ne "met4"} continue
            set y0 [$box yMin]
            set y1 [$box yMax]
            foreach sram $srams {
                if {[$box xMax] <= [$sram xMin] || [$box xMin] >= [$sram xMax]} continue
                if {$y1 > [$sram yMin] - $clearance && $y1 <= [$sram yMin]} { set y1 [expr {[$sram yMin] - $clearance}] }
                if {$y0 < [$sram yMax] + $clearance && $y0 >= [$sram yMax]} { set y0 [expr {[$sram yMax] + $clearance}] }
            }
            if {$y0 == [$box yMin] && $y1 == [$box yMax]} continue
            if {![$box isVia] && $y1 > $y0} {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1 STRIPE
            }
            odb::dbSBox_destroy $box
        }
    }
}

# Supply pins cut back with their straps
# The strap ends that are pins run up to the macro's outline, past the
# keep-out, and a pin without metal under it is a routing fault.
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set pieces {}
            set cut 0
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set x0 [$box xMin]
                set x1 [$box xMax]
                if {![[$box getBox] overlaps $keep_out]} {
                    lappend pieces [list $x0 [$box yMin] $x1 [$box yMax]]
                    continue
                }
                set cut 1
                if {$x0 < [$keep_out xMin]} { lappend pieces [list $x0 [$box yMin] [$keep_out xMin] [$box yMax]] }
                if {$x1 > [$keep_out xMax]} { lappend pieces [list [$keep_out xMax] [$box yMin] $x1 [$box yMax]] }
            }
            if {!$cut} continue
            odb::dbBPin_destroy $bpin
            foreach piece $pieces {
                set new_pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $new_pin $layer {*}$piece
                $new_pin setPlacementStatus FIRM
            }
        }
    }
}

# Readout macro supply
# The met4 straps that end at or just below the halo under a VPWR stub or the
# ground rail beside it are carried on across the halo to the macro's south edge.
set met4 [[[ord::get_db] getTech] findLayer met4]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pins {}
    foreach iterm [$readout getITerms] {
        if {[$iterm getNet] ne $net} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $met4 || [$box yMin] > 0} continue
                lappend pins [expr {[$readout_box xMin] + [$box xMin]}] [expr {[$readout_box xMin] + [$box xMax]}]
            }
        }
    }
    set joined 0
    set extension [odb::dbSWire_create $net ROUTED]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $met4 || [$box isVia]} continue
            if {[$box yMax] > [$keep_out yMin] || [$box yMax] < [$keep_out yMin] - 40 * $dbu} continue
            foreach {left right} $pins {
                if {[$box xMin] >= $left && [$box xMax] <= $right} {
                    odb::dbSBox_create $extension $met4 [$box xMin] [$box yMax] [$box xMax] [expr {[$readout_box yMin] + 5 * $dbu}] STRIPE
                    incr joined
                }
            }
        }
    }
    puts "$net_name: $joined strap(s) joined to the readout macro"
}

# VDDA
# Its own met5 strap along the north edge, above the digital straps, from
# the north-edge supply pins to the macro's VDDA pins on its west and east.
set met5 [[[ord::get_db] getTech] findLayer met5]
set vdda [$block findNet VDDA]
$vdda setSpecial
set vdda_wire [odb::dbSWire_create $vdda ROUTED]
set die_top [[$block getDieArea] yMax]
set vdda_pins {}
foreach iterm [$readout getITerms] {
    if {[$iterm getNet] ne $vdda} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend vdda_pins [list [expr {[$readout_box xMin] + [$box xMin]}] [expr {[$readout_box yMin] + [$box yMin]}] \
                [expr {[$readout_box xMin] + [$box xMax]}] [expr {[$readout_box yMin] + [$box yMax]}]]
        }
    }
}
foreach pin $vdda_pins side {west east} {
    lassign $pin x0 y0 x1 y1
    if {$side eq "west"} {
        set strap [list [expr {$x0 - round(($halo + 20.0) * $dbu)}] $y0 $x1 $y1]
    } else {
        set strap [list $x0 $y0 [expr {$x1 + round(($halo + 20.0) * $dbu)}] $y1]
    }
    odb::dbSBox_create $vdda_wire $met5 {*}$strap STRIPE
    set feed [expr {$side eq "west" ? [lindex $strap 0] : [lindex $strap 2] - 10 * $dbu}]
    set bterm [odb::dbBTerm_create $vdda "VDDA_$side"]
    $bterm setSigType POWER
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $met5 $feed [expr {$die_top - 10 * $dbu}] [expr {$feed + 10 * $dbu}] $die_top
    $bpin setPlacementStatus FIRM
    odb::dbSBox_create $vdda_wire $met5 $feed $y0 [expr {$feed + 10 * $dbu}] $die_top STRIPE
}

check_power_grid -net VDD
check_power_grid -net VSS

# Spare cells
# Two groups more go where the decision, result queue, control unit and
# register port are placed, since the register map and the status logic are
# where functional changes have landed. The box is that of their placement
# region.
set spare_core [$block getCoreArea]
set spare_cluster [[$block findInst u_cluster3] getBBox]
set spare_upper [[$block findInst u_cluster0] getBBox]
set spare_channel_middle [expr {([$spare_cluster yMax] + [$spare_upper yMin]) / 2.0 / $dbu}]
set spare_focus [list [expr {[$spare_core xMin] / double($dbu) + 80.0}] [expr {[$spare_core yMin] / double($dbu)}] \
    [expr {[$spare_cluster xMin] / double($dbu) - 20.0}] [expr {$spare_channel_middle - 270.0}]]
set spare_focus_groups 2
source flow/spare_cells.tcl

save_stage pdn
