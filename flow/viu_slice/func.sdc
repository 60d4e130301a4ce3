# viu_slice functional mode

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
# Every one is registered at the slice edge. The spine keeps 650 ps for its
# clock-to-output and up to 300 um of buffered wire. The -min is the fast
# corner clock-to-output of a spine register less the skew between the trees.
set spine_inputs [get_ports {rst d_* ld_* xin_*}]
set_input_delay {*}$outside -max 650 $spine_inputs
set_input_delay {*}$outside -min 20 $spine_inputs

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
