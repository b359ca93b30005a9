
# ------------------------------------------------------------------------------
# 1,200 MHz speed grade
# ------------------------------------------------------------------------------

# The base's outline, so that the grade drops into the same place
set floorplan(spine_width)     55.404
