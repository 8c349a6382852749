# The map run's first sweep, in the lane's window, which ends after the last map write-back of every lane.
[power]
workload = "test=map"
mode = "func"
from_ns = 48176.25
to_ns = 48663.75
# Each lane counts at lane_1066's sweep scenario: power_mw 67.826 of the run build/so/lane_sweep.
macro_mw.lane = 67.826
