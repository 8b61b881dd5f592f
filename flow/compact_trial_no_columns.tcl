# Compact build trial: no columns under the supply straps

set strap_column_density 100
