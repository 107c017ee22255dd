# BAND AND CHANNEL CONGESTION
# Routing demand over capacity in the regions that the floorplan leaves narrow: the band of
# rows under the data macros, its parts under the two inner data macros, which every wire
# between a channel and the lookup logic crosses, and the two pin channels. Demand is
# the length of the global-route guides along each layer's direction, where a guide stands
# for one wire across its gcell. Pin access and via gcells count too, so the figure runs a
# little above the router's own usage.
proc band_regions {} {
    set block [ord::get_db_block]
    set data {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend data [$inst getBBox] }
    }
    if {[llength $data] != 4} { error "congestion: found [llength $data] data macros, expected 4" }
    set data [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $data]
    set core [$block getCoreArea]
    set macro_bottom [tcl::mathfunc::min {*}[lmap box $data { $box yMin }]]
    set macro_top [tcl::mathfunc::max {*}[lmap box $data { $box yMax }]]
    lassign $data d0 d1 d2 d3
    return [list \
        band [list [$core xMin] [$core yMin] [$core xMax] $macro_bottom] \
        band_west_inner [list [$d1 xMin] [$core yMin] [$d1 xMax] $macro_bottom] \
        band_east_inner [list [$d2 xMin] [$core yMin] [$d2 xMax] $macro_bottom] \
        channel_west [list [$d0 xMax] $macro_bottom [$d1 xMin] $macro_top] \
        channel_east [list [$d2 xMax] $macro_bottom [$d3 xMin] $macro_top]]
}

proc report_band_congestion {stage} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set regions [band_regions]
    set layers {M2 M3 M4 M5}

    set demand {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni $layers} continue
            set box [$guide getBox]
            set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
            dict for {name region} $regions {
                lassign $region x0 y0 x1 y1
                set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
                set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
                if {$dx <= 0 || $dy <= 0} continue
                if {$horizontal} {
                    set length [expr {double($dx) * $dy / [$box dy]}]
                } else {
                    set length [expr {double($dy) * $dx / [$box dx]}]
                }
                if {![dict exists $demand $name $layer]} { dict set demand $name $layer 0.0 }
                dict set demand $name $layer [expr {[dict get $demand $name $layer] + $length}]
            }
        }
    }
    if {![dict size $demand]} { error "congestion: no global-route guides in the band or the channels" }

    set name [$block getName]
    set report [open build/$name/reports/$stage.band.rpt w]
    puts $report [format "%-16s %-26s %s" region "box (um)" "guide demand / track capacity, per layer"]
    dict for {region box} $regions {
        set cells [lmap value $box { format %.2f [ord::dbu_to_microns $value] }]
        set line [format "%-16s %-26s" $region [join $cells " "]]
        lassign $box x0 y0 x1 y1
        foreach layer $layers {
            set tech_layer [$tech findLayer $layer]
            set pitch [$tech_layer getPitch]
            if {[$tech_layer getDirection] eq "HORIZONTAL"} {
                set capacity [expr {double($x1 - $x0) * (($y1 - $y0) / $pitch)}]
            } else {
                set capacity [expr {double($y1 - $y0) * (($x1 - $x0) / $pitch)}]
            }
            set used [expr {[dict exists $demand $region $layer] ? [dict get $demand $region $layer] : 0.0}]
            append line [format "  %s %5.1f%%" $layer [expr {100.0 * $used / $capacity}]]
        }
        puts $report $line
    }
    close $report
    puts "congestion: build/$name/reports/$stage.band.rpt"
}
