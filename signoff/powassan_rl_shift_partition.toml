# Power and IR of the top in a partition group's 2 ns shift slot
# The window is group 0's slot, one whole cycle of the 2 ns test clock from
# 0.25 ns before its edge, in which the top's own registers hold still. Each
# partition counts at the power of its own group's slot, although only one
# partition's gate opens in any slot, so this run bounds the slots of groups
# 0 to 3 together. Sign-off can't window a 2 ns slot of the partition's own
# 10 ns shift clock, so that power comes from the partition's shift run
# (run p10): its static power (0.058 mW leakage, 0.90 mW SRAMs) and five
# times its dynamic power (1.88 mW averaged over the phase, one edge in five
# 2 ns cycles), 10.36 mW.
include = ["signoff/powassan_rl.limits.toml", "signoff/powassan_rl.common.toml"]
name = "powassan_rl_shift_partition"

[[macro]]
name = "rl_partition"
lef = "build/rl_partition/rl_partition.lef"
gds = "build/rl_partition/6_final.gds"
lib = { slow = "build/rl_partition/rl_partition.SS.lib", typical = "build/rl_partition/rl_partition.TT.lib", fast = "build/rl_partition/rl_partition.FF.lib" }
report = "build/signoff/rl_partition_shift/report.json"

[power]
mode = "shift"
workload = "test=shift +period_ns=2"
from_ns = "group0_slot_start_ns"
to_ns = "group0_slot_end_ns"
macro_mw.fakeregfile_128x64 = 0.1
macro_mw.rl_partition = 10.36
