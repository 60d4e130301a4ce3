# viu_cluster functional mode

# Core clock
set clk_period 1111
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan enable low: shift paths and the scan enable's own paths are
# timed in the shift mode
set_case_analysis 0 [get_ports scan_enable]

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

# Issue channel, west edge
set issue_inputs [get_ports {issue_valid issue_config issue_scalar[*] issue_op*}]
set_input_delay {*}$outside -max 450 $issue_inputs
set_input_delay {*}$outside -min 0 $issue_inputs
set_output_delay {*}$outside -max 450 [get_ports issue_ready]
set_output_delay {*}$outside -min 0 [get_ports issue_ready]

# Load data, east edge
set load_inputs [get_ports {load_valid load_vd[*] load_data[*]}]
set_input_delay {*}$outside -max 500 $load_inputs
set_input_delay {*}$outside -min 0 $load_inputs
set_output_delay {*}$outside -max 500 [get_ports load_ready]
set_output_delay {*}$outside -min 0 [get_ports load_ready]

# Store data, east edge
set_output_delay {*}$outside -max 500 [get_ports store_*]
set_output_delay {*}$outside -min 0 [get_ports store_*]

# Scalar results, north edge, to the far integer cluster
set_output_delay {*}$outside -max 610 [get_ports scalar_*]
set_output_delay {*}$outside -min 0 [get_ports scalar_*]

# Scan ports, 20% of the period
set scan_budget [expr {0.2 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_enable scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_enable scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Asynchronous reset
# rst_n clears the reset synchronizer and the four port flags directly. Its
# release must reach them all within one cycle; release timing against clk
# is covered by the synchronizer, and the flags' D inputs stay low until the
# synchronized reset ends, so removal is not checked. The timer follows no
# clear arc from a register's reset pin, so this bound holds rst_n at the
# clear pins only; make reset-flags times the clear of the four port flags
# on to their output pins against it, less each output's budget, with the
# clear arcs followed.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
