# Tag pipeline partition: coverage exclusions

[[coverage.exclude]]
module = "slc_tag_entry"
text   = ["default: begin"]
reason = "the entry state register leaves reset as FREE and only ever loads one of the thirteen named states, so no input reaches the default arm"
