# Power and IR of the top in the top group's 2 ns shift slot
# The specification judges one group's edge averaged over its 2 ns slot. The
# top's clock port runs the 2 ns test clock in shift, so the slot of group 4
# (the top's own registers) is one whole cycle, from 0.25 ns before its edge,
# and sign-off judges it directly. The partitions' group gates are shut in
# that slot, so each partition counts at its static power: leakage and its
# nine SRAMs at their shift figure, 0.96 mW, from its shift run (run p10:
# 2.84 mW in all, of which 0.058 mW leakage and 0.90 mW SRAMs). The slots of
# the partitions' groups are judged by powassan_rl_shift_partition. The
# bench runs its function phases at 2 ns too, and the SRAMs draw their shift
# figure.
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
workload = "test=shift +period_ns=2"
from_ns = "group4_slot_start_ns"
to_ns = "group4_slot_end_ns"
macro_mw.fakeregfile_128x64 = 0.1
macro_mw.rl_partition = 0.96
