source flow/platform.tcl
read_platform_lefs
read_def build/texture_bank/place/place.def

# The supply straps and rails would hide the placement, so only cells, macros and pins are drawn.
save_image -width 640 \
    -display_option [list Nets/Power false] \
    -display_option [list Nets/Ground false] \
    doc/images/texture_bank_placed.png
