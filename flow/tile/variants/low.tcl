# runs geneva16-02 to geneva16-05: the derivative tile at the height of a
# top core of 309 rows, the tallest that the outline goal allows at 2:1
set core_rows 149
