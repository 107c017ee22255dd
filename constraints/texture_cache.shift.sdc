# Times in ps, capacitance in fF.

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk apb_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros inside the banks have a typical view only, so they carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# CLOCK CROSSINGS
# The two clocks stay asynchronous in shift mode. Each chain holds one domain, so only the
# functional crossings remain, under the same bound as in functional mode.
set_max_delay 690 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 690 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# The resets are asserted asynchronously and enter through synchronizers of their own
# domain, so they get the same bound instead of a port budget.
set_max_delay 690 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# MODE
# Shift mode holds the scan enable and the test mode high, which opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports l2_* -filter "direction == output"]

# PORT BUDGETS
# The tester gives 2.5 ns on each side. Chain 36 holds the apb_clk registers, and every
# other chain the clk registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# The bits of the clk chains are listed one by one, because a pattern on a bus port
# matched none of them in sign-off's reading.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [concat [get_ports {sm* l2_* test_mode scan_en} -filter "direction == input"] \
    [get_ports $core_scan_in]]
set core_outputs [concat [get_ports {sm* l2_*} -filter "direction == output"] \
    [get_ports $core_scan_out]]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[36]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[36]}]

set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 2500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
