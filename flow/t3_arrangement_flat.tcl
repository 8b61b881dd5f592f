# Tap arrangement of the derivative: no bands

# Synthesis flattens the taps (T3_KEEP_flat is empty), and global placement
# puts each tap's cells where their nets are shortest. No stage reads a hook.
