# Trial of the derivative: more hold margin into the memories

# Repairs count a hold uncertainty of 0.15 ns at the memories' clock pins in
# place of the grade's 0.1 ns, for layouts whose memory inputs came out below
# 0.1 ns at sign-off.
set memory_hold_uncertainty 0.15
