# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 and straps on M5, M6 and M7
# The M7 straps are the block's supply pins. The chip's grid joins them only along its own straps, so
# current spreads along M7 and across M6 for up to 40 um. Straps of 0.544 um on M7 every 10.8 um and
# 0.288 um on M6 dropped 1.96% of VDD with every M7 strap fed, against the top's 2.0%, so both layers
# carry twice the metal: M6 straps twice as wide, and M7 straps twice as many, since the kit allows M7
# no wider than 0.64 um. They take 23% of M6 and M7, where signals used 14% and 7%.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the M6 to M7 via cuts apart
# The generator's own arrays put the cuts 34 nm apart, and the kit's rule wants 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the SRAMs' M4 supply pins from the M5 straps
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Join the partitions' M5 supply pins from the M6 straps
define_pdn_grid -name partition -macro -cells xdb_slice -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M5 M6}
