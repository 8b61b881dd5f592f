# Compact build trial: timing weights alone in global placement

set place_routability_driven 0
