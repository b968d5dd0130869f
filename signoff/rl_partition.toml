# Sign-off of the hardened partition
include = ["signoff/rl_partition.limits.toml", "signoff/rl_partition.common.toml"]

# Power and IR for the attack workload, with the SRAMs at their function figures
[power]
workload = "test=attack"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_32x46 = 0.5
