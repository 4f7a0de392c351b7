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

# ----------------------------------------------------------------------------
# Inputs that the top does not read
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
  "dat_in_flit[288]", "dat_in_flit[289]", "dat_in_flit[290]", "dat_in_flit[291]", "dat_in_flit[292]",
  "dat_in_flit[293]", "dat_in_flit[294]", "dat_in_flit[295]", "dat_in_flit[296]", "dat_in_flit[297]",
  "dat_in_flit[298]", "dat_in_flit[299]", "dat_in_flit[300]", "dat_in_flit[301]", "dat_in_flit[312]", "dat_in_flit[313]", "dat_in_flit[314]", "dat_in_flit[315]", "dat_in_flit[316]",
  "dat_in_flit[317]", "dat_in_flit[318]", "dat_in_flit[319]", "dat_in_flit[320]", "dat_in_flit[321]",
  "dat_in_flit[322]", "dat_in_flit[323]", "dat_in_flit[324]", "dat_in_flit[325]", "dat_in_flit[326]",
  "dat_in_flit[327]",
]
reason = "the data header's dst, src, opcode and reserved bits (flit bits 301 to 288 and 327 to 312) are ignored on dat_in, which reads txnid, beat and poison only (Apse-SLC interface, sections 3.3 and 3.3.1)"

[[allow]]
what   = "unread_input"
names  = ["rp_addr[0]", "rp_addr[1]"]
reason = "registers are word aligned and the slice ignores rp_addr[1:0] (Apse-SLC interface, section 6.1)"

[[allow]]
what   = "unread_input"
names  = [
  "rp_wdata[15]", "rp_wdata[23]", "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]",
  "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]",
]
reason = "no register has a writable field at write-data bits 15 and 23 to 30, so synthesis removes their holding flops (Apse-SLC interface, section 6.2)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["mesh_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in shift, test_mode takes both resets past their synchronisers straight to the registers (Apse-SLC specification, section 2.3), and both resets stay inactive for the whole shift, so no reset edge reaches a register while it is clocked"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_bank*.scan_in", "u_tag.scan_in"]
modes  = ["func"]
reason = "in func scan_en is held at 0, so a scan input reaches only the scan inputs of flops whose scan enable is 0 and is captured by no register; the func constraints leave its setup out for that reason, which scripts/scan_func_proof.tcl proves on the final netlists (make scan-func-proof), and shift times it against mesh_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request", "u_reg_bridge.ack_level"]
reason = "the register request level into mesh_clk and its acknowledge level back into reg_clk, each through a two-stage slc_sync (Apse-SLC specification, register bridge)"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
reason = "the register-port reset is asserted asynchronously and released through the reg_clk reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["mesh_rst_n"]
to     = ["u_mesh_reset_sync.stage1", "u_mesh_reset_sync.stage2", "u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
reason = "the mesh reset is released through the mesh_clk reset synchroniser, and it also resets the register-port side, whose reset is the AND of both resets released in reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.hold_write", "u_reg_bridge.hold_addr", "u_reg_bridge.hold_wdata"]
to     = ["u_reg_bridge.access_write", "u_reg_bridge.bus_addr", "u_reg_bridge.bus_wdata"]
reason = "the request fields are held in reg_clk flops while the request is up and are captured in mesh_clk only on the cycle that the synchronised request starts an access"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.read_data"]
to     = ["u_reg_bridge.rdata_out"]
reason = "the read data holds from the mesh_clk edge that raises the acknowledge until the next transfer, and reg_clk loads it on the rising edge of the synchronised acknowledge"
