# Data bank partition: implementation files
include = "signoff/slc_bank.limits.toml"
design  = "designs/slc_bank.json"

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc  = ["constraints/slc_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slc_bank.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis; the RTL ties scan_out low"
