# ============================================================================
# placed_image.tcl : picture of a placed DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# Supply straps hide the cells at this scale
save_image -width $::env(WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Regions true} -display_option {Misc/Instances/Names false} \
    $::env(IMAGE)
