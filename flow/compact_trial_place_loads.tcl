# Compact build trial: loads assigned by place among the registers that stay

set copy_assignment place
