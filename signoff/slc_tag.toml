# Tag pipeline partition: implementation files
include = ["signoff/slc_tag.limits.toml", "signoff/slc_tag.function.toml"]
design  = "designs/slc_tag.json"

[files]
synth = "build/flow/slc_tag/results/asap7/slc_tag/base/1_2_yosys.v"
odb   = "build/flow/slc_tag/results/asap7/slc_tag/base/6_final.odb"
gds   = "build/flow/slc_tag/results/asap7/slc_tag/base/6_final.gds"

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
sdc  = ["constraints/slc_tag.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slc_tag.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis; the RTL ties scan_out low"

# Partition port budgets: 200 ps from pin to register and 150 ps from register
# to pin inside the partition, out of the 1.0 ns crossing. For hold, inputs
# change at least 30 ps after the mean clock arrival and outputs may change
# from the mean on, from flat timing (specification section 12.4)
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.03, 0.8]
output_ns = [0.0, 0.85]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

# In shift, scan enable gets 1 ns inside the partition, because it reaches
# every scan flop and clock gate; the other ports keep the func shares
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.03, 9.0]
output_ns = [0.0, 9.85]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

[[timing.port]]
name      = "t_*"
modes     = ["shift"]
input_ns  = [0.03, 9.8]
output_ns = [0.0, 9.85]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.03, 9.8]
output_ns = [0.0, 9.85]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

[[timing.port]]
name      = "mesh_srst_n"
modes     = ["shift"]
input_ns  = [0.03, 9.8]
output_ns = [0.0, 9.85]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

# Outputs tied to 0
[[allow]]
what   = "constant_output"
names  = [
  "t_mreq_flit[68]", "t_mreq_flit[69]", "t_mreq_flit[70]", "t_mreq_flit[71]", "t_mreq_flit[72]", "t_mreq_flit[73]",
  "t_mreq_flit[74]", "t_mreq_flit[75]", "t_mreq_flit[76]", "t_mreq_flit[77]", "t_mreq_flit[78]", "t_mreq_flit[79]",
  "t_mreq_flit[80]", "t_mreq_flit[81]", "t_mreq_flit[82]", "t_mreq_flit[83]", "t_mreq_flit[84]", "t_mreq_flit[85]",
  "t_mreq_flit[86]", "t_mreq_flit[87]", "t_mreq_flit[88]", "t_mreq_flit[89]", "t_mreq_flit[90]", "t_mreq_flit[91]",
  "t_mreq_flit[92]", "t_mreq_flit[93]", "t_mreq_flit[94]", "t_mreq_flit[95]", "t_mreq_flit[96]", "t_mreq_flit[97]",
  "t_mreq_flit[98]", "t_mreq_flit[99]", "t_mreq_flit[100]", "t_mreq_flit[101]", "t_mreq_flit[102]", "t_mreq_flit[103]",
  "t_mrsp_flit[34]", "t_mrsp_flit[35]", "t_mrsp_flit[36]", "t_mrsp_flit[37]", "t_mrsp_flit[38]", "t_mrsp_flit[39]",
  "t_cmd_header[26]", "t_cmd_header[27]", "t_cmd_header[28]", "t_cmd_header[29]", "t_cmd_header[30]", "t_cmd_header[31]",
  "t_cmd_header[32]", "t_cmd_header[33]", "t_cmd_header[34]", "t_cmd_header[35]", "t_cmd_header[36]", "t_cmd_header[37]",
  "t_cmd_header[38]", "t_cmd_header[39]",
]
reason = "bits 103 to 68 of the request flit, 39 to 34 of the response flit and 39 to 26 of the data header are reserved, and reserved bits are driven 0 on output (Apse-SLC interface, section 3)"

[[allow]]
what   = "constant_output"
names  = ["t_mreq_flit[10]", "t_mrsp_flit[10]", "t_cmd_header[13]"]
reason = "every flit that the slice sends has src = {1'b0, CTRL.slice} (Apse-SLC interface, section 4), so the top bit of src is 0 in the memory request, the response and the data header"

[[allow]]
what   = "constant_output"
names  = ["t_mreq_flit[2]", "t_mreq_flit[3]", "t_cmd_header[25]"]
reason = "the slice sends only MemRead and MemWrite (1 and 2) on req_out and the data opcodes 0 and 1 on dat_out (Apse-SLC interface, sections 4.1 and 4.3), so the upper bits of these opcode fields are 0"

