# Trial of the long-reach derivative: only the read registers held at the buffer

# The registers of the buffer's address and data pins are placed freely, as
# in the first layout of run r33.
set write_register_ports {}
