# ============================================================================
# slc_top_ties.sdc
# Tag outputs tied to 0, sign-off modes
# ============================================================================

# The tag drives reserved and fixed bits of its flits and command header at
# 0, and its timing views have no arc to those pins. Without case analysis
# the bank pins and the request and response queue registers that they feed
# are endpoints without a startpoint (268 in run T6). The bits are the
# constant outputs listed in the tag's structure check.
set tied {}

# t_mreq_flit
lappend tied {u_tag/t_mreq_flit[2]} {u_tag/t_mreq_flit[3]} {u_tag/t_mreq_flit[10]} {u_tag/t_mreq_flit[24]}
lappend tied {u_tag/t_mreq_flit[25]} {u_tag/t_mreq_flit[26]} {u_tag/t_mreq_flit[27]} {u_tag/t_mreq_flit[28]}
lappend tied {u_tag/t_mreq_flit[68]} {u_tag/t_mreq_flit[69]} {u_tag/t_mreq_flit[70]} {u_tag/t_mreq_flit[71]}
lappend tied {u_tag/t_mreq_flit[72]} {u_tag/t_mreq_flit[73]} {u_tag/t_mreq_flit[74]} {u_tag/t_mreq_flit[75]}
lappend tied {u_tag/t_mreq_flit[76]} {u_tag/t_mreq_flit[77]} {u_tag/t_mreq_flit[78]} {u_tag/t_mreq_flit[79]}
lappend tied {u_tag/t_mreq_flit[80]} {u_tag/t_mreq_flit[81]} {u_tag/t_mreq_flit[82]} {u_tag/t_mreq_flit[83]}
lappend tied {u_tag/t_mreq_flit[84]} {u_tag/t_mreq_flit[85]} {u_tag/t_mreq_flit[86]} {u_tag/t_mreq_flit[87]}
lappend tied {u_tag/t_mreq_flit[88]} {u_tag/t_mreq_flit[89]} {u_tag/t_mreq_flit[90]} {u_tag/t_mreq_flit[91]}
lappend tied {u_tag/t_mreq_flit[92]} {u_tag/t_mreq_flit[93]} {u_tag/t_mreq_flit[94]} {u_tag/t_mreq_flit[95]}
lappend tied {u_tag/t_mreq_flit[96]} {u_tag/t_mreq_flit[97]} {u_tag/t_mreq_flit[98]} {u_tag/t_mreq_flit[99]}
lappend tied {u_tag/t_mreq_flit[100]} {u_tag/t_mreq_flit[101]} {u_tag/t_mreq_flit[102]} {u_tag/t_mreq_flit[103]}

# t_mrsp_flit
lappend tied {u_tag/t_mrsp_flit[10]} {u_tag/t_mrsp_flit[34]} {u_tag/t_mrsp_flit[35]} {u_tag/t_mrsp_flit[36]}
lappend tied {u_tag/t_mrsp_flit[37]} {u_tag/t_mrsp_flit[38]} {u_tag/t_mrsp_flit[39]}

# t_cmd_header
lappend tied {u_tag/t_cmd_header[13]} {u_tag/t_cmd_header[22]} {u_tag/t_cmd_header[23]} {u_tag/t_cmd_header[25]}
lappend tied {u_tag/t_cmd_header[26]} {u_tag/t_cmd_header[27]} {u_tag/t_cmd_header[28]} {u_tag/t_cmd_header[29]}
lappend tied {u_tag/t_cmd_header[30]} {u_tag/t_cmd_header[31]} {u_tag/t_cmd_header[32]} {u_tag/t_cmd_header[33]}
lappend tied {u_tag/t_cmd_header[34]} {u_tag/t_cmd_header[35]} {u_tag/t_cmd_header[36]} {u_tag/t_cmd_header[37]}
lappend tied {u_tag/t_cmd_header[38]} {u_tag/t_cmd_header[39]}

# t_steer_entry
lappend tied {u_tag/t_steer_entry[5]}

foreach pin $tied {
  set found [get_pins -quiet $pin]
  if {![llength $found]} {
    error "slc_top_ties.sdc: pin $pin matches nothing"
  }
  # Held at 0 inside the tag
  set_case_analysis 0 $found
}
