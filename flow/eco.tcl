# ROUTED TIMING ECO
# The level's script loads the routed design and sets setup_margin, hold_margin and
# route_args before this one is sourced.
set block [ord::get_db_block]
set design [$block getName]
set rules $platform/rcx_patterns.rules
set reports build/$design/reports
file mkdir build/$design/eco $reports

proc corner_slacks {} {
    set slacks {}
    foreach corner {slow fast} {
        dict set slacks setup_$corner [worst_slack -max -corner $corner]
        dict set slacks hold_$corner [worst_slack -min -corner $corner]
    }
    return $slacks
}

# Master and location of every cell but the fillers, which are removed and placed again
proc cell_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
    return $cells
}

# Wires of nets whose pins changed or moved are removed, and the incremental global route
# that global_route -start_incremental opened is closed over them. Only new and resized cells
# may move, so the others are locked around legalization.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

proc legalize_and_reroute {block cells_before pins_before congestion_report} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }

    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
            dict set changed_cells $name 1
        }
    }
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set pins {}
        set touched 0
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            lappend pins $name/[[$iterm getMTerm] getName]
            if {[dict exists $changed_cells $name]} { set touched 1 }
        }
        set name [$net getName]
        if {$touched || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: wires of $destroyed nets removed"

    tee -variable route_log [list global_route -end_incremental -allow_congestion \
        -congestion_report_file $congestion_report]
    if {[regexp {capacity by (\d+) tracks} $route_log -> overflow]} { return $overflow }
    if {[regexp {GRT-1279\]} $route_log]} { return "" }
    error "eco: no overflow figure in the incremental global route's messages"
}

# STARTING POINT
extract_parasitics -for_timing -ext_model_file $rules
set start [corner_slacks]
dict for {name value} $start { puts [format "eco: start %s %.1f ps" $name $value] }
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/eco.start.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/eco.start.hold.rpt
set cells_before [cell_snapshot $block]

# CLOCK TREE HELD
# The drivers of clock nets are locked for the whole change, so that the tree keeps its
# buffers, gates and their places.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend clock_cells $inst
        }
    }
}
puts "eco: [llength $clock_cells] clock tree cells locked"

remove_fillers

# REPAIR AND INCREMENTAL ROUTE
# A hook of the layout tool may take the place of this round. It leaves the design
# routed and sets overflow, and the detailed route below then finds little or nothing to do.
set hook tools/hooks/eco_repair.tcl
if {[file exists $hook]} {
    puts "eco: repair by $hook"
    source $hook
} else {
    set pins_before [net_pins $block]
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    set overflow [legalize_and_reroute $block $cells_before $pins_before $reports/eco.congestion.rpt]
    if {$overflow eq ""} { error "eco: the incremental global route gave no overflow figure" }
}

# HOLD AT THE HARDENED BLOCKS' PINS
# Where the level names a hardened block, every input pin of it that stays under the pin
# margin after the repair, with setup to spare, gets one buffer in front of it. Sign-off read
# such pins up to 14 ps worse than the flow's extraction (run 11: +13.4 against -0.6 ps at
# u_bank7/req_addr[24]), and the routed repair's rounds ended there for too little gain.
if {[info exists pin_hold_master]} {
    extract_parasitics -for_timing -ext_model_file $rules
    set weak_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $pin_hold_master} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set hold [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}]
            set setup [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
            if {$hold < $pin_hold_margin && $setup > $pin_hold_setup} { lappend weak_pins $pin }
        }
    }
    puts "eco: [llength $weak_pins] $pin_hold_master input pins under the pin margin get a buffer"
    if {[llength $weak_pins]} {
        set cells_before_pins [cell_snapshot $block]
        set pins_before [net_pins $block]
        global_route -start_incremental
        foreach pin $weak_pins {
            insert_buffer -buffer_cell $pin_hold_buffer -load_pins $pin -buffer_name pin_hold \
                -net_name pin_hold
        }
        # A route that adds no overflow leaves the repair's figure standing (GRT-1279).
        set added [legalize_and_reroute $block $cells_before_pins $pins_before \
            $reports/eco.pins.congestion.rpt]
        if {$added ne ""} { set overflow $added }
    }
}

