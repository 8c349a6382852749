# The bench's workload run, map off, no errors: the figure recorded so far.
[power]
workload = "test=workload"
mode = "func"
# Each lane counts at lane_1066's compare scenario: power_mw 54.114 of the run build/so/lane_compare.
macro_mw.lane = 54.114
