# The mbist run's clean BIST pass, all 12 SRAMs marching: the first time bist_active is high (make x16-power-windows).
[power]
workload = "test=mbist"
mode = "mbist"
from_ns = 14021.25
to_ns = 52548.75
# Each of the two lanes counts at lane_1066's mbist scenario: power_mw 28.290 of the revision's run build/power_1066/lane_mbist.
macro_mw.lane = 28.290

# Two lanes of release 1.5 and the top's own 20.1 mW of release 1.5 in this scenario, with 2% to spare.
[[goal]]
figure = "power_mw"
max = 80.5
