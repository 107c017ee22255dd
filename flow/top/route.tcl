source flow/platform.tcl
source flow/bank/clock_report.tcl
source flow/top/views.tcl
source flow/top/clock_trunk.tcl

# DESIGN
read_db build/texture_cache/global_route/global_route.odb
read_corner_libs {slow fast}
read_bank_libs {slow fast}
set ::clock_tree_built 1
read_sdc constraints/texture_cache.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
set block [ord::get_db_block]

# ENTRY CONDITIONS
# Detailed routing starts only from a global route without overflow and with timing within
# reach of an ECO. The overflow is the total of the last congestion table in the global
# route's log.
set overflow ""
set handle [open build/texture_cache/global_route/global_route.log]
foreach line [split [read $handle] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} { set overflow $total }
}
close $handle
if {$overflow eq ""} { error "route: no congestion table in the global route's log" }

estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: global route overflow %d, setup %.1f ps, hold %.1f ps" $overflow $setup $hold]
set ready [expr {$overflow == 0 && $setup >= -20.0 && $hold >= -10.0}]

# A layout that is not ready is routed only on request, with a time limit in seconds, to
# see the violations and to carry the later stages. Its report keeps the overflow.
set limit {}
if {!$ready} {
    if {![info exists ::env(ROUTE_DESPITE_OVERFLOW)] || $::env(ROUTE_DESPITE_OVERFLOW) eq ""} {
        error "route: the global route is not ready for detailed routing (overflow $overflow)"
    }
    set limit [list -droute_time_limit $::env(ROUTE_DESPITE_OVERFLOW)]
    puts "route: routed despite the global route, within $::env(ROUTE_DESPITE_OVERFLOW) s"
}

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 {*}$limit \
    -output_drc build/texture_cache/reports/route.drc.rpt

set violations [detailed_route_num_drvs]

# FILL
# Plain fillers only, placed after routing. Decap cells carry M1 that can meet the routed wires.
# Each Vt has its own fillers, because a gap must match the implant of the cells beside it.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKS
drt::check_drc -output_file build/texture_cache/reports/route.check_drc.rpt
check_antennas

# CHECKPOINT
# The database and DEF are written before extraction, which drops the router's patches.
file mkdir build/texture_cache/final
write_db build/texture_cache/final/texture_cache.odb
write_def build/texture_cache/final/texture_cache.def
write_verilog build/texture_cache/final/texture_cache.v

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_stage_report route
set report [open build/texture_cache/reports/route.rpt a]
puts $report "overflow          $overflow"
puts $report "router_violations $violations"
puts $report "unrouted_nets     $unrouted"
close $report
report_clock_arrivals route
report_bank_balance route
