# bump sources on the M9 straps follow once the grid is frozen
[power]
workload = "test=workload,seed=12"
