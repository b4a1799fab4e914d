# floorplan
# The top's outline goal allows a core of 309 rows at 2:1, so the tile takes
# 149 rows, which makes the 2 x 2 block exactly as high, and the width that
# the utilization gives.
unset core_size
set core_rows 149
