include = "signoff/tmu.limits.toml"
design = "design.json"

[files]
synth = "build/tmu/synth/tmu.v"
def = "build/tmu/final/tmu.def"
gds = "build/tmu/final/tmu.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode, which carry nothing there but stay timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# crossings, named by the registers that launch them
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each entering the two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req*"]
reason = "four-phase request level from the ring node into a two-flop synchronizer in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_regs.ack*"]
reason = "four-phase acknowledge level from the ring registers into a two-flop synchronizer in ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.packet*"]
reason = "write flag, address and write data stay in the packet while the request is high, and the core reads them behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.rdata*", "u_ring_regs.done*"]
reason = "read data and done stay stable while the acknowledge is high, and the ring node takes them behind its synchronized acknowledge"

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out to 0"
