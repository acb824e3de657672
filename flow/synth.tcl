# =============================================================================
# synth.tcl
# Flat synthesis with named flops and gated clocks
# =============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

set adder_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$adder_map
# The generic ABC pass is left out: it took minutes and the mapping ABC
# pass below optimizes the same logic again.
synth -top $::env(DESIGN_NAME) -run fine: -noabc {*}$adder_map

chformal -remove
delete t:\$print

# Register names
splitnets
yosys rename -wire t:*DFF*
opt -purge

# -----------------------------------------------------------------------------
# Inferred clock gates
# -----------------------------------------------------------------------------

# Only flops on an ungated port clock are gated here. Flops behind an RTL
# clock_gate lose their enable for this pass, to avoid two gates in series
# on one branch, and get it back at the next opt.
yosys cd $::env(DESIGN_NAME)
set gate_cell $::env(CLOCK_GATE_CELL)
set rtl_gates [tee -q -s result.string select -list t:$gate_cell]
dffunmap -ce-only t:\$_DFFE_* w:clk w:pclk %u %co1 %d
clockgate -pos $gate_cell GATE:CLK:GCLK -tie_lo SCE \
  -min_net_size $::env(CLOCK_GATE_MIN_WIDTH)

# The inferred gates come out with SCE tied low. Tie it to the scan enable
# instead, as on the RTL gates, so that shift reaches every gated flop.
set inferred 0
foreach path [tee -q -s result.string select -list t:$gate_cell] {
  if { $path in $rtl_gates } {
    continue
  }
  set cell [lindex [split $path /] end]
  connect -port $cell SCE $::env(SCAN_ENABLE_PORT)
  incr inferred
}
puts "Inferred clock gates: $inferred"
yosys cd ..
opt -purge

# -----------------------------------------------------------------------------
# Technology mapping
# -----------------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
