include = "signoff/paterna_rtu.limits.toml"
design = "design.json"

# Build folder, so a layout built elsewhere can be judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/paterna_rtu/synth.v"
def = "$build/paterna_rtu/final.def"
gds = "$build/paterna_rtu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/paterna_rtu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/paterna_rtu.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "rtu_slice"
lef = "$build/rtu_slice/rtu_slice.lef"
gds = "$build/rtu_slice/final.gds"
lib = { slow = "$build/rtu_slice/rtu_slice_SS.lib", fast = "$build/rtu_slice/rtu_slice_FF.lib", typical = "$build/rtu_slice/rtu_slice_TT.lib" }
report = "$build/signoff/rtu_slice/report.json"

# Scan ports in the functional mode, where the chains hold still, keep 40% of their clock's period outside, as in
# shift: 457 ps for the main clock's chains and 4 ns for the ring clock's chain 51.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Power of each slice for the top's power and IR analysis: the slice's own sign-off figure on the workload, written
# here from runs/signoff.csv by scripts/slice_power.py (make slice-power checks that the two agree). Without it the
# analysis gave each slice 0 W, and the top's grid carried only the page banks and its own cells.
[power]
macro_mw = { rtu_slice = 37.6936 }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[allow]]
what = "constant_output"
names = ["l1_req_addr[0]", "l1_req_addr[1]", "l1_req_addr[2]", "l1_req_addr[3]", "l1_req_addr[4]"]
reason = "every L1 request addresses one 32-byte aligned beat, so the low five address bits are zero by the interface"

# Crossings between clk and ring_clk (Paterna-RTU interface, section Register ring)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_ring.request", "u_ring.main_reset_late"]
reason = "request and acknowledge levels of the ring node's handshake, and the ring node's view of the main reset, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.performed"]
to = ["u_ring.held_read", "u_ring.held_performed"]
reason = "held by the main-clock registers until the request falls, and taken in the ring domain only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_data", "u_ring.request_index"]
reason = "held by the ring node while its request is high, and used in the main clock domain only after the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_first", "u_reset_sync.u_second"]
reason = "main reset, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_first", "u_ring_reset_sync.u_second"]
reason = "ring reset, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring.u_main_reset_hold.u_first", "u_ring.u_main_reset_hold.u_second"]
reason = "main reset into the ring node's own reset synchronizer, asserted asynchronously and released on ring_clk, so that a pulse of any length reaches the ring side"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["slice[*].u_slice.scan_in"]
modes = ["func"]
reason = "scan inputs feed only the slices' chains, which the functional mode never shifts because it holds scan_en at 0"
