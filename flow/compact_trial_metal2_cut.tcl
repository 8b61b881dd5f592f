# Compact build trial: the block's cut of Metal2 in global route

set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
