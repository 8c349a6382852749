# The bench's workload run, map off, no errors: the figure recorded so far.
[power]
workload = "test=workload"
mode = "func"
# Each lane counts at lane_1066's compare scenario: power_mw 26.571 of the revision's run build/power_1066/lane_compare.
macro_mw.lane = 26.571
