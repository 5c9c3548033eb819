# Spare cell groups, placed and fixed ahead of the design's cells
# Sourced by the power grid stage of both levels, once the rows and taps stand.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Group contents
# The mix follows the last functional ECO at the top (133 cells: 64
# repeaters, 23 and-or gates, 11 inverters, 11 nand, 9 and, 7 or, 5 nor and
# 3 sdfrtp_1) and the usual fixes. And and or gates are made of nand, nor and
# an inverter. The flop is the reset scan flop that the scan swap puts in,
# which also serves as a plain one with RESET_B tied high.
set group_cells {
    sdfrtp_1 mux2_1 buf_8 buf_4 buf_4 buf_2 buf_2 buf_2 inv_4 inv_2 inv_1
    nand2_1 nand2_1 nand3_1 nor2_1 nor2_1 a21oi_1 o21ai_1 a22oi_1 a22oi_1
}

# Spare count
# About 2% of the placed cells. Placement adds the clock tree, port and
# repair buffers and hold cells to the synthesized count, by a factor of 1.2
# in the cluster (16,235 to 19,410 cells) and 1.7 at the top (6,784 to
# 11,493) in the routed runs before the spares. For the cluster that gives
# 0.02 x 16,235 x 1.2 = 390 spare cells, 19 groups of 20, and for the top
# about 230, 11 or 12 groups.
set growth [dict get {pe_cluster 1.2 read_until_filter 1.7} $level]
set design_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr design_cells
}
set group_count [expr {max(1, round(0.02 * $design_cells * $growth / [llength $group_cells]))}]

# Focus area
# A level may name a box, in um, where functional changes are most likely to
# land (spare_focus), and how many of its groups go there on top of the grid
# (spare_focus_groups). The grid then holds that many groups fewer.
set focus_groups [expr {[info exists spare_focus] ? $spare_focus_groups : 0}]
set group_count [expr {max(1, $group_count - $focus_groups)}]

# Rows and keep-outs
# Rows by height, each a list of segments {x0 x1 orientation}. A group keeps
# 10 um from every macro's 20 um halo, blockage, row end and core edge, so
# that no group lands in a channel or in the thin rows beside a macro.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [expr {round(20.0 * $dbu)}]
set clearance [expr {round(10.0 * $dbu)}]

set rows [dict create]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Signal pins keep 40 um free around them for their port buffers and
# pin-side registers.
set pin_room [expr {round(40.0 * $dbu)}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    lappend keep_out [list [expr {[$box xMin] - $pin_room}] [expr {[$box yMin] - $pin_room}] \
        [expr {[$box xMax] + $pin_room}] [expr {[$box yMax] + $pin_room}]]
}

# Sites taken, by row height and site position
# Taps and any other fixed cell hold theirs from the start.
set taken [dict create]
proc take_sites {y x0 x1} {
    for {set x $x0} {$x < $x1} {incr x $::site_width} {
        dict set ::taken $y $x 1
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        take_sites $y [$box xMin] [$box xMax]
    }
}

# A window is clear if every row height across it, with the clearance, has
# one row segment that spans it and no keep-out touches it.
proc window_clear {x0 y0 x1 y1} {
    set x0 [expr {$x0 - $::clearance}]
    set x1 [expr {$x1 + $::clearance}]
    set y0 [expr {$y0 - $::clearance}]
    set y1 [expr {$y1 + $::clearance}]
    foreach box $::keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    set core [$::block getCoreArea]
    set y [expr {[$core yMin] + (($y0 - [$core yMin]) / $::row_height) * $::row_height}]
    if {$y < [$core yMin]} { return 0 }
    for {} {$y < $y1} {incr y $::row_height} {
        if {![dict exists $::rows $y]} { return 0 }
        set spanned 0
        foreach segment [dict get $::rows $y] {
            lassign $segment sx0 sx1
            if {$sx0 <= $x0 && $sx1 >= $x1} { set spanned 1 }
        }
        if {!$spanned} { return 0 }
    }
    return 1
}

# Group window: 60 sites wide and 6 rows high, with the middle row at the
# grid point. The group's 121 sites fill about three of its rows.
set window_sites 60
set window_rows 6
set window_width [expr {$window_sites * $site_width}]
set window_height [expr {$window_rows * $row_height}]

