# Late core_clk at one partition

# Set the first cell behind u_slice_1/core_clk to 150 ps, as a late branch from the top's clock root
# would. The delay replaces the buffer's own, so read flat every core_clk register of u_slice_1 lands
# about 110 ps later than its neighbours, past the 600 ps insertion and the 100 ps skew across the
# hierarchy.
set entry [get_pins -of_objects [get_nets u_slice_1/core_clk] -filter "direction == input"]
set buffer [get_cells -of_objects $entry]
set_assigned_delay -cell -from $entry -to [get_pins -of_objects $buffer -filter "direction == output"] 150
puts "case: [get_full_name $buffer] delayed to 150 ps"
