# Cluster final report

# Give the power layers a resistance
# The platform leaves M8 and M9 without one, which stops the final report's
# drop analysis (PSM-0021). The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
