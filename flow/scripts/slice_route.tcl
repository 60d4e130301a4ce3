# Slice routing margins

# Repair at global route with margins for the routed wires
# Routed wires raised the slew of the scan-enable tree about 30% over its
# global-route estimate, past the Liberty limit, and the fast-corner hold of
# the register-file inputs fell from +10 ps to +1.7 ps. Global-route repair
# therefore keeps these margins.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
set ::env(HOLD_SLACK_MARGIN) 20

# Keep setup margin for the routed wires
# Setup fell from +1.1 ps at global route to -6.7 ps at sign-off on the
# add pipe's result paths.
set ::env(SETUP_SLACK_MARGIN) 15
