# Outline frozen from the derivative's first synthesis: 267,943 um2 of cells and 619,896 um2 of
# macros at 52% give 1,707,383 um2 of core, which 139 rows of 6,770 sites hold (3,249.6 x
# 525.42 um) in a die of 3,269.76 x 548.10 um, the closest to 6:1 on the row grid.
set core_sites 6770
set core_rows 139

# The table beside the FIFO leaves the hub units the whole band above the bank row, 324 um
# against 123 um under a table at the hub. Trial placements of both gave the same setup slack
# and no overflow at global route, and 3.6% less wire with the table here.
set table_site fifo
