source flow/platform.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_path $::env(FLAT_REPORT)
set inputs [dict create \
    top_netlist $::env(FLAT_TOP_NETLIST) \
    top_spef $::env(FLAT_TOP_SPEF) \
    bank_netlist $::env(FLAT_BANK_NETLIST) \
    bank_spef $::env(FLAT_BANK_SPEF) \
    sdc $::env(FLAT_SDC)]
dict for {role file} $inputs {
    if {![file isfile $file]} { error "flat timing: no $role at $file" }
}
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
if {$development} {
    puts "######## FLAT TIMING ON DEVELOPMENT INPUTS: the top is the placed netlist with estimated wires ########"
}

# DESIGN
# No LEF is read, so the bank links as the module of its own netlist and not as its abstract.
read_corner_libs [list $corner]
read_verilog [dict get $inputs top_netlist]
read_verilog [dict get $inputs bank_netlist]
link_design texture_cache

set banks [lsort [lmap cell [get_cells -filter "ref_name == texture_bank" *] { get_full_name $cell }]]
if {[llength $banks] != 8} { error "flat timing: [llength $banks] instances of texture_bank, not 8" }
foreach bank $banks {
    if {![llength [get_cells $bank/*]]} { error "flat timing: $bank has no cells; the bank netlist did not link" }
}

# PARASITICS
proc read_parasitics {} {
    global inputs banks
    read_spef [dict get $inputs top_spef]
    foreach bank $banks {
        read_spef -path $bank [dict get $inputs bank_spef]
    }
}
read_parasitics

# CONSTRAINTS
# The SDC places the port budgets at the mean clock arrival, which is measured only once the
# tree is marked as built. That measure times the design before set_load is applied, and
# the reduced nets keep the earlier load, so the parasitics are read again afterwards.
# Port budgets count from the mean clock arrival at the registers. In the flat design that
# mean would take in the banks' registers, which lie up to 50 ps later than the top's own
# and stand on no port path, and so shift every port budget. The ports are therefore timed
# from the registers that the top's own sign-off measured for this mode and corner.
set ::clock_tree_built 1
set sdc_path [dict get $inputs sdc]
if {!$development} {
    set handle [open $::env(FLAT_TOP_CONSTRAINTS)]
    set effective [read $handle]
    close $handle
    set ::port_reference {}
    foreach {match clock pin} [regexp -all -inline -- \
        {-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $effective] {
        if {[dict exists $::port_reference $clock] && [dict get $::port_reference $clock] ne $pin} {
            error "flat timing: two reference registers for $clock in $::env(FLAT_TOP_CONSTRAINTS)"
        }
        dict set ::port_reference $clock $pin
    }
    foreach clock {clk apb_clk} {
        if {![dict exists $::port_reference $clock]} {
            error "flat timing: no reference register for $clock in $::env(FLAT_TOP_CONSTRAINTS)"
        }
    }
    proc top_reference {clock} {
        set pin [get_pins -quiet [dict get $::port_reference $clock]]
        if {![llength $pin]} { error "flat timing: reference register [dict get $::port_reference $clock] not found" }
        return [list -clock [get_clocks $clock] -reference_pin $pin]
    }
    set source [open $sdc_path]
    set text [read $source]
    close $source
    set count [regsub -all {\[at_mean_arrival (\S+)\]} $text {[top_reference \1]} text]
    if {$count != 2} { error "flat timing: expected two at_mean_arrival calls in $sdc_path, found $count" }
    set sdc_path [file rootname $report_path].sdc
    set copy [open $sdc_path w]
    puts -nonewline $copy $text
    close $copy
}
read_sdc $sdc_path
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

set report [open $report_path.new w]
proc figure {name value} {
    global report
    puts $report [format "figure %-34s %s" $name $value]
}
proc section {title} {
    global report
    puts $report "\n==== $title ====\n"
}
proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

puts $report "flat timing of texture_cache, mode $mode, corner $corner"
puts $report "inputs [expr {$development ? "development" : "sign-off"}]"
dict for {role file} $inputs {
    puts $report [format "input %-12s %s" $role $file]
}
figure banks [llength $banks]

# ANNOTATION
# A driver that feeds nothing (an unused input port or a spare adder output) has no net in
# the SPEF and is not counted as missing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat timing: cannot read report_parasitic_annotation"
}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "flat timing: unannotated driver $name is neither a pin nor a port" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing $name
    }
}
figure unannotated_loaded_drivers [llength $missing]
figure partially_annotated_drivers $partial

# SLACK BY PATH CLASS
# Each endpoint's worst path is classed by where it starts and ends.
proc place_of {name} {
    global banks
    foreach bank $banks {
        if {[string match $bank/* $name]} { return $bank }
    }
    return top
}
proc path_class {from to} {
    if {$from eq "top"} { return [expr {$to eq "top" ? "top_internal" : "top_to_bank"}] }
    if {$to eq "top"} { return bank_to_top }
    return [expr {$from eq $to ? "inside_bank" : "bank_to_bank"}]
}
set classes {top_internal top_to_bank bank_to_top inside_bank bank_to_bank}

foreach {side check} {max setup min hold} {
    figure ${check}_wns_ps [ps [sta::worst_slack_cmd $side]]
    figure ${check}_tns_ps [ps [sta::total_negative_slack_cmd $side]]
    figure ${check}_violators [sta::endpoint_violation_count $side]

    set stats {}
    foreach class $classes { dict set stats $class [list 0 "" "" "" 0] }
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -slack_max 1e30] {
        set from [get_property $path startpoint]
        set to [get_property $path endpoint]
        set slack [get_property $path slack]
        set class [path_class [place_of [get_full_name $from]] [place_of [get_full_name $to]]]
        lassign [dict get $stats $class] count worst worst_from worst_to failing
        incr count
        if {$slack < 0} { incr failing }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_from $from
            set worst_to $to
        }
        dict set stats $class [list $count $worst $worst_from $worst_to $failing]
    }
    set worst_paths($check) $stats
    foreach class $classes {
        lassign [dict get $stats $class] count worst
        figure ${check}_${class}_endpoints $count
        figure ${check}_${class}_wns_ps [expr {$count ? [format %.1f $worst] : "none"}]
    }
}

# UNCONSTRAINED ENDPOINTS
# check_setup warns only where it finds something, so a warning it gives that is not read
# here stops the run rather than pass as none.
with_output_to_variable setup_check { check_setup -verbose }
set warnings [dict create {unconstrained endpoints?} unconstrained_endpoints \
    {unclocked register/latch pins?} unclocked_register_pins \
    {input ports? missing set_input_delay} inputs_without_delay \
    {output ports? missing set_output_delay} outputs_without_delay \
    {register/latch pins? with multiple clocks} registers_with_several_clocks \
    {combinational loops? in the design} combinational_loops]
set counts {}
dict for {pattern name} $warnings { dict set counts $name 0 }
set bank_pins 0
foreach line [split $setup_check \n] {
    if {[string match "  u_bank*/*" $line]} { incr bank_pins }
    if {![string match Warning:* $line]} continue
    set known 0
    dict for {pattern name} $warnings {
        if {[regexp "^Warning: There (?:is|are) (\\d+) $pattern\\.?\$" $line -> count]} {
            dict set counts $name $count
            set known 1
        }
    }
    if {!$known} { error "flat timing: check_setup gave a warning that is not read: $line" }
}
dict for {name count} $counts { figure $name $count }
figure check_setup_pins_in_banks $bank_pins

# CLOCK AT THE BANK PORTS
# Registers on either side of each bank port, with their rising clk arrival midway between
# early and late. The scan ports are left out, as in the bank's own clock check.
proc clock_arrival {pin} {
    global corner
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}
proc flop_clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        set master [get_property $cell ref_name]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            dict set pins [get_full_name $cell]/CLK 1
        }
    }
    return $pins
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set arrival_rows {}
set worst_gap ""
foreach bank $banks {
    set inside {}
    set outside {}
    foreach pin [get_pins $bank/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {[regexp {^(clk|scan_)} $port]} continue
        if {[get_property $pin direction] eq "input"} {
            set near [get_fanout -from $pin -endpoints_only -only_cells]
            set far [get_fanin -to $pin -startpoints_only -only_cells]
        } else {
            set near [get_fanin -to $pin -startpoints_only -only_cells]
            set far [get_fanout -from $pin -endpoints_only -only_cells]
        }
        set inside [dict merge $inside [flop_clock_pins $near]]
        set outside [dict merge $outside [flop_clock_pins [lmap cell $far {
            expr {[place_of [get_full_name $cell]] eq "top" ? $cell : [continue]}
        }]]]
    }
    set row [list $bank]
    foreach side [list $inside $outside] {
        set times {}
        foreach pin [dict keys $side] {
            set time [clock_arrival $pin]
            if {$time eq ""} { error "flat timing: no rising clk arrival at $pin" }
            lappend times $time
        }
        if {![llength $times]} { error "flat timing: no port register of $bank found" }
        lappend row [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
    }
    set gap [expr {[lindex $row 2] - [lindex $row 6]}]
    lappend row $gap
    lappend arrival_rows $row
    if {$worst_gap eq "" || abs($gap) > abs($worst_gap)} { set worst_gap $gap }
}
figure clock_bank_minus_top_ps [format %.1f $worst_gap]
# The SDC keeps the words that at_mean_arrival gave in core and apb.
foreach name {core apb} clock {clk apb_clk} {
    set words [expr {[info exists ::$name] ? [set ::$name] : {}}]
    set at [lsearch -exact $words -reference_pin]
    figure reference_pin_$clock [expr {$at < 0 ? "unknown" : [get_full_name [lindex $words $at+1]]}]
}

section "clock arrival at the bank port registers (ps)"
puts $report [format "%-8s %6s %9s %9s %9s   %6s %9s %9s %9s   %9s" \
    bank bank_n bank_mean bank_min bank_max top_n top_mean top_min top_max bank-top]
foreach row $arrival_rows {
    puts $report [format "%-8s %6d %9.1f %9.1f %9.1f   %6d %9.1f %9.1f %9.1f   %9.1f" {*}$row]
}

section "slack by path class (ps)"
puts $report [format "%-6s %-13s %10s %10s %10s   %s" check class endpoints failing wns worst_path]
foreach check {setup hold} {
    dict for {class stats} $worst_paths($check) {
        lassign $stats count worst from to failing
        puts $report [format "%-6s %-13s %10d %10d %10s   %s" $check $class $count $failing \
            [expr {$count ? [format %.1f $worst] : "-"}] \
            [expr {$count ? "[get_full_name $from] -> [get_full_name $to]" : ""}]]
    }
}

foreach {side check} {max setup min hold} {
    dict for {class stats} $worst_paths($check) {
        lassign $stats count worst from to
        if {!$count} continue
        section "worst $check path, $class"
        with_output_to_variable text {
            report_checks -path_delay $side -from $from -to $to -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1
        }
        puts $report $text
    }
}

section "parasitic annotation"
puts $report $annotation
if {[llength $missing]} {
    puts $report "loaded drivers without parasitics:"
    foreach name $missing { puts $report "  $name" }
}

section "check_setup"
puts $report $setup_check

close $report
file rename -force $report_path.new $report_path
puts "flat timing: $report_path"