# REGISTER ENDS AND HELD NETS
# Where the level sets end_hold_margin, every register input under it after the repair, with
# setup to spare, gets one buffer in front of it, since the repair's rounds end for too
# little gain. The ports in free_ports are held constant by case analysis, so the repair
# leaves their nets alone: they are freed for one repair of slew and load on the nets that
# they reach through logic, with every other net held.
proc held_cone {block ports} {
    set cone {}
    set queue {}
    foreach port $ports {
        set net [[$block findBTerm $port] getNet]
        lappend queue $net
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set name [$net getName]
        if {[dict exists $cone $name]} continue
        dict set cone $name $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] ne "CORE"} continue
            if {[regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC)} [$master getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $cone
}

if {[info exists end_hold_margin] || [info exists free_ports]} {
    extract_parasitics -for_timing -ext_model_file $rules
    set weak_ends {}
    if {[info exists end_hold_margin]} {
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $end_hold_margin] {
            set pin [get_property $path endpoint]
            if {![llength [get_pins -quiet [get_full_name $pin]]]} continue
            if {[info exists pin_hold_master] &&
                [get_property [get_cells -of_objects $pin] ref_name] eq $pin_hold_master} continue
            set setup [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
            if {$setup > $pin_hold_setup} { lappend weak_ends $pin }
        }
    }
    puts "eco: [llength $weak_ends] register inputs under the end margin get a buffer"
    set cells_before_ends [cell_snapshot $block]
    set pins_before [net_pins $block]
    global_route -start_incremental
    foreach pin $weak_ends {
        insert_buffer -buffer_cell $pin_hold_buffer -load_pins $pin -buffer_name end_hold \
            -net_name end_hold
    }
    if {[info exists free_ports]} {
        foreach port $free_ports { unset_case_analysis [get_ports $port] }
        set cone [held_cone $block $free_ports]
        set held_nets {}
        foreach net [$block getNets] {
            if {[$net isDoNotTouch] || [dict exists $cone [$net getName]]} continue
            $net setDoNotTouch 1
            lappend held_nets $net
        }
        puts "eco: [dict size $cone] nets behind [join $free_ports {, }] repaired, [llength $held_nets] held"
        report_check_types -max_slew -max_capacitance -violators > $reports/eco.free.before.rpt
        set cells_before_repair [llength [$block getInsts]]
        repair_design
        puts "eco: the repair of the freed nets added [expr {[llength [$block getInsts]] - $cells_before_repair}] cells"
        report_check_types -max_slew -max_capacitance -violators > $reports/eco.free.after.rpt
        foreach net $held_nets { $net setDoNotTouch 0 }
        foreach port $free_ports { set_case_analysis 0 [get_ports $port] }
    }
    set added [legalize_and_reroute $block $cells_before_ends $pins_before \
        $reports/eco.ends.congestion.rpt]
    if {$added ne ""} { set overflow $added }
}

# NAMED CELLS RESIZED OR REMOVED
# Where the level lists cells in resize_cells, each takes the master given with it, and the
# buffers in remove_cells are taken out, for the last misses that sign-off or flat timing
# reads on a layout of this flow. A cell that is missing or has another master than the one
# named stops the stage, since the lists hold for one layout.
proc named_cell {block name master} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    set found [[$inst getMaster] getName]
    if {$found ne $master} { error "eco: $name is $found, not $master" }
}

if {[info exists resize_cells] || [info exists remove_cells]} {
    set cells_before_resize [cell_snapshot $block]
    set pins_before [net_pins $block]
    global_route -start_incremental
    if {[info exists resize_cells]} {
        foreach {name from to} $resize_cells {
            named_cell $block $name $from
            replace_cell $name $to
        }
        puts "eco: [expr {[llength $resize_cells] / 3}] named cells resized"
    }

    # remove_buffers with no instance takes out every buffer, the clock tree's too.
    if {[info exists remove_cells]} {
        set names {}
        foreach {name master} $remove_cells {
            named_cell $block $name $master
            lappend names $name
        }
        if {![llength $names]} { error "eco: remove_cells names no cell" }
        remove_buffers {*}$names
        foreach name $names {
            if {[$block findInst $name] ne "NULL"} { error "eco: $name was not removed" }
        }
        puts "eco: [llength $names] named buffers removed"
    }
    set added [legalize_and_reroute $block $cells_before_resize $pins_before \
        $reports/eco.resize.congestion.rpt]
    if {$added ne ""} { set overflow $added }
}

detailed_route {*}$route_args -output_drc $reports/eco.drc.rpt
set violations [detailed_route_num_drvs]

