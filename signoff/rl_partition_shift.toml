# Power and IR of the partition in shift
# Sign-off averages power over whole clock cycles only, and the partition's
# clock in shift is group 0's pulse every 10 ns, so the window is the whole
# shift phase of the run (120 such cycles). The specification judges one
# group's edge averaged over its 2 ns slot, which is five times this average;
# checks/shift_ir.py applies that factor to this run's drop. The bench runs
# its function phases at 10 ns too, and the SRAMs draw their shift figure.
include = ["signoff/rl_partition.limits.toml", "signoff/rl_partition.common.toml"]
name = "rl_partition_shift"

[power]
mode = "shift"
workload = "test=shift +period_ns=10"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeram_256x64 = 0.1
macro_mw.fakeram_32x46 = 0.1
