# The map run's first sweep on the derivative: the grade's 65 cycles from lane 0's first dwell (make x16-power-windows).
[power]
workload = "test=map"
mode = "func"
from_ns = 28391.25
to_ns = 28878.75
# Each of the two lanes counts at lane_1066's sweep scenario: power_mw 51.242 of the revision's run build/power_1066/lane_sweep
# (and of the lane's whole sign-off run, whose default scenario is the sweep).
macro_mw.lane = 51.242

# Two lanes of release 1.5 and the top's own 10.2 mW of release 1.5 in this scenario, with 2% to spare.
[[goal]]
figure = "power_mw"
max = 117.1
