# viu_cluster functional mode with a 600 ps clock

source flow/viu_cluster/func.sdc

# Core clock, far beyond what the design closes
create_clock -name clk -period 600 [get_ports clk]
