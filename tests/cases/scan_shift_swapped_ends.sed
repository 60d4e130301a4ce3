# Swap the ends of slice chains 1 and 2
# Test input for scripts/scan_shift_case.sh, never applied to a netlist that is
# handed on. The drivers of scan_out[1] and scan_out[2] trade places, so each
# chain arrives at the other's port. The edit keys on the port nets, which
# OpenROAD writes under the port names.
s/(scan_out\[1\])/(scan_out_swapped)/
s/(scan_out\[2\])/(scan_out[1])/
s/(scan_out_swapped)/(scan_out[2])/
