# FLOORPLAN
set utilization 0.60                  ;# the design point is 0.56
