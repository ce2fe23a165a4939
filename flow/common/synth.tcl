source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

set top $::env(DESIGN_NAME)
hierarchy -check -top $top

# coarse synthesis
# The design is flattened, so that every clock gate that synthesis adds can
# reach the test mode port of the top.
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $top -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# clock gates on register banks
# Every bank of at least SYNTH_CLOCK_GATE_MIN flip-flops with one clock and
# one enable loses its enable multiplexers and gets an integrated clock gate.
lassign $::env(SYNTH_CLOCK_GATE) gate_cell gate_pins
clockgate -pos $gate_cell $gate_pins -min_net_size $::env(SYNTH_CLOCK_GATE_MIN)

# test enable of the added gates
# clockgate can only tie a pin low, so the test enable of each gate it added is
# joined to the scan enable here: in shift every bank clocks, and in capture
# (scan enable low) each bank keeps its functional enable, as the RTL does.
# The root gates of the RTL (instances u_cell of clock_gate) keep their own
# test enable, test mode, and are left alone.
lassign $::env(SYNTH_CLOCK_GATE_TEST) test_pin test_port
yosys cd $top
set gate_count 0
foreach path [split [string trim [tee -q -s result.string select -list t:$gate_cell]] "\n"] {
  set name [string range $path [expr {[string first / $path] + 1}] end]
  if {[string match *u_cell $name]} continue
  connect -port $name $test_pin $test_port
  incr gate_count
}
yosys cd ..
puts "Clock gates with $test_pin on $test_port: $gate_count"

# adders, latches and flip-flops
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$gate_cell
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
