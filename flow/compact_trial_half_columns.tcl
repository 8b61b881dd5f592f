# Compact build trial: the columns under the supply straps at half density

set strap_column_density 50
