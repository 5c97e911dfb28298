include = "signoff/rtu_slice.limits.toml"
design = "designs/rtu_slice.json"

# Build folder, so a layout built elsewhere can be judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/rtu_slice/synth.v"
def = "$build/rtu_slice/final.def"
gds = "$build/rtu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_slice.shift.sdc"]

# Slice ports: the top's budgets split across the slice boundary (Paterna-RTU plan, section Port budgets)
[[timing.port]]
name = ["box_*"]
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.457]
output_ns = [0.0, 0.457]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Box outputs drive the top's M7 run to its bottom edge
[[timing.port]]
name = ["box_req_valid", "box_req_data*", "box_rsp_ready"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30.0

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# The page banks sit in the top, whose RTL the slice's bench runs around it.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["cfg_root[0]", "cfg_root[1]", "cfg_root[2]", "cfg_root[3]", "cfg_root[4]", "cfg_root[5]"]
reason = "nodes are 64-byte aligned, so the slice takes only the line address cfg_root[31:6] as its first fetch"

[[allow]]
what = "unread_input"
names = ["hit_data[86]", "hit_data[87]"]
reason = "the slice field of the ray number, by which the top routes each hit update to its slice; the slice reads only the slot"

[[allow]]
what = "unread_input"
names = ["hit_data[90]", "hit_data[91]", "hit_data[92]", "hit_data[93]", "hit_data[94]", "hit_data[95]"]
reason = "reserved bits of the hit update, which the interface says the unit does not read"
