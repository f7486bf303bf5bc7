# FIRST PLACEMENT FOR SCAN
# Every pin is fixed, so the flow skips its placement without pins. Scan
# chains are stitched by location, so the cells get a quick one here.
global_placement -skip_io -density $::env(PLACE_DENSITY)
