# Data bank partition: coverage exclusions

[[coverage.exclude]]
module = "slc_bank_drain"
text   = ["default: begin"]
reason = "the drain state register leaves reset as DRAIN_IDLE and only ever loads one of the five named states, so no input reaches the default arm"
