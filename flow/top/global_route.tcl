source flow/platform.tcl
source flow/bank/clock_report.tcl
source flow/top/views.tcl
source flow/top/clock_trunk.tcl

# DESIGN
read_db build/texture_cache/cts/cts.odb
read_corner_libs {slow fast}
read_bank_libs {slow fast}
set ::clock_tree_built 1
read_sdc constraints/texture_cache.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layer M5
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}

# GLOBAL ROUTE
# The banks own M1 to M5 over their area, so the spine's buses cross them on M6 and M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
file mkdir build/texture_cache/reports build/texture_cache/global_route
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file build/texture_cache/reports/global_route.congestion.rpt

# REPAIR ON GLOBAL ROUTES
# No design repair here: on the routed estimates it took 29,000 nets that cross the banks on
# M6 and M7 as needing sharper edges, and put in 93,000 buffers for 33 slew and 16 load
# misses. The scan enable is held low for setup repair and freed for hold, as in the clock
# tree stage.
estimate_parasitics -global_routing
write_stage_report global_route_before_repair
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental -allow_congestion \
    -congestion_report_file build/texture_cache/reports/global_route.congestion.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules and its libraries no diode.
check_antennas

# CHECKPOINT
estimate_parasitics -global_routing
write_db build/texture_cache/global_route/global_route.odb
write_def build/texture_cache/global_route/global_route.def
write_guides build/texture_cache/global_route/global_route.guide
write_stage_report global_route
report_clock_arrivals global_route
report_bank_balance global_route
