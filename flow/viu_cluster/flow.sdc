# viu_cluster flow constraints

# Core clock
set clk_period 1111
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Slew target below the 320 ps limit
# The first routed cluster had 26 pins over the limit at sign-off, small
# inverters on long spine nets that repair left at the limit; repair now
# aims 80 ps lower, as in the slice.
set_max_transition 240 [current_design]

# The scan enable is left free here, so that shift paths get hold repair at
# the core period. The sign-off modes hold it by case analysis.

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

# Time the scan enable's setup at the shift clock
# It switches only before and after shift, whose clock is 10 ns, so its
# paths get nine core cycles for setup and keep their hold check at the same
# edge. The chains themselves stay single cycle and get hold repair.
# This file serves placement and repair only. Sign-off's shift mode leaves
# scan_enable free and times setup and hold from the port, with its 20%
# budget at the 10 ns shift period, to the scan-enable pin of every scan
# flip-flop and the test enable of every clock gate, with no exception.
set_multicycle_path -setup 9 -from [get_ports scan_enable]
set_multicycle_path -hold 8 -from [get_ports scan_enable]

# Asynchronous reset
# rst_n clears the reset synchronizer and the four port flags directly. Its
# release must reach them all within one cycle; release timing against clk
# is covered by the synchronizer, and the flags' D inputs stay low until the
# synchronized reset ends, so removal is not checked.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
