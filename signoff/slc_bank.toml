# Data bank partition: implementation files
include = ["signoff/slc_bank.limits.toml", "signoff/slc_bank.function.toml"]
design  = "designs/slc_bank.json"

[files]
synth = "build/flow/slc_bank/results/asap7/slc_bank/base/1_2_yosys.v"
odb   = "build/flow/slc_bank/results/asap7/slc_bank/base/6_final.odb"
gds   = "build/flow/slc_bank/results/asap7/slc_bank/base/6_final.gds"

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

# Partition port budgets: 200 ps from pin to register and 150 ps from register
# to pin inside the partition, out of the 1.0 ns crossing. For hold, inputs
# change at least 10 ps after the mean clock arrival and outputs may change
# from 20 ps before it, from flat timing (specification section 12.4)
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.01, 0.8]
output_ns = [0.02, 0.85]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

# In shift, scan enable gets 1 ns inside the partition, because it reaches
# every scan flop and clock gate; the other ports keep the func shares
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.01, 9.0]
output_ns = [0.02, 9.85]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

[[timing.port]]
name      = "b_*"
modes     = ["shift"]
input_ns  = [0.01, 9.8]
output_ns = [0.02, 9.85]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.01, 9.8]
output_ns = [0.02, 9.85]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

[[timing.port]]
name      = "mesh_srst_n"
modes     = ["shift"]
input_ns  = [0.01, 9.8]
output_ns = [0.02, 9.85]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

# Inputs that the bank does not read
[[allow]]
what   = "unread_input"
names  = ["b_cmd_header[22]", "b_cmd_header[23]", "test_mode"]
reason = "the bank sets the beat and poison bits of every header it sends itself, so bits 22 and 23 of the command header are not read; test_mode only bypasses the reset synchronizers, which are at the top, and stays on the bank's ports with the rest of the scan interface"
