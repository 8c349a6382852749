# The map run's first sweep, in the lane's window, which ends after the last map write-back of every lane.
[power]
workload = "test=map"
mode = "func"
from_ns = 48176.25
to_ns = 48663.75
# Each lane counts at lane_1066's sweep scenario: power_mw 51.242 of the revision's run build/power_1066/lane_sweep
# (and of the lane's whole sign-off run, whose default scenario is the sweep).
macro_mw.lane = 51.242