# THRESHOLD VOLTAGE RECOVERY
# Where the level sets vt_share_goal, SLVT cells off the clock nets take their LVT twins, from
# the most setup slack down, until SLVT cells are at most that share of the cells. A twin has
# the same footprint and pins, so the routed wires stay. A swap that leaves the cell under
# vt_keep_slack at the slow corner is undone.
if {[info exists vt_share_goal]} {
    extract_parasitics -for_timing -ext_model_file $rules
    set logic_cells 0
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
        incr logic_cells
        if {![regexp {^(.+)_ASAP7_75t_SL$} [$master getName] -> base]} continue
        set worst 1e9
        set clocked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK"} { set clocked 1 }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin]} {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $worst} { set worst $slack }
            }
        }
        lappend candidates [list [$inst getName] $base $worst $clocked]
    }
    set slvt_cells [llength $candidates]
    set goal [expr {int(floor($vt_share_goal / 100.0 * $logic_cells))}]
    set swapped 0
    set undone 0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        if {$slvt_cells - $swapped <= $goal} break
        lassign $candidate name base before clocked
        if {$clocked || $before < $vt_keep_slack} continue
        replace_cell $name ${base}_ASAP7_75t_L
        set worst 1e9
        foreach pin [get_pins -quiet $name/*] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
        if {$worst < $vt_keep_slack} {
            replace_cell $name ${base}_ASAP7_75t_SL
            incr undone
        } else {
            incr swapped
        }
    }
    set share [expr {100.0 * ($slvt_cells - $swapped) / $logic_cells}]
    puts [format "eco: %d SLVT cells of %d take LVT (%d undone), SLVT share %.2f%%" \
        $swapped $logic_cells $undone $share]
    if {$share > $vt_share_goal} {
        error [format "eco: SLVT share %.2f%% is over the goal of %g%%" $share $vt_share_goal]
    }
}

foreach inst $clock_cells { $inst setPlacementStatus PLACED }

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKS
tee -variable drc_log [list drt::check_drc -output_file $reports/eco.check_drc.rpt]
if {![regexp {check_drc: (\d+) violations} $drc_log -> drc_markers]} {
    error "eco: no violation count in the DRC check's messages"
}
check_antennas

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

# CHANGED CELLS
set cells_after [cell_snapshot $block]
set changes [open $reports/eco.changes.rpt w]
puts $changes [format "%-8s %-48s %-24s %-24s %8s %8s" change cell master_before master_after dx_um dy_um]
set counts {added 0 removed 0 resized 0 moved 0}
dict for {name after} $cells_after {
    lassign $after master x y
    if {![dict exists $cells_before $name]} {
        dict incr counts added
        puts $changes [format "%-8s %-48s %-24s %-24s %8s %8s" added $name - $master - -]
        continue
    }
    lassign [dict get $cells_before $name] old_master old_x old_y
    if {$old_master ne $master} {
        set change resized
    } elseif {$old_x != $x || $old_y != $y} {
        set change moved
    } else {
        continue
    }
    dict incr counts $change
    puts $changes [format "%-8s %-48s %-24s %-24s %8.3f %8.3f" $change $name $old_master $master \
        [ord::dbu_to_microns [expr {$x - $old_x}]] [ord::dbu_to_microns [expr {$y - $old_y}]]]
}
dict for {name before} $cells_before {
    if {![dict exists $cells_after $name]} {
        dict incr counts removed
        puts $changes [format "%-8s %-48s %-24s %-24s %8s %8s" removed $name [lindex $before 0] - - -]
    }
}
close $changes

# CHECKPOINT
# The database and DEF are written before extraction, which drops the router's patches.
write_db build/$design/eco/$design.odb
write_def build/$design/eco/$design.def
write_verilog build/$design/eco/$design.v

extract_parasitics -for_timing -ext_model_file $rules
set end [corner_slacks]
write_stage_report eco
set report [open $reports/eco.rpt a]
puts $report "overflow          $overflow"
puts $report "router_violations $violations"
puts $report "drc_markers       $drc_markers"
puts $report "unrouted_nets     $unrouted"
dict for {change count} $counts { puts $report [format "cells_%-11s %d" $change $count] }
foreach name [dict keys $start] {
    puts $report [format "%-17s %.1f" ${name}_start_ps [dict get $start $name]]
    puts $report [format "%-17s %.1f" ${name}_ps [dict get $end $name]]
}
close $report
report_clock_arrivals eco