# Share of a box that rows cover
proc row_cover {x0 y0 x1 y1} {
    set covered 0.0
    dict for {y segments} $::rows {
        if {$y < $y0 || $y + $::row_height > $y1} continue
        foreach segment $segments {
            lassign $segment sx0 sx1
            set overlap [expr {min($sx1, $x1) - max($sx0, $x0)}]
            if {$overlap > 0} { set covered [expr {$covered + double($overlap) * $::row_height}] }
        }
    }
    expr {$covered / (double($x1 - $x0) * ($y1 - $y0))}
}

# Grid points, each as the lower-left corner of its window
# The grid is centred on the core, with one more line or column where the
# phase asks for it, which moves it by half a pitch. Each point stands for
# the square of one pitch around it. A square that is at least half rows gets
# a group, in the clear window nearest its point, searched on a 5 um lattice
# within the square. The count then follows the rows' area and not how the
# grid falls against the macros.
proc grid_points {pitch phase} {
    set core [$::block getCoreArea]
    lassign $phase column_shift line_shift
    set columns [expr {int(ceil([$core dx] / $pitch)) + $column_shift}]
    set lines [expr {int(ceil([$core dy] / $pitch)) + $line_shift}]
    set x_first [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
    set y_first [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
    set step [expr {round(5.0 * $::dbu)}]
    set reach_x [expr {int(($pitch - $::window_width) / 2 / $step)}]
    set reach_y [expr {int(($pitch - $::window_height) / 2 / $step)}]
    set moves {}
    for {set i -$reach_x} {$i <= $reach_x} {incr i} {
        for {set j -$reach_y} {$j <= $reach_y} {incr j} {
            lappend moves [list [expr {$i * $i + $j * $j}] [expr {$i * $step}] [expr {$j * $step}]]
        }
    }
    set moves [lsort -integer -index 0 $moves]
    set half [expr {round($pitch / 2)}]
    set points {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($x_first + $column * $pitch)}]
            set y [expr {round($y_first + $line * $pitch)}]
            if {[row_cover [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] < 0.5} continue
            foreach move $moves {
                lassign $move - dx dy
                set x0 [expr {[$core xMin] + (($x + $dx - $::window_width / 2 - [$core xMin]) / $::site_width) * $::site_width}]
                set y0 [expr {[$core yMin] + (($y + $dy - $::window_height / 2 - [$core yMin]) / $::row_height) * $::row_height}]
                if {[window_clear $x0 $y0 [expr {$x0 + $::window_width}] [expr {$y0 + $::window_height}]]} {
                    lappend points [list $x0 $y0]
                    break
                }
            }
        }
    }
    return $points
}

# Pitch
# A square grid over the rows' area gives each group sqrt(area / groups),
# about 140 um in the cluster (373,600 um2 of rows, 19 groups). Pitches down
# to 80% of that are tried in 1% steps, each in four phases, and the grid
# that holds the planned groups most closely is taken, the widest first.
set widest [expr {sqrt($row_area / $group_count) * $dbu}]
set best ""
for {set step 0} {$step <= 20} {incr step} {
    set pitch [expr {$widest * (1.0 - 0.01 * $step)}]
    foreach phase {{0 0} {1 0} {0 1} {1 1}} {
        set candidate [grid_points $pitch $phase]
        set miss [expr {abs([llength $candidate] - $group_count)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $pitch $phase $candidate]
        }
    }
    if {[lindex $best 0] == 0} break
}
lassign $best - pitch phase points
puts [format "spare cells: %d design cells, %d groups planned, %.0f um2 of rows, pitch %.1f um, phase %s, %d groups placed" \
    $design_cells $group_count $row_area [expr {$pitch / $dbu}] $phase [llength $points]]

