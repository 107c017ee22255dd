source flow/platform.tcl
source flow/bank/clock_report.tcl
source flow/top/views.tcl
source flow/top/clock_trunk.tcl

# The registers on port paths must lie within the limit of the mean clock arrival at every
# corner; the banks' registers are reckoned through their pins as in the tree stage.
set database $::env(CHECK_DB)
read_db $database
read_corner_libs {slow fast}
read_bank_libs {slow fast}
set ::clock_tree_built 1
read_sdc constraints/texture_cache.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_bank_balance [file rootname [file tail $database]]_check
report_clock_arrivals [file rootname [file tail $database]]_check $::env(CLOCK_LIMIT)
