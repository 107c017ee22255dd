source flow/platform.tcl
set reports build/texture_cache/reports
set layout [expr {[info exists env(PATHS_DB)] ? $env(PATHS_DB) : "build/texture_cache/place/place.odb"}]
set count [expr {[info exists env(PATHS_COUNT)] ? $env(PATHS_COUNT) : 20}]
set out [expr {[info exists env(PATHS_OUT)] ? $env(PATHS_OUT) : "$reports/paths.txt"}]

# DESIGN AND PARASITICS
read_db $layout
read_platform_libs
read_liberty $env(BANK_LIB)
read_sdc constraints/texture_cache.func.sdc
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M5}
if {[info exists env(PATHS_GLOBAL_ROUTE)] && $env(PATHS_GLOBAL_ROUTE)} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# LOCATIONS
proc pin_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "" && $iterm ne "NULL"} {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            lassign [[$iterm getInst] getLocation] x y
        }
        return [list $x $y]
    }
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    lassign [$bterm getFirstPinLocation] ok x y
    return [list $x $y]
}

proc um {dbu} { return [format %.1f [ord::dbu_to_microns $dbu]] }

# A register's region is that of its unit's group. Its miss is the Manhattan distance
# from its origin to the region's box, zero inside.
proc region_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} { return [list port 0] }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return [list [$inst getName] 0] }
    set group [$inst getGroup]
    if {$group eq "NULL"} { return [list free 0] }
    set region [$group getRegion]
    lassign [$inst getLocation] x y
    set miss -1
    foreach box [$region getBoundaries] {
        set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
        if {$miss < 0 || $dx + $dy < $miss} { set miss [expr {$dx + $dy}] }
    }
    return [list [$region getName] $miss]
}

proc net_hpwl {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} { return 0 }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set box [$net getTermBBox]
    return [expr {[$box dx] + [$box dy]}]
}

# PATH DESCRIPTION
proc unit_of {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[regexp {^(g_\w+\[\d+\]|u_\w+)[./]} $name -> unit]} { return $unit }
    return port
}

proc data_pins {path_end} {
    # Pins come from the endpoint back to the clock source. The data path starts at the
    # last clock pin of a register or bank on the way forward.
    set pins [lreverse [[$path_end path] pins]]
    set first 0
    for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
        set here [sta::sta_to_db_pin [lindex $pins $i]]
        set next [sta::sta_to_db_pin [lindex $pins [expr {$i + 1}]]]
        if {$here eq "" || $here eq "NULL" || $next eq "" || $next eq "NULL"} { continue }
        set inst [$here getInst]
        set master [$inst getMaster]
        if {$inst eq [$next getInst] && ([$master isSequential] || [$master isBlock])
                && [$here isInputSignal] && [$next isOutputSignal]} {
            set first $i
        }
    }
    set pins [lrange $pins $first end]
    return $pins
}

proc describe {handle rank path_end} {
    set pins [data_pins $path_end]
    set start [lindex $pins 0]
    set end [lindex $pins end]
    lassign [pin_xy $start] x0 y0
    lassign [pin_xy $end] x1 y1
    lassign [region_of $start] start_region start_miss
    lassign [region_of $end] end_region end_miss
    set direct [expr {abs($x1 - $x0) + abs($y1 - $y0)}]

    # A segment is a driver and the next load on its net. The other pairs are cell arcs.
    set wire 0
    set segments {}
    for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
        set driver [lindex $pins $i]
        set load [lindex $pins [expr {$i + 1}]]
        if {![$driver is_driver] || ![$load is_load]} { continue }
        lassign [pin_xy $driver] dx dy
        lassign [pin_xy $load] lx ly
        set length [expr {abs($lx - $dx) + abs($ly - $dy)}]
        set wire [expr {$wire + $length}]
        set iterm [sta::sta_to_db_pin $driver]
        set cell port
        if {$iterm ne "" && $iterm ne "NULL"} { set cell [[[$iterm getInst] getMaster] getName] }
        lappend segments [format "    %-48s %-22s %7s um  net %7s um  (%s %s) -> (%s %s)" \
            [get_full_name $driver] $cell [um $length] [um [net_hpwl $driver]] \
            [um $dx] [um $dy] [um $lx] [um $ly]]
    }

    puts $handle [format "%2s  slack %7.1f ps  %s -> %s" $rank \
        [sta::time_sta_ui [$path_end slack]] [get_full_name $start] [get_full_name $end]]
    puts $handle [format "    start (%s %s) in %s, %s um outside  end (%s %s) in %s, %s um outside" \
        [um $x0] [um $y0] $start_region [um $start_miss] [um $x1] [um $y1] $end_region [um $end_miss]]
    puts $handle [format "    wire %s um along %d segments, %s um start to end" \
        [um $wire] [llength $segments] [um $direct]]
    foreach line $segments { puts $handle $line }
    puts $handle ""
}

proc by_slack {a b} {
    set x [$a slack]
    set y [$b slack]
    expr {$x < $y ? -1 : $x > $y ? 1 : 0}
}

# WORST PATHS
# One path per endpoint, so that a bus does not fill the list with its bits. The second
# list gives the worst path between each pair of units among the worst endpoints.
set path_ends [lsort -command by_slack \
    [find_timing_paths -path_delay max -group_path_count 4000 -endpoint_path_count 1]]

set handle [open $out w]
puts $handle "layout $layout"
puts $handle "parasitics [expr {[info exists env(PATHS_GLOBAL_ROUTE)] && $env(PATHS_GLOBAL_ROUTE) ? {global route} : {placement}}]"
puts $handle "endpoints searched [llength $path_ends]"
puts $handle ""
puts $handle "WORST $count ENDPOINTS"
puts $handle ""
set rank 0
foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
    describe $handle [incr rank] $path_end
}

puts $handle "WORST PATH BETWEEN EACH PAIR OF UNITS"
puts $handle ""
set seen {}
set failing {}
foreach path_end $path_ends {
    set pins [data_pins $path_end]
    set pair "[unit_of [lindex $pins 0]] -> [unit_of [lindex $pins end]]"
    if {[sta::time_sta_ui [$path_end slack]] < 0} {
        dict incr failing $pair
    }
    if {[dict exists $seen $pair]} { continue }
    dict set seen $pair 1
    if {[sta::time_sta_ui [$path_end slack]] >= 0} { continue }
    describe $handle $pair $path_end
}
puts $handle "FAILING ENDPOINTS BY PAIR OF UNITS (among those searched)"
dict for {pair number} $failing {
    puts $handle [format "    %-40s %6d" $pair $number]
}
close $handle