[[allow]]
what   = "constant_output"
names  = [
  "t_mreq_flit[24]", "t_mreq_flit[25]", "t_mreq_flit[26]", "t_mreq_flit[27]", "t_mreq_flit[28]",
]
reason = "a memory request carries the 6-bit entry number in txnid and 0 in class and granted (Apse-SLC interface, section 3.1), so txnid[7:6], class and granted of req_out are 0"

[[allow]]
what   = "constant_output"
names  = ["t_cmd_header[22]", "t_cmd_header[23]"]
reason = "the bank sets the beat and poison bits of every beat header on its read path (Apse-SLC specification, section 5.1), so the tag leaves them 0 in the command header"

[[allow]]
what   = "constant_output"
names  = ["t_steer_entry[5]"]
reason = "entry numbers are 6 bits wide at every port but run only from 0 to 23 with 24 tracker entries (Apse-SLC specification, section 12.5), so the top bit of the steering entry number is 0"

# Inputs that the tag does not read
[[allow]]
what   = "unread_input"
names  = [
  "t_req_flit[68]", "t_req_flit[69]", "t_req_flit[70]", "t_req_flit[71]", "t_req_flit[72]", "t_req_flit[73]",
  "t_req_flit[74]", "t_req_flit[75]", "t_req_flit[76]", "t_req_flit[77]", "t_req_flit[78]", "t_req_flit[79]",
  "t_req_flit[80]", "t_req_flit[81]", "t_req_flit[82]", "t_req_flit[83]", "t_req_flit[84]", "t_req_flit[85]",
  "t_req_flit[86]", "t_req_flit[87]", "t_req_flit[88]", "t_req_flit[89]", "t_req_flit[90]", "t_req_flit[91]",
  "t_req_flit[92]", "t_req_flit[93]", "t_req_flit[94]", "t_req_flit[95]", "t_req_flit[96]", "t_req_flit[97]",
  "t_req_flit[98]", "t_req_flit[99]", "t_req_flit[100]", "t_req_flit[101]", "t_req_flit[102]", "t_req_flit[103]",
  "t_rsp_flit[34]", "t_rsp_flit[35]", "t_rsp_flit[36]", "t_rsp_flit[37]", "t_rsp_flit[38]", "t_rsp_flit[39]",
]
reason = "bits 103 to 68 of the request flit and 39 to 34 of the response flit are reserved, and reserved bits are ignored on input (Apse-SLC interface, section 3)"

[[allow]]
what   = "unread_input"
names  = [
  "t_req_flit[11]", "t_req_flit[12]", "t_req_flit[13]", "t_req_flit[14]", "t_req_flit[15]", "t_req_flit[16]",
  "t_req_flit[17]", "t_req_flit[29]", "t_req_flit[30]", "t_req_flit[31]", "t_req_flit[32]", "t_req_flit[33]",
  "t_req_flit[34]",
]
reason = "dst is not checked on req_in, and addr[5:0] (PA[11:6]) only serves the mesh to select the slice, which rebuilds it as CTRL.slice XOR PA[17:12] on every address it sends (Apse-SLC interface, section 3.1, and Apse-SLC specification, section 1.2)"

[[allow]]
what   = "unread_input"
names  = [
  "t_rsp_flit[4]", "t_rsp_flit[5]", "t_rsp_flit[6]", "t_rsp_flit[7]", "t_rsp_flit[8]", "t_rsp_flit[9]",
  "t_rsp_flit[10]", "t_rsp_flit[11]", "t_rsp_flit[12]", "t_rsp_flit[13]", "t_rsp_flit[14]", "t_rsp_flit[15]",
  "t_rsp_flit[16]", "t_rsp_flit[17]", "t_rsp_flit[26]", "t_rsp_flit[27]", "t_rsp_flit[28]", "t_rsp_flit[29]",
  "t_rsp_flit[30]", "t_rsp_flit[31]", "t_rsp_flit[32]", "t_rsp_flit[33]",
]
reason = "the only response that the tag acts on is a Comp from memory, which it matches by opcode and txnid alone (Apse-SLC interface, sections 4.2 and 9), so src, dst, class and dbid of a response flit are not read"

[[allow]]
what   = "unread_input"
names  = ["t_cfg_limit_write"]
reason = "the grant rule compares every class count with its CLASS_LIMIT value in every cycle, so a limit write takes effect without its strobe (Apse-SLC design review, DR-1)"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode only bypasses the reset synchronizers, which are in the top (Apse-SLC specification, section 2.3), and stays on the tag's ports with the rest of the scan interface"