# Focus groups, each in the clear window of the focus box farthest from every
# group already placed, searched on a 5 um lattice
if {$focus_groups} {
    set core [$block getCoreArea]
    lassign [lmap value $spare_focus { expr {round($value * $dbu)} }] fx0 fy0 fx1 fy1
    set step [expr {round(5.0 * $dbu)}]
    for {set added 0} {$added < $focus_groups} {incr added} {
        set chosen ""
        for {set x $fx0} {$x + $window_width <= $fx1} {incr x $step} {
            for {set y $fy0} {$y + $window_height <= $fy1} {incr y $step} {
                set x0 [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
                set y0 [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
                set nearest 1e18
                foreach point $points {
                    lassign $point px py
                    set nearest [expr {min($nearest, hypot($px - $x0, $py - $y0))}]
                }
                if {$nearest < 2 * $window_width} continue
                if {$chosen ne "" && $nearest <= [lindex $chosen 0]} continue
                if {![window_clear $x0 $y0 [expr {$x0 + $window_width}] [expr {$y0 + $window_height}]]} continue
                set chosen [list $nearest $x0 $y0]
            }
        }
        if {$chosen eq ""} { error "spare cells: no clear window for a focus group in $spare_focus" }
        lappend points [lrange $chosen 1 2]
    }
    puts [format "spare cells: %d focus groups in %.1f %.1f %.1f %.1f" $focus_groups {*}$spare_focus]
}

# First free run of sites in a row of the window, or ""
proc free_run {y x0 x1 sites} {
    set run 0
    for {set x $x0} {$x < $x1} {incr x $::site_width} {
        if {[dict exists $::taken $y $x]} {
            set run 0
        } else {
            incr run
            if {$run == $sites} { return [expr {$x - ($sites - 1) * $::site_width}] }
        }
    }
    return ""
}

proc row_orient {y x} {
    foreach segment [dict get $::rows $y] {
        lassign $segment x0 x1 orient
        if {$x >= $x0 && $x < $x1} { return $orient }
    }
    error "no row at $x $y"
}

proc place_cell {inst x y} {
    $inst setOrient [row_orient $y $x]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set width [[$inst getMaster] getWidth]
    take_sites $y $x [expr {$x + $width}]
}

# Groups
# Each group has its own tie cell, whose LO output holds every input of the
# group, and the outputs stay open. The flop's CLK, RESET_B and scan pins are
# tied low too, so it is no sink of the clock tree and no member of a scan
# chain. An ECO that takes it cuts CLK from the tie net and joins it to the
# nearest leaf net of the tree. The tie cell keeps a free site on either
# side, since conb_1 beside some cells breaks npc.2. The other cells go in by
# width, the widest first, each to the nearest row of the window with room.
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set row_order {}
for {set step 0} {$step < $window_rows} {incr step} {
    lappend row_order [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2)}]
}
set order {}
set index 0
foreach name $group_cells {
    set master [$db findMaster sky130_fd_sc_hd__$name]
    lappend order [list [$master getWidth] $index $master]
    incr index
}
set order [lsort -integer -decreasing -index 0 $order]

set spares 0
set group 0
foreach point $points {
    lassign $point x0 y0
    set x1 [expr {$x0 + $window_width}]
    set middle [expr {$y0 + ($window_rows / 2) * $row_height}]
    set prefix [format "spare_%02d" $group]

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm LO] connect $low
    set tie_sites [expr {[$tie_master getWidth] / $site_width + 2}]
    set x [free_run $middle [expr {$x0 + ($window_sites / 2 - 2) * $site_width}] $x1 $tie_sites]
    if {$x eq ""} { error "$prefix: no room for the tie cell in its window" }
    place_cell $tie [expr {$x + $site_width}] $middle
    take_sites $middle $x [expr {$x + $tie_sites * $site_width}]

    foreach cell $order {
        lassign $cell width index master
        set inst [odb::dbInst_create $block $master [format "%s_%02d" $prefix $index]]
        set sites [expr {$width / $site_width}]
        set placed 0
        foreach offset $row_order {
            set y [expr {$middle + $offset * $row_height}]
            set x [free_run $y $x0 $x1 $sites]
            if {$x ne ""} {
                place_cell $inst $x $y
                set placed 1
                break
            }
        }
        if {!$placed} { error "$prefix: no room for [$master getName] in its window" }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        $inst setDoNotTouch 1
        incr spares
    }
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    incr spares
    incr group
}
global_connect
puts "spare cells: $spares placed in $group groups, tie cells included"
