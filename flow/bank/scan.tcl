# SCAN REPLACEMENT
# Every DFFHQN becomes the SDFH of the same size and Vt. Its SE joins scan_en at once,
# and SI stays open until the chains are stitched after global placement.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0

    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
        set name [$inst getName]
        set orient [$inst getOrient]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        $scan_flop setOrient $orient
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }

    set plain [lmap inst [$block getInsts] {
        expr {[string match DFF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
    }]
    if {[llength $plain]} {
        error "scan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
    }
    puts "scan: $swapped flops replaced by scan flops"
}

# CHAIN STITCHING
# The flops are cut into vertical strips of equal count, one chain a strip. A chain climbs
# the west half of its strip and comes back down the east half, so that both ends lie near
# the scan pins on the south edge. SDFH has only QN, so every stage inverts.
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set band [ord::microns_to_dbu 2.16]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set half [expr {[llength $strip] / 2}]
        set up [serpentine [lrange $strip 0 [expr {$half - 1}]] $band]
        set down [lreverse [serpentine [lrange $strip $half end] $band]]
        set order [lmap flop [concat $up $down] { lindex $flop 0 }]
        set order [keep_synchronizer_off_end $order]

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        connect_scan_out $block "scan_out\[$chain\]" $previous
        puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }

    # Ties that drove only the scan outputs
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set net [[lindex [$inst getITerms] [lsearch -exact [lmap i [$inst getITerms] {$i isOutputSignal}] 1]] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
}

# Bands of rows from south to north, alternating direction
proc serpentine {flops band} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set east 0
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -index 1 [dict get $rows $row]]
        if {$east} { set line [lreverse $line] }
        lappend order {*}$line
        set east [expr {!$east}]
    }
    return $order
}

# A chain must not end on the first stage of a synchronizer, where the scan output would
# sample a metastable flop. The sync_2ff wrapper names that stage meta. Such a flop trades
# places with the last flop that is not one.
proc keep_synchronizer_off_end {order} {
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        set name [[lindex $order $i] getName]
        if {![string match -nocase *sync* $name] && ![string match *.meta* $name]} break
    }
    if {$i < 0} { error "scan: a chain holds synchronizer flops only" }
    if {$i != $last} {
        set flop [lindex $order $i]
        set order [lreplace $order $i $i]
        set order [linsert $order end $flop]
    }
    return $order
}

# The RTL ties each scan output low, through a port buffer or straight from a tie cell.
# The tie is cut and the chain's last QN drives the port instead.
proc connect_scan_out {block port net} {
    set bterm [$block findBTerm $port]
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan: $port has no driver" }

    set inst [$driver getInst]
    set kind [[$inst getMaster] getName]
    if {[string match TIELO* $kind]} {
        $bterm disconnect
        $bterm connect $net
    } elseif {[string match BUF* $kind]} {
        set input [$inst findITerm A]
        set tie_net [$input getNet]
        if {![regexp {^TIELO} [tie_driver $tie_net]]} { error "scan: $port is not tied low" }
        $input disconnect
        $input connect $net
    } else {
        error "scan: $port is driven by $kind, not by a tie"
    }
}

proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
    }
    return ""
}

# CHAIN ORDER BY CLOCK LEAF
# Stitched by place before the tree, neighbours in a chain often sit under different leaves,
# and a later capture clock makes the shift path short of hold. Once the tree stands, the
# flops between each chain's first and last are grouped by the net at their clock pin, the
# groups in the order in which the chain first reaches them, and restitched QN to SI.
# The ends stay, so the chains keep their length, their ports and their end flops.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return $inst }
        if {![regexp {^(BUF|HB)} $master]} { error "scan: [$inst getName] ($master) stands in a chain" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc order_chains_by_leaf {chains} {
    set block [ord::get_db_block]
    set next {}
    set heads {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set previous [scan_source [$inst findITerm SI]]
        if {$previous eq ""} {
            lappend heads $inst
        } else {
            dict set next [$previous getName] $inst
        }
    }
    if {[llength $heads] != $chains} { error "scan: [llength $heads] chain heads, not $chains" }

    set moved 0
    set total 0
    foreach head $heads {
        set order [list $head]
        while {[dict exists $next [[lindex $order end] getName]]} {
            lappend order [dict get $next [[lindex $order end] getName]]
        }
        incr total [llength $order]
        set groups {}
        foreach inst [lrange $order 1 end-1] {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set middle [concat {*}[dict values $groups]]
        set previous $head
        foreach inst [concat $middle [list [lindex $order end]]] {
            set input [$inst findITerm SI]
            set net [[$previous findITerm QN] getNet]
            if {[$input getNet] ne $net} {
                $input disconnect
                $input connect $net
                incr moved
            }
            set previous $inst
        }
        puts "scan: chain from [$head getName] holds [llength $order] flops under [dict size $groups] clock nets"
    }

    if {$total != [dict size $next] + $chains} { error "scan: the chains hold $total flops, not [expr {[dict size $next] + $chains}]" }

    # Buffers left without a load
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set again 1
        }
    }
    puts "scan: $moved scan inputs restitched, $removed buffers without a load removed"
}
