source flow/platform.tcl
source flow/top/scan.tcl
set reports build/texture_cache/reports
file mkdir $reports build/texture_cache/floorplan

# DESIGN
# The bank enters as its abstract, whose views the make rule names.
read_platform_lefs
read_lef $env(BANK_LEF)
read_platform_libs
read_liberty $env(BANK_LIB)
read_verilog build/texture_cache/synth/synth.v
link_design texture_cache
read_sdc constraints/texture_cache.func.sdc

# Positions are kept in database units and rounded to a grid, up unless asked.
proc snap {microns grid {direction up}} {
    set units [ord::microns_to_dbu $microns]
    set step [ord::microns_to_dbu $grid]
    if {$direction eq "down"} {
        return [expr {($units / $step) * $step}]
    }
    return [expr {(($units + $step - 1) / $step) * $step}]
}

# BANK ABSTRACT
set block [ord::get_db_block]
set bank_master [[ord::get_db] findMaster texture_bank]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "texture_bank"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
    error "expected 8 instances of texture_bank, found [llength $banks]"
}

# OUTLINE
# A bank's x origin is kept on a multiple of 0.432 um, which is both the site width
# and the M5 pitch, so that its pins land on the top's tracks in either orientation.
set pin_strip 4.0
set spine 40.0
set channel 12.0
set east_region 26.0
set core_margin 0.54
set aspect 4.0
set bank_x_grid 0.432
set row_height 0.27

set south_y [snap $pin_strip $row_height]
set north_y [snap [ord::dbu_to_microns [expr {$south_y + $bank_height + [ord::microns_to_dbu $spine]}]] $row_height]
set die_height [snap [ord::dbu_to_microns [expr {$north_y + $bank_height + [ord::microns_to_dbu $pin_strip]}]] $row_height]
set die_length [snap [expr {$aspect * [ord::dbu_to_microns $die_height]}] 0.054]

set pitch_pair [expr {$bank_width + [ord::microns_to_dbu $channel]}]
set column_x [list [snap $pin_strip $bank_x_grid]]
lappend column_x [snap [ord::dbu_to_microns [expr {[lindex $column_x 0] + $pitch_pair}]] $bank_x_grid down]
set hub_x [expr {[lindex $column_x 1] + $bank_width}]
set column_3 [snap [ord::dbu_to_microns [expr {$die_length - [ord::microns_to_dbu $east_region] - $bank_width}]] $bank_x_grid down]
set column_2 [snap [ord::dbu_to_microns [expr {$column_3 - $pitch_pair}]] $bank_x_grid]
lappend column_x $column_2 $column_3
set hub_end $column_2
set east_x [expr {$column_3 + $bank_width}]

set hub_width [expr {$hub_end - $hub_x}]
if {$hub_width < [ord::microns_to_dbu [expr {4 * $channel}]]} {
    error "hub region of [ord::dbu_to_microns $hub_width] um is too narrow for the bank width"
}

set die_area [list 0 0 [ord::dbu_to_microns $die_length] [ord::dbu_to_microns $die_height]]
set core_area [list $core_margin $core_margin \
    [expr {[ord::dbu_to_microns $die_length] - $core_margin}] \
    [expr {[ord::dbu_to_microns $die_height] - $core_margin}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal M2-M7 -clock M4-M7

# BANKS
# Banks 0 to 3 form the north row (R0) and banks 4 to 7 the south row (MX), west to east,
# so that every bank turns its pin edge to the spine.
set placement {}
foreach name $banks index {0 1 2 3 4 5 6 7} {
    set column [expr {$index % 4}]
    if {$index < 4} {
        set y $north_y
        set orient R0
    } else {
        set y $south_y
        set orient MX
    }
    set x [lindex $column_x $column]
    place_macro -macro_name $name -orientation $orient \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend placement [list $name $orient \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Bank pins must sit on the top's routing tracks, or the router reaches them off grid.
set off_track 0
foreach name $banks {
    set inst [$block findInst $name]
    set transform [$inst getTransform]
    foreach mterm [$bank_master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                set rect [odb::Rect]
                $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $rect
                set grid [$block findTrackGrid $layer]
                if {[$layer getDirection] eq "VERTICAL"} {
                    set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
                    set tracks [$grid getGridX]
                } else {
                    set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
                    set tracks [$grid getGridY]
                }
                if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
                    incr off_track
                }
            }
        }
    }
}

# TAPS
# Rows are cut one row height clear of the banks, which leaves 10 um rows in the channels.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08

# POWER GRID AND PINS
source flow/top/pdn.tcl
top_power_grid 0
source flow/top/pins.tcl

# SCAN FLOPS
swap_scan_flops

# FLOORPLAN REPORT
set spine_box [list 0 [ord::dbu_to_microns [expr {$south_y + $bank_height}]] \
    [ord::dbu_to_microns $die_length] [ord::dbu_to_microns $north_y]]
set hub_box [list [ord::dbu_to_microns $hub_x] 0 [ord::dbu_to_microns $hub_end] [ord::dbu_to_microns $die_height]]
set east_box [list [ord::dbu_to_microns $east_x] 0 [ord::dbu_to_microns $die_length] [ord::dbu_to_microns $die_height]]
set channel_west [ord::dbu_to_microns [expr {[lindex $column_x 1] - [lindex $column_x 0] - $bank_width}]]
set channel_east [ord::dbu_to_microns [expr {[lindex $column_x 3] - [lindex $column_x 2] - $bank_width}]]

set handle [open $reports/floorplan.txt w]
puts $handle "bank           [ord::dbu_to_microns $bank_width] x [ord::dbu_to_microns $bank_height] um"
puts $handle "die            $die_area"
puts $handle "core           $core_area"
puts $handle "spine          $spine_box"
puts $handle "hub            $hub_box"
puts $handle "east region    $east_box"
puts $handle "channels       $channel_west um (pairs 0 and 1), $channel_east um (pairs 2 and 3)"
puts $handle "bank pins off track: $off_track"
puts $handle ""
puts $handle [format "%-10s %-6s %10s %10s %10s %10s" instance orient x0 y0 x1 y1]
foreach row $placement {
    puts $handle [format "%-10s %-6s %10.3f %10.3f %10.3f %10.3f" {*}$row]
}
close $handle

# SAVE
write_stage_report floorplan
write_db build/texture_cache/floorplan/floorplan.odb
write_def build/texture_cache/floorplan/floorplan.def
