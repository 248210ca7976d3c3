# Slice ECO round

# Apply to the routed slice, loaded with the sign-off parasitics of each corner
set eco_setup_margin 0.00
set eco_hold_margin 0.10
set eco_fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Free the fill and open the routing for changes
remove_fillers
global_route -start_incremental

# Mend setup first, then hold, whose margin covers the SRAMs' hold on address and data
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize the new and resized cells only, and route what they touched
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5

# Refill without decap cells and join the supplies
filler_placement $eco_fillers
global_connect
