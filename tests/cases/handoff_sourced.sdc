# Partition constraints that still source the sign-off SDC procedures

create_clock -name core_clk -period 1000 [get_ports core_clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -max 400 [get_ports eb_rd_addr*]
