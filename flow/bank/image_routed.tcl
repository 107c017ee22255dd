source flow/platform.tcl
read_platform_lefs
read_def build/texture_bank/eco/texture_bank.def

# Signal and clock wires over the cells. Fill and the supply grid are left out, since they
# would cover the routing.
save_image -width 640 \
    -display_option [list Nets/Power false] \
    -display_option [list Nets/Ground false] \
    -display_option [list {Instances/Physical/Fill cell} false] \
    doc/images/texture_bank_routed.png
