source flow/platform.tcl
source flow/bank/clock_report.tcl
source flow/bank/scan.tcl

# DESIGN
read_db build/texture_bank/place/place.odb
read_corner_libs {slow fast}
set sdc constraints/texture_bank.func.sdc
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
# The kit's hold buffers give up to twice the delay of a BUFx2 for their area, so hold repair
# may use them, although the pattern above bars them with the other weak cells.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# Clock wires are estimated as M5, where the tree is routed, in place of the platform's
# mixed figure of 51 ohm/um.
set_wire_rc -clock -layer M5
# A hook of the layout tool may price estimated wires by the extraction rules.
if {[file exists tools/hooks/estimates.tcl]} { source tools/hooks/estimates.tcl }
set_routing_layers -signal M2-M5 -clock M4-M5

# CLOCK TREE
# SLVT BUFx16f throughout, with SLVT leaves sized by their load. With LVT BUFx12 the tree was
# 13 levels and 355 ps deep at the slow corner at placement, and 9 levels and 205 ps with
# BUFx12f at every leaf. Most leaves now take BUFx6f, 24 um2 less in all, and the top's
# latency follows the tree. The skew bound is kept well inside the 30 ps that the port
# registers may lie from the mean arrival.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -tree_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$::env(CTS_ARGS)

# SRAM CLOCKS
# The SRAMs hold their inputs for 50 ps after the clock, and their write data comes from
# registers one inverter away. Balanced with the registers, the SRAMs clocked up to 20 ps after
# those at the fast corner and took some 1,560 hold buffers. Each SRAM's leaf buffer is
# therefore fed four levels higher up the tree, which clocks the SRAMs 50 to 95 ps ahead of
# the registers' mean at the slow corner; their inputs keep at least 14 ps of setup after the
# ECO. No clock gate is passed, and a tree buffer left without a load is removed.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach sram $srams {
    set leaf [net_driver [[$sram findITerm clk] getNet]]
    set input [$leaf findITerm A]
    set net [$input getNet]
    for {set level 0} {$level < 4} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        set net [[$driver findITerm A] getNet]
    }
    set old [$input getNet]
    $input disconnect
    $input connect $net
    while {[llength [$old getITerms]] == 1} {
        set driver [net_driver $old]
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
    }
    puts "sram clocks: [$sram getName] leaf [$leaf getName] on [$net getName]"
}

order_chains_by_leaf 4

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again with the tree marked as
# built. Hold is repaired at both corners with a margin for the top's flat timing, which
# read block hold a few picoseconds worse than the block alone.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_stage_report cts_tree
report_clock_arrivals cts_tree

# A hook of the layout tool may trade spare slack for area.
if {[file exists tools/hooks/bank_repair_settings.tcl]} { source tools/hooks/bank_repair_settings.tcl }
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
global_connect

# CHECKPOINT
estimate_parasitics -placement
file mkdir build/texture_bank/cts
write_db build/texture_bank/cts/cts.odb
write_def build/texture_bank/cts/cts.def
write_sdc build/texture_bank/cts/cts.sdc
write_stage_report cts
report_clock_arrivals cts
