
# ------------------------------------------------------------------------------
# 1,200 MHz speed grade
# ------------------------------------------------------------------------------

# The base's outline, so that the grade drops into the same place
set floorplan(core_width)      123.552
