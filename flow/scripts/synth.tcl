# pcon synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep every unit and wrapper as a module so cell names carry their unit
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Clean up
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Turn each synchronous reset with an enable into a plain enable
# clockgate gates only flops with a plain enable. A reset that wins over the enable joins it, and the reset value
# goes into the data, which is the logic that the library mapping would add for these flops anyway.
techmap -map [file join [file dirname [info script]] sync_reset_enable.v]
techmap
opt_expr
opt_merge
opt_clean

# Gate register enables
# The test enable is tied low here and moved to scan_enable by the floorplan hook, since the units have no scan_enable port.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(PCON_GATE_MIN_FLOPS)

# Keep scan flops and SLVT out of mapping
# SLVT is left to timing repair, which keeps its share of the cells small.
lappend lib_dont_use_args -dont_use SDF* -dont_use *_ASAP7_75t_SL

# Map flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
set abc_args [list -script $abc_script {*}$lib_args {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)]
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie cells and port buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
