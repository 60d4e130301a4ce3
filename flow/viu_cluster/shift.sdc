# viu_cluster scan shift mode

# Shift clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The scan enable is left free, so that its switch between shift and
# capture is timed: setup and hold from the port, with the 20% budget below,
# to the scan-enable pin of every scan flip-flop and the test enable of every
# clock gate. Shift paths through the scan inputs and capture paths through
# the data inputs are both timed at this period.

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports scalar_*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every synchronous port, 20% of the period
set port_budget [expr {0.2 * $clk_period}]
set data_inputs [get_ports {issue_valid issue_config issue_scalar[*] issue_op* load_valid load_vd[*] load_data[*] scan_enable scan_in[*]}]
set data_outputs [all_outputs]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Asynchronous reset
# rst_n clears the reset synchronizer and the four port flags directly. Its
# release must reach them all within one core cycle; removal is not checked,
# because the flags' D inputs stay low until the synchronized reset ends.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
