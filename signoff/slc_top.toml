# Slice top level: implementation files
include = ["signoff/slc_top.limits.toml", "signoff/slc_top.function.toml", "signoff/slc_top.power.toml"]
design  = "design.json"

[files]
synth = "build/flow/slc_top/results/asap7/slc_top/base/1_2_yosys.v"
odb   = "build/flow/slc_top/results/asap7/slc_top/base/6_final.odb"
gds   = "build/flow/slc_top/results/asap7/slc_top/base/6_final.gds"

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

# Routed partitions, one timing view a corner
[[macro]]
name = "slc_tag"
lef  = "build/flow/slc_tag/abstract/slc_tag.lef"
gds  = "build/flow/slc_tag/results/asap7/slc_tag/base/6_final.gds"
lib  = { slow = "build/flow/slc_tag/abstract/slc_tag_slow.lib", typical = "build/flow/slc_tag/abstract/slc_tag_typical.lib", fast = "build/flow/slc_tag/abstract/slc_tag_fast.lib" }

[[macro]]
name = "slc_bank"
lef  = "build/flow/slc_bank/abstract/slc_bank.lef"
gds  = "build/flow/slc_bank/results/asap7/slc_bank/base/6_final.gds"
lib  = { slow = "build/flow/slc_bank/abstract/slc_bank_slow.lib", typical = "build/flow/slc_bank/abstract/slc_bank_typical.lib", fast = "build/flow/slc_bank/abstract/slc_bank_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/slc_top.sdc", "constraints/slc_top_ties.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slc_top.sdc", "constraints/slc_top_ties.sdc"]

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
