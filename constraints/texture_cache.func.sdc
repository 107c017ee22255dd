# Times in ps, capacitance in fF.

# CLOCKS
create_clock -name clk -period 690 [get_ports clk]
create_clock -name apb_clk -period 8000 [get_ports apb_clk]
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
# clk and apb_clk are asynchronous. Control bits cross through two-flop synchronizers, and
# data cross only while held under a synchronized request or acknowledge, so each crossing
# is bounded to one core period and its hold check is dropped.
set_max_delay 690 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 690 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# The resets are asserted asynchronously and enter through synchronizers of their own
# domain, so they get the same bound instead of a port budget.
set_max_delay 690 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# MODE
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports l2_* -filter "direction == output"]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# SM ports and the test ports
# Scan chain 36 runs through the APB registers and takes the APB clock's budgets.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [concat [get_ports {sm* l2_* test_mode scan_en} -filter "direction == input"] \
    [get_ports $core_scan_in]]
set core_outputs [concat [get_ports {sm* l2_*} -filter "direction == output"] [get_ports $core_scan_out]]
set_input_delay {*}$core -max 275 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 275 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# L2 ports, whose far end lies across the chip
set_input_delay {*}$core -max 380 [get_ports l2_* -filter "direction == input"]
set_output_delay {*}$core -max 380 [get_ports l2_* -filter "direction == output"]

# APB ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[36]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[36]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
