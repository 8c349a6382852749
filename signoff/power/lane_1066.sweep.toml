# The map run's first sweep: two-cycle dwells back to back with the map on and errors counted. The
# window runs from lane 0's first dwell to the last map write-back of lane 2, so every map bank
# updates a word each cycle through it.
[power]
workload = "test=map"
mode = "func"
from_ns = 48176.25
to_ns = 48663.75
