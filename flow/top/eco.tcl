source flow/platform.tcl
source flow/bank/clock_report.tcl
source flow/top/views.tcl
source flow/top/clock_trunk.tcl

# DESIGN
read_db build/texture_cache/final/texture_cache.odb
read_corner_libs {slow fast}
read_bank_libs {slow fast}
set ::clock_tree_built 1
read_sdc constraints/texture_cache.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# MARGINS
# Sign-off reads the routed top worse than the flow's own extraction: on top run 9 setup by
# 14.0 ps (+12.9 against -1.1 ps) and hold by 13.0 ps at the fast corner (+12.0 against
# -1.0 ps, a bank station's request into its bank). Setup is aimed at 20 ps at the slow
# corner and hold at 18 ps at the fast corner.
set setup_margin 20
set hold_margin 18

# Bank input pins under 26 ps of hold after the repair get a buffer each, where their setup
# slack is over 60 ps. Sign-off read those pins up to 20.3 ps worse than the flow on run 13
# (u_bank2/req_addr[16], +18.4 against -1.9 ps), past the repair's margin.
set pin_hold_master texture_bank
set pin_hold_buffer BUFx2_ASAP7_75t_L
set pin_hold_margin 26
set pin_hold_setup 60

# Sign-off read top run 14 5.4 ps worse in hold than the flow at a station's scan input, and
# 0.42 ns of slew on the scan enable's branch to the hub's return gates. On the bank with the
# SRAM clocks fed higher up its tree (top run 17) sign-off read a hub scan input 8.1 ps
# worse than the flow (-0.055 ps at u_hub.g_l2req_buffer[0].g_place[1].payload_q[7]/SI),
# so the end margin is 12 ps.
set end_hold_margin 12
set free_ports {scan_en}
set route_args {-bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64}

# Repair on the denser grid of run 21 left 37.0% of the top's cells SLVT, against at most 35%,
# 43% of them slew repeaters. The share is brought to 32% from the cells with the most
# setup slack, each keeping 60 ps.
set vt_share_goal 32
set vt_keep_slack 60

source flow/eco.tcl
report_bank_balance eco
