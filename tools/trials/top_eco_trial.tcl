# Trial only, not a stage of the flow: one routed-timing repair of the top's routed layout,
# run in the build folder of the clock latency trial (runs/clock-latency-trial.rst), as the
# bank's ECO hook does it. It prints the slacks before and after and writes the result to
# build/trials/top_eco.odb. Run from the project's root with the layout tool (tools.mk's
# ROUTER) and BANK_LIB set as for the top's stages.
source flow/platform.tcl
source flow/bank/clock_report.tcl
source flow/top/views.tcl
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
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}
remove_fillers
extract_parasitics -for_timing -ext_model_file $rules
foreach c {slow fast} { puts "trial: start $c setup [worst_slack -max -corner $c] hold [worst_slack -min -corner $c]" }
repair_routed_timing -setup_margin 5 -hold_margin 8 -extract_args [list -ext_model_file $rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64}
puts "trial: violations [detailed_route_num_drvs]"
extract_parasitics -for_timing -ext_model_file $rules
foreach c {slow fast} { puts "trial: end $c setup [worst_slack -max -corner $c] hold [worst_slack -min -corner $c]" }
puts "trial: cells [llength [$block getInsts]]"
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
file mkdir build/trials
write_db build/trials/top_eco.odb
