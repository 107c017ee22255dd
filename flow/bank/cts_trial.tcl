# Clock tree options of the bank, tried on its placed database: the tree is built with the
# options in TRIAL_ARGS, without timing repair, and the registers' clock arrivals are printed
# at both corners from placement estimates. It writes nothing. Run by `make cts-trial-bank
# TRIAL_ARGS='...'` (runs/clock-latency-trial.rst lists the options tried).
source flow/platform.tcl
source flow/bank/clock_report.tcl
read_db build/texture_bank/place/place.odb
read_corner_libs {slow fast}
set sdc constraints/texture_bank.func.sdc
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5

set options $::env(TRIAL_ARGS)
if {$options eq ""} { error "cts trial: TRIAL_ARGS is empty" }
puts "trial: clock_tree_synthesis $options"
clock_tree_synthesis {*}$options

set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
    set times [dict values [register_arrivals $corner]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "trial: %s corner, %d registers, mean %.1f ps, %.1f to %.1f ps" $corner \
        [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} { incr buffers }
}
puts "trial: $buffers clock buffers"
