# The bench's workload run, map off, no errors: the figure recorded so far.
[power]
workload = "test=workload"
mode = "func"
# Each of the two lanes counts at lane_1066's compare scenario: power_mw 26.571 of the revision's run build/power_1066/lane_compare.
macro_mw.lane = 26.571

# Two lanes of release 1.5 and the top's own 9.6 mW of release 1.5 in this scenario, with 2% to spare.
[[goal]]
figure = "power_mw"
max = 65.7
