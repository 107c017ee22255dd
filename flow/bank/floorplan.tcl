source flow/platform.tcl
source flow/bank/scan.tcl

# DESIGN
read_platform_lefs
read_platform_libs
read_verilog build/texture_bank/synth/synth.v
link_design texture_bank
read_sdc constraints/texture_bank.func.sdc
set block [ord::get_db_block]

# OUTLINE
# The data macros are 84 um tall and stand in one row against the north edge. 368 rows
# (99.36 um) leave a band of 15.36 um below them and put their M4 pins on tracks. The macros
# block M1 to M4, so every wire between the lookup logic and a pin channel runs through the
# band under an inner macro. About 330 such nets cross each inner macro, and a 6.72 um band
# overflowed on M2 to M4. The two rows at the south edge are left out of the core, so the
# M5 straps stop short of the pins. The outline was frozen with the RTL, and every bank pin
# and the top's bank columns follow from it, so the run stops when the synthesized cells
# and the macros take more than 63% of it.
set width 143.424
set height 99.36
set core_bottom 0.54
set grid 0.432                  ;# a multiple of the 0.054 um site and the 0.048 um M5 pitch
set utilization_target 0.63

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [expr {$area / ($width * $height)}]
puts "floorplan: [format %.1f $area] um2 of cells and macros, [format %.2f [expr {100 * $utilization}]]% of the $width x $height um outline"
if {$utilization > $utilization_target} {
    error "floorplan: the cells and macros take [format %.2f [expr {100 * $utilization}]]% of the frozen outline, more than [expr {100 * $utilization_target}]%"
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $core_bottom $width $height] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACROS
proc snap {x} {
    global grid
    expr {round($x / $grid) * $grid}
}

proc macros_of {master count} {
    set block [ord::get_db_block]
    set names [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
    }]
    if {[llength $names] != $count} {
        error "floorplan: found [llength $names] instances of $master, expected $count"
    }
    lmap name [lsort -dictionary $names] { $block findInst $name }
}

set data [macros_of fakeram_256x128 4]
set tags [macros_of fakeram7_64x28 4]
set waiter [macros_of fakeram7_64x21 1]

# Data macros 0 and 2 face each other across channel A, 1 and 3 across channel B, and the
# lookup logic lies between the pairs. A macro's pins are on its west edge, so 0 and 1 are
# mirrored. The standard-cell width is shared half to the lookup and a quarter to each
# channel, and the lookup keeps room for two columns of tag macros.
set data_width 16.72
set tag_width 14.63
set lookup_gap 8.64
set macro_y [expr {$height - 84.0}]
set free [expr {$width - 4 * $data_width}]
set lookup [expr {max(0.5 * $free, 2 * $tag_width + $lookup_gap + 4.0)}]
set channel [expr {($free - $lookup) / 2}]

set x0 0.0
set x2 [snap [expr {$data_width + $channel}]]
set x3 [expr {floor(($width - $data_width) / $grid) * $grid}]
set x1 [snap [expr {$x3 - $channel - $data_width}]]
place_macro -macro_name [[lindex $data 0] getName] -location [list $x0 $macro_y] -orientation MY
place_macro -macro_name [[lindex $data 2] getName] -location [list $x2 $macro_y] -orientation R0
place_macro -macro_name [[lindex $data 1] getName] -location [list $x1 $macro_y] -orientation MY
place_macro -macro_name [[lindex $data 3] getName] -location [list $x3 $macro_y] -orientation R0

# Tag macros in two columns against the north edge, pins facing the compare logic in the
# gap between them. The waiter macro stands under the east column, pins west.
set lookup_center [expr {($x2 + $data_width + $x1) / 2}]
set west_x [snap [expr {$lookup_center - $lookup_gap / 2 - $tag_width}]]
set east_x [snap [expr {$lookup_center + $lookup_gap / 2}]]
set top_y [expr {$height - 6.0}]
set second_y [expr {$top_y - 6.48}]
place_macro -macro_name [[lindex $tags 0] getName] -location [list $west_x $top_y] -orientation MY
place_macro -macro_name [[lindex $tags 1] getName] -location [list $west_x $second_y] -orientation MY
place_macro -macro_name [[lindex $tags 2] getName] -location [list $east_x $top_y] -orientation R0
place_macro -macro_name [[lindex $tags 3] getName] -location [list $east_x $second_y] -orientation R0
place_macro -macro_name [[lindex $waiter 0] getName] -location [list $east_x [expr {$second_y - 11.52}]] -orientation R0

foreach inst [concat $data $tags $waiter] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-40s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# KEEP-OUTS
# Rows end 1.08 um beside a macro and 0.54 um above and below it. The side margin holds the
# pin access and the hold buffers on the macros' inputs.
cut_rows -halo_width_x 1.08 -halo_width_y 0.54

# PINS
# Every pin is on M5 on the south edge, which faces the spine. The south bank row is the
# mirror (MX) of this view, so the same x positions serve both rows. Return data lie under
# the channel whose beat mux drives them, and the rest follow the data flow from west to east.
proc ports {base} {
    set block [ord::get_db_block]
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} { return [list $name] }
        if {[regexp "^[string map {[ \\\\[ ] \\\\]} $base]\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} { error "floorplan: no port $base" }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc place_pin_row {names from to least_pitch} {
    set tracks [expr {int(($to - $from) / 0.048)}]
    set step [expr {max(int($least_pitch / 0.048), $tracks / [llength $names])}]
    set first [expr {int(ceil(($from - 0.012) / 0.048)) + ($tracks - $step * ([llength $names] - 1)) / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list [expr {0.012 + 0.048 * $first}] 0.12] \
            -pin_size {0.024 0.24}
        incr first $step
    }
}

set return_data [ports rsp_data]
set channel_a [expr {($data_width + $x2) / 2}]
set channel_b [expr {($x1 + $data_width + $x3) / 2}]
set half_span [expr {128 * 0.192 / 2}]
place_pin_row [lrange $return_data 0 127] [expr {$channel_a - $half_span}] [expr {$channel_a + $half_span}] 0.192
place_pin_row [lrange $return_data 128 255] [expr {$channel_b - $half_span}] [expr {$channel_b + $half_span}] 0.192

set middle {}
foreach base {
    rsp_valid rsp_beat rsp_id
    slot_phase slot_sm slot_permit req_valid req_id req_fmt req_addr
    clk rst_n cfg_invalidate scan_en scan_in scan_out
    req_hold fill_pending stat_hit stat_miss stat_merge stat_fill stat_l2req stat_marked
    l2req_valid l2req_ready l2req_entry l2req_fmt l2req_addr
    l2rsp_valid l2rsp_ready l2rsp_entry l2rsp_data
} {
    lappend middle {*}[ports $base]
}
place_pin_row $middle [expr {$channel_a + $half_span + 0.96}] [expr {$channel_b - $half_span - 0.96}] 0.096

set placed [llength [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] ne "NONE" ? 1 : [continue]}
}]]
if {$placed != [llength [$block getBTerms]]} {
    error "floorplan: $placed of [llength [$block getBTerms]] ports placed; a port is missing from the pin order"
}

# SCAN FLOPS
swap_scan_flops

# CHECKPOINT
file mkdir build/texture_bank/floorplan
write_db build/texture_bank/floorplan/floorplan.odb
write_def build/texture_bank/floorplan/floorplan.def
write_stage_report floorplan
