# ============================================================================
# synth.tcl
# Flat synthesis that keeps the RTL register names
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

if {$::env(SYNTH_HIERARCHICAL)} {
  error "synth.tcl: only flat synthesis is supported"
}

# The sources are read again rather than the canonical checkpoint. Its
# opt_clean -purge keeps an output port in place of the register that drives
# it (write_data for write_data_q), and the flip-flops would take that name.
set top $::env(DESIGN_NAME)
read_design_sources
hierarchy -check -top $top
source_env_var_if_exists SYNTH_CANONICALIZE_TCL

if {$::env(SYNTH_REPEATABLE_BUILD)} {
  setattr -unset src *
  setattr -mod -unset src *
}

if {[env_var_exists_and_non_empty SYNTH_HIER_SEPARATOR]} {
  scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)
}

# Word widths of the memories, by their flat name. The front end names every
# elaborated module after its instance path (slc_bank_err_log$slc_bank.u_err_log).
set word_width {}
foreach line [split [tee -q -s result.string dump m:*] "\n"] {
  if {[regexp {^module \\(\S+)} $line -> name]} {
    set prefix ""
    if {[regexp {\$[^.]+\.(.+)$} $name -> path]} {
      set prefix $path.
    }
  } elseif {[regexp {^\s*memory width (\d+) size \d+ \\(\S+)} $line -> width memory]} {
    dict set word_width $prefix$memory $width
  }
}

# ----------------------------------------------------------------------------
# Coarse and fine synthesis
# ----------------------------------------------------------------------------

set synth_args [list {*}[env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# opt_mem_widen folds a memory whose ports all take several words into fewer,
# wider words (u_err_log.pending_row, 8 by 8 bits, into 2 by 32), and
# memory_map names the flip-flops after the wide words
set widened {}
foreach path [split [string trim [tee -q -s result.string select -list t:\$mem_v2]] "\n"] {
  set cell [string range $path [string length $top/] end]
  set memory [string range [rtlil::get_param -string $top $cell MEMID] 1 end]
  set width [rtlil::get_param -uint $top $cell WIDTH]
  if {[dict exists $word_width $memory] && $width != [dict get $word_width $memory]} {
    dict set widened $memory [list [dict get $word_width $memory] $width \
      [rtlil::get_param -uint $top $cell SIZE] [rtlil::get_param -uint $top $cell OFFSET]]
  }
}

synth -top $top -run fine: {*}$synth_args

chformal -remove
delete t:\$print

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------

# Widened words split back into the RTL words. The new names overlap the old
# ones, so every bit goes through a temporary name.
yosys cd $top
dict for {memory shape} $widened {
  lassign $shape original width size offset
  set names {}
  for {set word $offset} {$word < $offset + $size} {incr word} {
    set pattern "w:$memory\\\[$word\\\]"
    if {[string trim [tee -q -s result.string select -list $pattern]] eq ""} {
      continue
    }
    splitnets $pattern
    for {set bit 0} {$bit < $width} {incr bit} {
      set entry [expr {$word * $width / $original + $bit / $original}]
      lappend names "$memory\[$word\]\[$bit\]" "$memory\[$entry\]\[[expr {$bit % $original}]\]"
    }
  }
  foreach {from to} $names {
    yosys rename $from $to.widened
  }
  foreach {from to} $names {
    yosys rename $to.widened $to
  }
}
yosys cd ..

# Cells named after the wire they drive. Tcl has its own rename, so the
# Yosys command is called explicitly.
yosys rename -wire

opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}

if {[env_var_exists_and_non_empty DFF_LIB_FILE]} {
  dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
} else {
  dfflibmap {*}$lib_args {*}$lib_dont_use_args
}
opt

setundef -zero

log_cmd abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

if {$::env(SYNTH_INSBUF)} {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
