# The mbist run's clean BIST pass, all 22 SRAMs marching: the window is the first time BIST is active.
[power]
workload = "test=mbist"
mode = "mbist"
from_ns = 20306.25
to_ns = 58833.75
