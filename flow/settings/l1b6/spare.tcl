# one group in each column of the shorter strip
set spare_columns 7
