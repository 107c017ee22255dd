# TOP POWER GRID
# top_power_grid builds the grid. The floorplan builds it without the straps that complete
# it over the banks' middles and along the spine's south edge and the east edge (complete 0); the clock-tree stage
# rips that grid up and builds the complete one on the placed design (complete 1). The
# extra straps stand over the banks and at the core's edges, where the placer would read
# them as routing blockage: with them in the floorplan (trial C in the closure record) the
# hub was placed differently and its paths into the bank stations missed setup by 67.7 ps
# after routing. Built after placement, they leave the placement as it was.

# Supply pins of every instance, and the core's domain.
proc top_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}

proc top_power_grid {complete} {
    set block [ord::get_db_block]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "texture_bank"} { lappend banks $inst }
    }
    if {[llength $banks] != 8} { error "pdn: expected 8 banks, found [llength $banks]" }
    set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
    set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]

    top_supplies

    # CORE GRID
    # M9 carries one VDD and one VSS strap under every column of the 50 um bump grid,
    # 8 um apart, so a bump of either net lands on its own strap. M8 ties them across.
    # M6 and M7 are shared with the signal buses and stay sparse.
    set bump_pitch 50.0
    set bump_offset 25.0
    define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    # M5 stands every 5.4 um for each net. At 10.8 um the hub's dense cells reached their
    # straps along up to 5.4 um of M1 and M2 rail and dropped 17.2 mV on VDD in the whole
    # sign-off of run 20 (at a clock leaf buffer in the hub's north part).
    add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 2.7
    add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 1.35
    if {$complete} {
        # M7 is drawn every 3.6 um for each net here, and all but every third strap of a
        # net is cut back to the banks' middle bands after pdngen (below).
        add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 3.6 -offset 1.8
    } else {
        add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 5.4
    }
    # M8 carries no signals, so its straps are as wide as the layer allows (2.0 um) and a
    # pair stands every 6.25 um: sign-off feeds each M9 strap along its length, and on the
    # built grid (1.6 um pairs every 25 um) the largest currents of the top's own cells ran
    # along M8 between the M9 straps, 50 um apart.
    add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch [expr {$bump_pitch / 8}] \
        -offset 1.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 6.4 -pitch $bump_pitch \
        -offset [expr {$bump_offset - 4.8}]

    # SPINE'S EDGES
    # The M6 straps repeat every 10.8 um for each net, and at each edge of the spine one
    # net's strap falls into a bank row's halo and is cut there. The cells along that edge
    # then reach that net on M6 5 to 11 um away, along the 0.12 um M5 straps (5.15 ohm/um).
    # At the south edge that was VSS (16.4 mV beside bank 7 on the release grid, top_ir6c);
    # at the north edge it was VSS too (14.6 mV 2.7 um below bank 0 in the whole sign-off of
    # run 20), and VDD reached the south edge's cells from 109.89 um only. Each edge
    # therefore gets a strap of each net clear of the halo: at the south edge VSS two rows
    # north of the halo with VDD 0.54 um above it, at the north edge VSS 0.54 um below the
    # VDD strap that runs along the halo (142.29 um).
    if {$complete} {
        set south_edge 0
        set north_edge 1e9
        foreach inst $banks {
            set box [$inst getBBox]
            if {[$inst getOrient] eq "MX"} {
                set south_edge [expr {max($south_edge, [ord::dbu_to_microns [$box yMax]])}]
            } else {
                set north_edge [expr {min($north_edge, [ord::dbu_to_microns [$box yMin]])}]
            }
        }
        set halo 1.08
        set vdd_first 1.35
        set vss_first [expr {$vdd_first + 5.4}]
        set cut [expr {$vss_first + 10.8 * floor(($south_edge + $halo - $core_y - $vss_first + 0.144) / 10.8)}]
        set north_vdd [expr {$vdd_first + 10.8 * floor(($north_edge - $halo - $core_y - $vdd_first - 0.144) / 10.8)}]
        set edge_straps [list VSS [expr {$cut + 0.54}] VDD [expr {$cut + 1.08}] VSS [expr {$north_vdd - 0.54}]]
        foreach {net offset} $edge_straps {
            add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -number_of_straps 1 \
                -offset $offset -nets $net
            puts [format "pdn: %s strap at the spine's edge, %.3f um" $net [expr {$core_y + $offset}]]
        }
    }

    # EAST EDGE
    # The M5 straps repeat from the core's west edge, so the last VSS strap ends short of the
    # east edge (983.34 um) while VDD has one at 986.04 um. The L2 port's cells along that
    # edge reach VSS over their rails, and on run 13 (VSS every 10.8 um, the last at 980.64
    # um) a clock buffer there was the top's worst (12.7 mV on VSS). A VSS strap is added
    # there, half a row height inside the core's edge.
    if {$complete} {
        set core_east [ord::dbu_to_microns [[$block getCoreArea] xMax]]
        add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 10.8 -number_of_straps 1 \
            -offset [expr {$core_east - 0.72 - $core_x}] -nets VSS
        puts [format "pdn: VSS strap at the east edge, %.3f um" [expr {$core_east - 0.72}]]
    }

    # Cut pitches keep the stacked vias apart as the rule deck wants on V6 and V8.
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # BANK GRID
    # A bank has its straps and supply pins on M5, and the top's M6 straps join them from
    # above. Sign-off draws a bank's current at the middle of each of its M5 strap pins
    # (49.95 um from the bank's south edge in its own view; the south row's MX mirrors it to
    # 49.42 um), where the core grid's nearest M6 strap of the same net passed 2.7 um away:
    # over that much of a 0.12 um M5 strap (5.15 ohm/um) each strap's 1.4 mA dropped
    # 19.7 mV. Each bank therefore gets a pair of M6 straps across that middle, VSS below
    # VDD. The floorplan's pair is 0.288 um wide, the centres 0.25 um either side of the
    # middle; the complete grid's is 0.416 um wide with the wide-metal spacing of 0.072 um,
    # the centres 0.244 um from the middle. The offsets are the VSS strap's centre above the
    # bank's south edge.
    if {$complete} {
        set width 0.416
        set spacing 0.072
        set offsets {R0 49.699 MX 49.173}
    } else {
        set width 0.288
        set spacing 0.212
        set offsets {R0 49.693 MX 49.167}
    }
    foreach {orient offset} $offsets {
        set grid bank_$orient
        define_pdn_grid -name $grid -macro -cells texture_bank -voltage_domains CORE \
            -orient $orient -halo 1.08
        add_pdn_stripe -grid $grid -layer M6 -width $width -spacing $spacing -pitch 99.0 \
            -offset $offset -number_of_straps 1 -starts_with GROUND
        add_pdn_connect -grid $grid -layers {M5 M6}
        add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    }

    pdngen

    if {$complete} { cut_to_bands $banks $offsets [expr {$core_x + 5.4}] }
}

