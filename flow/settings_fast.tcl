# PLACEMENT
set place_density 0.40
