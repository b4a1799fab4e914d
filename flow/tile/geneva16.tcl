# floorplan
# The SRAM column sets the top's core height at 327 rows, so the tile takes
# 158 rows, which makes the 2 x 2 block exactly as high, and the width that
# the utilization gives.
unset core_size
set core_rows 158
