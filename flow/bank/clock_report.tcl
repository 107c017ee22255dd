# CLOCK ARRIVALS
# Arrival of the rising clk edge at every register clock pin, midway between early and
# late, for one corner. Macros and clock gates are no sinks of the tree and are left out.
proc register_arrivals {corner} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set master [[[$pin instance] cell] name]
        if {![string match SDFH* $master] && ![string match DFF* $master]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            error "clock report: no rising clk arrival at [get_full_name $pin] at the $corner corner"
        }
        dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    if {![dict size $arrivals]} { error "clock report: no register found at the $corner corner" }
    return $arrivals
}

# Registers that launch to an output or capture from an input. The scan ports are left out
# because case analysis holds them in the functional mode.
proc port_registers {} {
    set inputs [lmap port [all_inputs -no_clocks] {
        expr {[regexp {^scan_} [get_full_name $port]] ? [continue] : $port}
    }]
    set outputs [lmap port [all_outputs] {
        expr {[regexp {^scan_} [get_full_name $port]] ? [continue] : $port}
    }]
    set names {}
    foreach inst [get_fanout -from $inputs -endpoints_only -only_cells] {
        if {[get_full_name $inst] ne ""} { dict set names [get_full_name $inst] 1 }
    }
    foreach inst [get_fanin -to $outputs -startpoints_only -only_cells] {
        if {[get_full_name $inst] ne ""} { dict set names [get_full_name $inst] 1 }
    }
    return [dict keys $names]
}

# Insertion delay and spread of the tree at each corner, and how far the registers on port
# paths lie from the mean arrival. With a limit in ps, a register beyond it is an error.
proc report_clock_arrivals {stage {limit ""}} {
    set block [ord::get_db_block]
    set name [$block getName]
    set port_registers [port_registers]
    if {![llength $port_registers]} { error "clock report: no register on a port path" }

    set report [open build/$name/reports/$stage.clock.rpt w]
    puts $report [format "%-8s %8s %8s %8s %8s %8s %10s  %s" corner sinks mean_ps min_ps max_ps spread_ps port_off_ps worst_port_register]
    set failed {}
    foreach corner {slow fast} {
        set arrivals [register_arrivals $corner]
        set times [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst 0.0
        set worst_pin ""
        set counted 0
        foreach inst $port_registers {
            set pin "$inst/CLK"
            if {![dict exists $arrivals $pin]} continue
            incr counted
            set off [expr {[dict get $arrivals $pin] - $mean}]
            if {abs($off) > abs($worst)} {
                set worst $off
                set worst_pin $pin
            }
        }
        if {!$counted} { error "clock report: none of the port registers has a clock arrival" }
        puts $report [format "%-8s %8d %8.1f %8.1f %8.1f %8.1f %10.1f  %s" $corner [llength $times] $mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $worst $worst_pin]
        if {$limit ne "" && abs($worst) > $limit} {
            lappend failed [format "%s at %s: %+.1f ps from the mean of %.1f ps" $worst_pin $corner $worst $mean]
        }
    }
    puts $report "port_registers [llength $port_registers]"
    foreach corner {slow fast} {
        puts $report "\nclock skew, $corner corner"
        with_output_to_variable text [list report_clock_skew -corner $corner -digits 1]
        puts $report $text
        puts $report "clock latency, $corner corner"
        with_output_to_variable text [list report_clock_latency -corner $corner -digits 1]
        puts $report $text
    }
    close $report
    puts "clock report: build/$name/reports/$stage.clock.rpt"

    if {[llength $failed]} {
        error "clock report: port registers beyond $limit ps of the mean arrival:\n[join $failed \n]"
    }
}
