# Slice top level: implementation files
include = "signoff/slc_top.limits.toml"
design  = "design.json"

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Hardened partitions; their views join once they are routed
[[macro]]
name = "slc_tag"

[[macro]]
name = "slc_bank"

[[mode]]
name = "func"
sdc  = ["constraints/slc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slc_top.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis; the RTL ties scan_out low"

# Register port in shift mode, as in func
[[timing.port]]
name      = "rp_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Mesh, clock, reset and test ports: the mesh stop abuts, so 400 ps either way
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
