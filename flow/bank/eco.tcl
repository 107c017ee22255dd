source flow/platform.tcl
source flow/bank/clock_report.tcl

# DESIGN
read_db build/texture_bank/final/texture_bank.odb
read_corner_libs {slow fast}
set ::clock_tree_built 1
read_sdc constraints/texture_bank.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# MARGINS
# The top's flat timing reads block hold 4 to 6 ps worse than the block alone, and sign-off
# read the routed bank's worst hold 0.7 ps below this extraction, so hold is aimed at 11 ps
# to leave about 10 at sign-off. Setup is aimed at 11 ps at the slow corner, because sign-off
# has read the bank's setup from 0.2 to 5.0 ps above this extraction, and flat timing needs
# 9 ps at sign-off.
set setup_margin 11
set hold_margin 11
set route_args {-bottom_routing_layer M2 -top_routing_layer M5 -droute_end_iter 64}

source flow/eco.tcl
