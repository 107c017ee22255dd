source flow/platform.tcl
source flow/bank/clock_report.tcl
source flow/bank/congestion.tcl

# DESIGN
read_db build/texture_bank/cts/cts.odb
read_corner_libs {slow fast}
set ::clock_tree_built 1
read_sdc constraints/texture_bank.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# A hook of the layout tool may price estimated wires by the extraction rules.
if {[file exists tools/hooks/estimates.tcl]} { source tools/hooks/estimates.tcl }
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set block [ord::get_db_block]

# GLOBAL ROUTE
# The bank owns M1 to M5, and the top crosses it on M6 and M7. Clock trunks stay on M4 and M5.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
file mkdir build/texture_bank/reports
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file build/texture_bank/reports/global_route.congestion.rpt
report_band_congestion global_route

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
write_stage_report global_route_before_repair
repair_design
if {[file exists tools/hooks/bank_repair_settings.tcl]} { source tools/hooks/bank_repair_settings.tcl }
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental -allow_congestion \
    -congestion_report_file build/texture_bank/reports/global_route.congestion.rpt
report_band_congestion global_route_repaired

# ANTENNAS
# The kit's technology LEF has no antenna rules and its libraries no diode, so the check
# is run and there is nothing to repair.
check_antennas

# CHECKPOINT
estimate_parasitics -global_routing
file mkdir build/texture_bank/global_route
write_db build/texture_bank/global_route/global_route.odb
write_def build/texture_bank/global_route/global_route.def
write_guides build/texture_bank/global_route/global_route.guide
write_stage_report global_route
report_clock_arrivals global_route
