# Sign-off of the top level
include = ["signoff/powassan_rl.limits.toml", "signoff/powassan_rl.common.toml"]

[[macro]]
name = "rl_partition"
lef = "build/rl_partition/rl_partition.lef"
gds = "build/rl_partition/6_final.gds"
lib = { slow = "build/rl_partition/rl_partition.SS.lib", typical = "build/rl_partition/rl_partition.TT.lib", fast = "build/rl_partition/rl_partition.FF.lib" }
report = "build/signoff/rl_partition/report.json"

# Power and IR for the attack workload, with the SRAMs at their function figures
[power]
workload = "test=attack"
macro_mw.fakeregfile_128x64 = 1.0
# Each partition at its own sign-off run's power (run p11, attack workload: 14.998 mW); its
# timing view carries no power.
macro_mw.rl_partition = 15.00
