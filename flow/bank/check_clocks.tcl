source flow/platform.tcl
source flow/bank/clock_report.tcl

# The registers on port paths must lie within the limit (30 ps) of the mean clock arrival at every
# corner, so that the top can balance its tree against one figure for the bank.
set database $::env(CHECK_DB)
read_db $database
read_corner_libs {slow fast}
set ::clock_tree_built 1
read_sdc constraints/texture_bank.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
report_clock_arrivals [file rootname [file tail $database]]_check $::env(CLOCK_LIMIT)
