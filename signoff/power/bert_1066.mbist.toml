# The mbist run's clean BIST pass, all 22 SRAMs marching, in the lane's window.
[power]
workload = "test=mbist"
mode = "mbist"
from_ns = 20306.25
to_ns = 58833.75
# Each lane counts at lane_1066's mbist scenario: power_mw 28.290 of the revision's run build/power_1066/lane_mbist.
macro_mw.lane = 28.290
