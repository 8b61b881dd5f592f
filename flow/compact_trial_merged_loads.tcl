# Compact build trial: only the loads of merged registers move

set copy_assignment merged
