# Compact build trial: registers without a reset are never merged

set copy_merge_unreset 0
