# viu_slice flow constraints

# Core clock
set clk_period 1111
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The scan enable is left free here, so that shift paths get hold repair at
# the core period. The sign-off modes hold it by case analysis.

# Slew target for repair
# Sign-off's extraction read the scan-enable tree 20% slower than global
# route did, so the flow repairs to three quarters of the 320 ps limit.
set_max_transition 240 [current_design]

# Port loads
# Drivers are left out, because the block's timing views are written from
# this file and would count a driver's delay into every arc.
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Register-file macros have a typical view only, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Dispatch, load and return inputs from spine registers
set spine_inputs [get_ports {rst d_* ld_* xin_*}]
# The shift mode gives these inputs no minimum delay, so hold is repaired
# against zero here, 20 ps below the functional budget.
set_input_delay {*}$outside -max 650 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Add-pipe result and shuffle index to the spine input registers
set spine_outputs [get_ports {xout_*}]
set_output_delay {*}$outside -max 500 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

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
