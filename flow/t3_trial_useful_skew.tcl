# Trial of the derivative: useful skew in the clock tree

# The tree may spend skew on the tap products' paths, within a wider skew
# limit. The tree builder declined it (CTS-0925), so this stays a trial.
set clock_max_skew 0.3
set clock_useful_skew 0.2
