# Setup repair at placement

# Repair setup on the placement's wires
# The stock flow repairs timing first after the clock tree, but the placed database is timed and gives the
# partition's views before that, so long wires are rebuffered and cells resized here already.
estimate_parasitics -placement
repair_timing_helper -setup
