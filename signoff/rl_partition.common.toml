# Sign-off of the hardened partition, shared by its function and shift-window runs
design = "designs/rl_partition.json"

[files]
synth = "build/rl_partition/1_synth.v"
odb = "build/rl_partition/6_final.odb"
gds = "build/rl_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rl_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rl_partition.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rl_partition.capture.sdc"]

# Port budgets from the spine: the top's ingress register to the farthest
# partition is 60 ps clock-to-output, about 620 ps of buffered wire over
# 560 um and 100 ps of margin, so 784 ps are outside and the rest inside.
# The top registers each partition's reset beside its pin.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.224]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.784]
output_ns = [0.0, 0.784]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# SRAM views
# The power figures of each SRAM are the specification's, added per instance
# under [power], so their Liberty copies carry timing alone (make sram-views).
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { slow = "build/sram_views/fakeram_256x64.lib", typical = "build/sram_views/fakeram_256x64.lib", fast = "build/sram_views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]
lib = { slow = "build/sram_views/fakeram_32x46.lib", typical = "build/sram_views/fakeram_32x46.lib", fast = "build/sram_views/fakeram_32x46.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = { slow = "build/sram_views/fakeregfile_128x64.lib", typical = "build/sram_views/fakeregfile_128x64.lib", fast = "build/sram_views/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after synthesis and stitched after placement; scan_out is tied low in the RTL"
