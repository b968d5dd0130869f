# Power and IR of the partition in its own 2 ns shift slot
# Partition 0 is clock group 0. The window holds its group's test clock edge
# and the falling half after it, so the power is that edge's energy averaged
# over the slot. The SRAMs draw their shift figure.
include = ["signoff/rl_partition.limits.toml", "signoff/rl_partition.common.toml"]
name = "rl_partition_shift"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "group0_slot_start_ns"
to_ns = "group0_slot_end_ns"
macro_mw.fakeram_256x64 = 0.1
macro_mw.fakeram_32x46 = 0.1
