# Sign-off of the top level, shared by its function and shift-window runs
design = "designs/powassan_rl.json"
patience = 3

[files]
synth = "build/powassan_rl/1_synth.v"
odb = "build/powassan_rl/6_final.odb"
gds = "build/powassan_rl/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/powassan_rl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/powassan_rl.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/powassan_rl.capture.sdc"]

# Test ports in function mode are held at 40% of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.448]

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
