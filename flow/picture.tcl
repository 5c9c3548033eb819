# Layout picture of a placed level from its DEF
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Taps and the supply grid hide the placement, so both are left out.
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {{Instances/Physical/Welltap} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE_PNG)
