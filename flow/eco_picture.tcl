# Picture of the ECO'd top around its changes, and the places of its new cells
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Places of the new cells, in microns, for the marks drawn over the picture
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set marks [open $::env(PICTURE_MARKS) w]
foreach name [split [string trim [exec cat $::env(PICTURE_CELLS)]] "\n"] {
    set box [[$block findInst $name] getBBox]
    puts $marks "[expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
}
close $marks

# The area of the changes
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {{Instances/Physical/Welltap} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE_PNG)
