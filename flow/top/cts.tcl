source flow/platform.tcl
source flow/bank/clock_report.tcl
source flow/top/views.tcl
source flow/top/clock_trunk.tcl

# DESIGN
read_db build/texture_cache/place/place.odb
read_corner_libs {slow fast}
read_bank_libs {slow fast}
set sdc constraints/texture_cache.func.sdc
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layer M5
# A hook of the layout tool may price estimated wires by the extraction rules.
if {[file exists tools/hooks/estimates.tcl]} { source tools/hooks/estimates.tcl }
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# POWER GRID
# The floorplan's grid is ripped up and built again complete, with the straps over the
# banks' middles and along the spine's south edge that placement is not to see
# (flow/top/pdn.tcl).
source flow/top/pdn.tcl
set_voltage_domain -name CORE -power VDD -ground VSS
pdngen -ripup
pdngen -reset
top_power_grid 1

# The unit regions served global placement only. Held any longer, they keep clock and
# repair buffers out of the hub and the stations, and the tree builder's buffers for the
# hub's 6,000 registers were stacked on the hub's edges, up to 120 um from their sinks.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# CLOCK TRUNK AND BANK BRANCH
# The banks' port registers lie about 200 ps behind their clk pins at the slow corner. The
# clk pin is at the middle of the north edge, above the hub: a short trunk runs down to the
# spine at the hub, where it feeds the register tree and a branch of plain buffers to the
# banks. The branch is symmetric: a split at the hub to the middle of each half, and a tap at
# each bank column that drives the north and the south bank. Both sides share the trunk, so
# that the early and late derates only part them behind the hub.
set banks [bank_columns]
set spine_y [spine_middle]
set hub_x [expr {([lindex $banks 1 0] + [lindex $banks 2 0]) / 2}]
set trunk [repeat_clock [clock_root clk clock_root] $hub_x $spine_y clock_trunk]
set hub [clock_buffer $trunk $hub_x $spine_y clock_hub]
set branch [clock_buffer $hub $hub_x $spine_y bank_branch]
foreach half {west east} first {0 2} {
    set middle_x [expr {([lindex $banks $first 0] + [lindex $banks $first+1 0]) / 2}]
    set net [clock_buffer $branch $hub_x $spine_y bank_$half]
    set net [repeat_clock $net $middle_x $spine_y bank_$half]
    set middle [clock_buffer $net $middle_x $spine_y bank_${half}_middle]
    foreach column [lrange $banks $first $first+1] index [list $first [expr {$first + 1}]] {
        lassign $column x pins
        tap_pins [clock_buffer $middle $x $spine_y bank_tap$index] $pins
    }
}

# REGISTER TREE
# The registers and clock gates move to a root at the hub. Each gate's own tree is built
# first, so that the register tree balances the time behind the gates. The trees are SLVT
# BUFx16f: with LVT BUFx12 the register tree ran 427 ps from its root at the slow corner.
set registers [clock_buffer $hub $hub_x $spine_y register_root]
move_loads clk $registers
set gated {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated [[[$inst findITerm GCLK] getNet] getName]
    }
}
detailed_placement
clock_tree_synthesis -clk_nets $gated -root_buf BUFx12_ASAP7_75t_SL -tree_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$::env(CTS_ARGS)
clock_tree_synthesis -clk_nets [list [$registers getName] apb_clk] \
    -root_buf BUFx16f_ASAP7_75t_SL -tree_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$::env(CTS_ARGS)

# BALANCE
# The branch or the register root is delayed until the banks' port registers and the top's
# registers meet at the fast corner, where hold is decided. Both trees are of one SLVT
# family, so they scale alike to the slow corner, where setup is checked.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_bank_branch fast

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again with the tree marked as
# built. Hold is repaired with a margin for flat timing, which reads hold inside a bank
# a few picoseconds worse than the bank's views do.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_stage_report cts_tree
report_clock_arrivals cts_tree
report_bank_balance cts_tree

# The scan enable is held low for setup repair, because at the functional period its
# 900 um wires to the banks fail, which the shift mode's 10 ns period allows. Shift paths
# get their hold repair once it is freed, and only then may a repair cost setup.
set_case_analysis 0 [get_ports scan_en]
# A hook of the layout tool may set how far repair goes.
if {[file exists tools/hooks/repair_settings.tcl]} { source tools/hooks/repair_settings.tcl }
# Setup is aimed 40 ps above zero. On run 3's tree-stage database the estimates priced by
# the extraction rules read -59.3 ps where the routed extraction read -96.4 ps: the routed
# spine wires run about 37 ps longer than their estimates around the crowded hub mouths.
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 8
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8 -allow_setup_violations

# SCAN WIRES AND PORTS
# The scan wires' repeaters carry constants in the functional mode, so the setup repair's
# cell moves shifted some of them along the spine (one by 64 um), and the wires into the
# west banks' scan_in pins broke the slew limit in the shift mode at sign-off (0.55 ns
# against 0.32 ns). Design repair with the enable free mends their slew on this placement.
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# The setup repair also rebuilt logic up to output ports (an OAI21 drove l2_req_data[12])
# and took the buffer off a scan_out port. Every output port whose net has another driver
# than a buffer, or other loads, gets a buffer of its own again.
set output_buffers 0
foreach port [all_outputs] {
    set net [[ord::get_db_block] findBTerm [get_full_name $port]]
    set net [$net getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$driver eq "" || [$net getBTermCount] != 1} continue
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    if {$loads == 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_buffer_out
    incr output_buffers
}
puts "cts: $output_buffers output ports buffered again"
detailed_placement
check_placement -verbose
global_connect

# CHECKPOINT
estimate_parasitics -placement
file mkdir build/texture_cache/cts
write_db build/texture_cache/cts/cts.odb
write_def build/texture_cache/cts/cts.def
write_stage_report cts
report_clock_arrivals cts
report_bank_balance cts
