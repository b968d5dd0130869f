# Sign-off of the top level, shared by its function and shift-window runs
design = "designs/powassan_rl.json"
patience = 3

# The top's final database is the second hold ECO pass's
# (flow/scripts/eco_hold.tcl, 6_eco2). The runs that the ECOs read judge
# the routed database (-D final=6_final), the clock ECO's (6_clk), the setup
# ECO's (6_setup) and the first hold ECO's (6_eco).
[vars]
final = "6_eco2"

[files]
synth = "build/powassan_rl/1_synth.v"
odb = "build/powassan_rl/$final.odb"
gds = "build/powassan_rl/$final.gds"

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

# APB addresses are byte addresses of word registers (interface, APB port)
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are words, so address bits 1:0 are ignored"

# Crossings between clk and pclk (specification, sections Events and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "defaults_restored", "u_apb_handshake.acknowledge", "u_apb_handshake.request", "u_event_ring.read_gray", "u_event_ring.u_write_pointer_sync.async_in"]
reason = "status bits, the request and acknowledge of the APB handshake and the event ring's Gray pointers, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
reason = "asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset_sync.stage"]
reason = "asserted asynchronously and released through the APB reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_apb_reset_sync.stage[1]", "u_core_reset_sync.stage[1]"]
reason = "each side sees the other side's reset through a synchronizer of its own"

# In capture the reset synchronizers are bypassed, and the capture
# constraints time no path from scan_in and the resets: the tester holds
# scan_in still and changes rst_n and presetn only with clk stopped for 4 ns
# on each side (specification, section Clocks and modes), which the
# testbench asserts.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "presetn", "scan_in"]
reason = "tester-held in capture: scan_in still, the resets changed only with the test clock stopped for 4 ns on each side (specification, section Clocks and modes); asserted by the testbench"

[[crossing]]
scheme = "qualified"
from = ["profile_word"]
to = ["prof_wr_data"]
reason = "profile write data held on the APB side and taken by the core side only after the handshake's request has crossed"

[[crossing]]
scheme = "qualified"
from = ["core_response"]
to = ["apb_prdata"]
reason = "core read data held until the handshake's acknowledge has crossed back"

[[crossing]]
scheme = "qualified"
from = ["target_request", "u_core_regs.request_write"]
reason = "request fields held from the APB access until the handshake's acknowledge returns"
