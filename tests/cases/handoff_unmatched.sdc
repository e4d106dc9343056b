# Partition constraints with a port that the partition lacks

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay -clock core_clk -max 400 [get_ports eb_rd_addr*]
set_input_delay -clock core_clk -max 400 [get_ports eb_rd_address*]
