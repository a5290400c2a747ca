# Synthesis with leaf clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
set top $::env(DESIGN_NAME)

# elaborate and flatten
hierarchy -check -top $top
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -run :fine -extra-map $kogge_stone
synth -top $top -run fine:check -noabc -extra-map $kogge_stone
chformal -remove
delete t:\$print
renames -wire
opt -purge

# gate every register group that shares an enable
set min_group $::env(CLOCK_GATE_MIN_FLOPS)
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $min_group

# Join the test enable of each new gate to the scan_en pad. The root gates from the RTL already
# have it, and clockgate has tied the rest low.
set leaf_gates [tee -q -s result.string select -list t:sg13g2_slgcp_1 n:\$auto\$clockgate* %i]
yosys cd $top
foreach gate [split [string trim $leaf_gates] "\n"] {
  set cell [lindex [split $gate "/"] end]
  connect -port $cell SCE $::env(SCAN_ENABLE_NET)
}
yosys cd ..
puts "Joined [llength [split [string trim $leaf_gates] "\n"]] leaf clock gates to $::env(SCAN_ENABLE_NET)"

# map the latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# map the logic for delay
abc {*}$abc_args
splitnets
opt_clean -purge

# add tie cells and pass-through buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
# Leave the chip's output ports out. Yosys keeps each bit of an output bus as an alias of its pad
# pin, and a buffer there would stand between the pad and its own port.
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS) w:* o:* %d

# report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:sg13g2_slgcp_1
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
