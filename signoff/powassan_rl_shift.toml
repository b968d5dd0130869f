# Power and IR of the top in the top group's 2 ns shift slot
# The window holds group 4's test clock edge and the falling half after it.
# Each partition counts with the power of its own group's slot, taken from
# the partition's shift-window run, although only one group switches in any
# slot: the four partitions and the top at once bound every group's slot.
include = ["signoff/powassan_rl.limits.toml", "signoff/powassan_rl.common.toml"]
name = "powassan_rl_shift"

[[macro]]
name = "rl_partition"
lef = "build/rl_partition/rl_partition.lef"
gds = "build/rl_partition/6_final.gds"
lib = { slow = "build/rl_partition/rl_partition.SS.lib", typical = "build/rl_partition/rl_partition.TT.lib", fast = "build/rl_partition/rl_partition.FF.lib" }
report = "build/signoff/rl_partition_shift/report.json"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "group4_slot_start_ns"
to_ns = "group4_slot_end_ns"
macro_mw.fakeram_256x64 = 0.1
macro_mw.fakeram_32x46 = 0.1
macro_mw.fakeregfile_128x64 = 0.1
