[power]
workload = "test=workload"
mode = "func"
