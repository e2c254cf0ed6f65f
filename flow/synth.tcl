# Ramie-OIS synthesis, run by OpenROAD-flow-scripts in place of its own script
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

# Clock gate wrapper
# The wrapper's behavioural latch would map to plain cells, so every copy that the
# front end elaborated is pointed at one body holding the kit's ICG.
read_verilog -overwrite $::env(RAMIE_CLOCK_GATE)
set elaborated [tee -q -s result.string select -list-mod {clock_gate$*}]
foreach module [split [string trim $elaborated] "\n"] {
  chtype -map $module clock_gate
}
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse and fine synthesis
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Latches
techmap -map $::env(LATCH_MAP_FILE)

# Leaf clock gates
# A register with a synchronous reset and an enable keeps its enable out of reach of
# clockgate, so the reset is folded into the data and the enable widened to cover it.
# Their test enables are tied low here and moved to scan_en when the scan flops go in.
# The widened enables are made once a bit, so equal ones are merged before the gates
# are inferred, or every bit of a register would get a gate of its own.
dffunmap -srst-only
opt_dff -nosdff
opt_merge
opt_clean
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE

# Flop names
# Flops that the front end or the passes above left without a name take the name of
# the wire they drive, so that sign-off's rtl check pairs them with the RTL by name.
# Two such flops lost their partner in the routed netlist of run 10.
splitnets
yosys rename -wire {t:$_*DFF*}

# Flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Ties and port buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
