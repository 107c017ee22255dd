source flow/platform.tcl
source flow/top/scan.tcl
set reports build/texture_cache/reports
file mkdir build/texture_cache/place

# DESIGN
read_db build/texture_cache/floorplan/floorplan.odb
read_platform_libs
read_liberty $env(BANK_LIB)
read_sdc constraints/texture_cache.func.sdc
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}

# Signal wires are estimated on M4 and M5. The platform's figure averages all layers, and
# the router takes every net longer than a few gcells to M4 and above, where the spine's
# 300 to 900 um wires run at two thirds of that resistance.
set_wire_rc -signal -layers {M4 M5}

# UNIT REGIONS
# Left alone, the placer pulled the bank stations towards the hub, up to 300 um from the
# bank pins that a station register must meet within the bank's port budget. Held there,
# they drew the hub's muxes and registers along the whole spine, so that the slot select
# and the return data crossed it within one cycle. Every unit's registers are therefore
# held in a region derived from the placed banks:
# - a bank station in a band of the spine along its bank's pin edge
# - an SM station in the middle of the spine within its SM's span, or in the outer part of
#   the hub next to its pins where that span meets the hub
# - the hub between bank pairs 1 and 2, over the spine and 30 um to either side of it
# Regions must not overlap, or detailed placement fails.
# - the APB registers, the APB reset and the core registers together in the last 60 um of
#   the spine before the east region. The APB handshake bounds their crossing to one core
#   period, and its address decode runs from one to the other. In the 26 um east region
#   itself the counters were strung along its 230 um height, and the APB registers,
#   spread along their pins, missed the bound by 830 ps. The APB pins have 4 ns to spare.
# The L2 port is left free. Gates and buffers join no region.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 1.08]
set band [ord::microns_to_dbu 10.0]
set hub_reach [ord::microns_to_dbu 30.0]

set north {}
set south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "texture_bank"} { continue }
    set box [$inst getBBox]
    set entry [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getOrient] eq "R0"} { lappend north $entry } else { lappend south $entry }
}
set north [lsort -integer -index 1 $north]
set south [lsort -integer -index 1 $south]
set spine_low [expr {[lindex $south 0 4] + $halo}]
set spine_high [expr {[lindex $north 0 2] - $halo}]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set hub_low [expr {[lindex $north 1 3] + $halo}]
set hub_high [expr {[lindex $north 2 1] - $halo}]
set east_low [expr {[lindex $north 3 3] + $halo}]
set registers_low [expr {$east_low - [ord::microns_to_dbu 60.0]}]

# Flat names escape the brackets of generate blocks, which are dropped for the match.
proc fence {name box prefixes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set flat [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $flat] == 0} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} { error "region $name: no instance under $prefixes" }
    puts "region $name: $members instances in [lmap v $box {ord::dbu_to_microns $v}]"
}

# bank stations, bank b in g_bank[b]
foreach entry [concat $north $south] {
    lassign $entry name x0 y0 x1 y1
    set bank [string range $name end end]
    if {$y0 > $spine_middle} {
        set box [list $x0 [expr {$spine_high - $band}] $x1 $spine_high]
    } else {
        set box [list $x0 $spine_low $x1 [expr {$spine_low + $band}]]
    }
    fence bank_station$bank $box [list "g_bank\[$bank\].u_station."]
}

# SM stations, SM k in g_sm[k]
set span [expr {[$core xMax] / 4}]
for {set sm 0} {$sm < 8} {incr sm} {
    set x0 [expr {max([$core xMin], ($sm % 4) * $span)}]
    set x1 [expr {min($registers_low, ($sm % 4 + 1) * $span)}]
    if {$x0 < $hub_high && $x1 > $hub_low} {
        set x0 [expr {max($x0, $hub_low)}]
        set x1 [expr {min($x1, $hub_high)}]
        if {$sm < 4} {
            set box [list $x0 [expr {$spine_high + $hub_reach}] $x1 [$core yMax]]
        } else {
            set box [list $x0 [$core yMin] $x1 [expr {$spine_low - $hub_reach}]]
        }
    } elseif {$sm < 4} {
        set box [list $x0 $spine_middle $x1 [expr {$spine_high - $band}]]
    } else {
        set box [list $x0 [expr {$spine_low + $band}] $x1 $spine_middle]
    }
    fence sm_station$sm $box [list "g_sm\[$sm\].u_station."]
}

fence hub [list $hub_low [expr {$spine_low - $hub_reach}] $hub_high [expr {$spine_high + $hub_reach}]] {u_hub.}
fence registers [list $registers_low [expr {$spine_low + $band}] $east_low [expr {$spine_high - $band}]] \
    {u_core_regs. u_apb_regs. u_apb_reset.}

# GLOBAL PLACEMENT
# The free area outside the banks is mostly empty, so a high target density keeps
# each unit packed near the pins and bank edges that it serves.
set density 0.6
global_placement -timing_driven -density $density -random_seed 1
write_db build/texture_cache/place/global_place.odb

# SCAN CHAINS
set chains [stitch_scan_chains]
set handle [open $reports/scan_chains.txt w]
dict for {chain length} $chains {
    puts $handle [format "%-6s %s" $chain $length]
}
close $handle

# REPAIR
# scan_en is freed for slew and load repair alone, which leaves constant nets as they are:
# this gives scan_en its buffer tree, and the 900 um shift wires behind the scan gates
# their repeaters.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
write_stage_report place

# UNIT POSITIONS
# Registers keep their unit's instance path in their flat names, so they show where each
# station and the hub were placed. Gates and buffers carry no such name.
set block [ord::get_db_block]
array set group_count {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} { continue }
    set name [$inst getName]
    set name [string map {\\ {}} $name]
    if {![regexp {^(g_\w+\[\d+\]|u_\w+)\.} $name -> unit]} { set unit "(other)" }
    lassign [$inst getLocation] x y
    if {![info exists group_count($unit)]} {
        set group_count($unit) 0
        set group_x($unit) 0.0
        set group_y($unit) 0.0
        set group_box($unit) [list $x $y $x $y]
    }
    incr group_count($unit)
    set group_x($unit) [expr {$group_x($unit) + $x}]
    set group_y($unit) [expr {$group_y($unit) + $y}]
    lassign $group_box($unit) x0 y0 x1 y1
    set group_box($unit) [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
set handle [open $reports/place_units.txt w]
puts $handle [format "%-24s %9s %9s %9s   %s" unit registers x_um y_um "extent_um (x0 y0 x1 y1)"]
foreach unit [lsort -dictionary [array names group_count]] {
    set count $group_count($unit)
    set extent {}
    foreach value $group_box($unit) { lappend extent [format %.1f [ord::dbu_to_microns $value]] }
    puts $handle [format "%-24s %9d %9.1f %9.1f   %s" $unit $count \
        [ord::dbu_to_microns [expr {round($group_x($unit) / $count)}]] \
        [ord::dbu_to_microns [expr {round($group_y($unit) / $count)}]] $extent]
}
close $handle

# SAVE
write_db build/texture_cache/place/place.odb
write_def build/texture_cache/place/place.def