# M7 BETWEEN THE CORE'S STRAPS
# On top run 11, with M7 every 10.8 um for each net, the banks' current ran along the one
# M6 strap across each bank's middle to the nearest M7 strap and dropped about 10 mV there,
# and the M7 run up to M8 about 5 mV more. Only the band across a bank's middle carries that
# current, so the straps between the core's every third one are kept only within 12.5 um of
# each bank's middle, which reaches four M8 straps of each net. Elsewhere they are removed
# with their vias, and M7 stays free for signals as before.
proc cut_to_bands {banks offsets first_strap} {
    set block [ord::get_db_block]
    set band 12.5
    set pitch [ord::microns_to_dbu 10.8]
    set origin [ord::microns_to_dbu $first_strap]
    set tolerance [ord::microns_to_dbu 0.01]
    set kept {}
    foreach inst $banks {
        set box [$inst getBBox]
        set middle [expr {[ord::dbu_to_microns [$box yMin]] + [dict get $offsets [$inst getOrient]] + 0.244}]
        lappend kept [list [$box xMin] [$box xMax] \
            [ord::microns_to_dbu [expr {$middle - $band}]] [ord::microns_to_dbu [expr {$middle + $band}]]]
    }
    set removed_vias 0
    set cut_straps 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set phase [expr {($x - $origin) % ($pitch / 2)}]
                set core_strap [expr {$phase < $tolerance || $phase > $pitch / 2 - $tolerance}]
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    if {$via eq "NULL"} continue
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    if {"M7" ni $layers || $core_strap} continue
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    set inside 0
                    foreach area $kept {
                        lassign $area x_low x_high y_low y_high
                        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} { set inside 1 }
                    }
                    if {!$inside} {
                        odb::dbSBox_destroy $box
                        incr removed_vias
                    }
                    continue
                }
                if {[[$box getTechLayer] getName] ne "M7" || $core_strap} continue
                set pieces {}
                foreach area $kept {
                    lassign $area x_low x_high y_low y_high
                    if {$x < $x_low || $x > $x_high} continue
                    set low [expr {max([$box yMin], $y_low)}]
                    set high [expr {min([$box yMax], $y_high)}]
                    if {$low < $high} { lappend pieces [list $low $high] }
                }
                set layer [$box getTechLayer]
                set shape [$box getWireShapeType]
                set x_low [$box xMin]
                set x_high [$box xMax]
                odb::dbSBox_destroy $box
                foreach piece $pieces {
                    odb::dbSBox_create $swire $layer $x_low [lindex $piece 0] $x_high [lindex $piece 1] $shape
                }
                incr cut_straps
            }
        }
    }
    if {!$cut_straps} { error "pdn: no M7 strap between the core's was cut to the bands" }
    puts "pdn: $cut_straps M7 straps between the core's cut to the banks' middle bands, $removed_vias vias removed"
}
