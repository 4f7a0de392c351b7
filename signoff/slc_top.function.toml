# Slice top level: coverage exclusions

[[coverage.exclude]]
module = "slc_bank_drain"
text   = ["default: begin"]
reason = "the drain state register leaves reset as DRAIN_IDLE and only ever loads one of the five named states, so no input reaches the default arm"

[[coverage.exclude]]
module = "slc_tag_entry"
text   = ["default: begin"]
reason = "the entry state register leaves reset as FREE and only ever loads one of the thirteen named states, so no input reaches the default arm"

[[coverage.exclude]]
module = "slc_reset_sync"
text   = ["assign srst_n = test_mode ? rst_n : stage2;"]
reason = "test_mode selects the raw reset pin for scan test only and is held at 0 in functional operation (interface, section 1), which is all the testbench drives"
