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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[allow]]
what = "constant_output"
names = ["l1_req_addr[0]", "l1_req_addr[1]", "l1_req_addr[2]", "l1_req_addr[3]", "l1_req_addr[4]"]
reason = "every L1 request addresses one 32-byte aligned beat, so the low five address bits are zero by the interface"
