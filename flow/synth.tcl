source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# KIT CELLS FROM THE RTL
# Clamps, the estimator clock gate and the synchronizer flops are instantiated
# by name in the RTL and must come through unchanged.
select -set kit_cells t:*_ASAP7_75t_*
setattr -set keep 1 @kit_cells
tee -o $::env(REPORTS_DIR)/synth_kit_cells.txt select -list @kit_cells
select -clear

# UNIT HIERARCHY
# Every instance named u_* at the top, inside u_est and inside u_est/u_qr
# keeps its module, so that the floorplan and the timing reports find each
# unit's cells by instance path.
proc unit_modules { parent } {
  set modules {}
  set found [tee -q -s result.string select -list-mod =$parent/c:u_* %M]
  foreach module [split [string trim $found] "\n"] {
    if { ![rtlil::has_attr -mod $module blackbox] } {
      lappend modules $module
    }
  }
  return $modules
}

proc child_module { parent instance } {
  return [string trim [tee -q -s result.string select -list-mod =$parent/c:$instance %M]]
}

set top $::env(DESIGN_NAME)
set estimator [child_module $top u_est]
set array [child_module $estimator u_qr]
set units {}
foreach parent [list $top $estimator $array] {
  if { $parent ne "" } {
    set units [concat $units [unit_modules $parent]]
  }
}
set units [lsort -unique $units]
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}
puts "Units kept as modules: $units"

# COARSE SYNTHESIS
# Synth's coarse steps are run by hand, without fsm and with memory
# -nowiden -nordff, so that every flop keeps the name and bit of its RTL
# register, which sign-off's rtl check pairs by name. FSM recoding, word
# widening of the flop arrays and copies of merged read address registers
# had left 3,436 registers unmatched on run15 (runs/rtl-1.rst).
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $top -flatten -run :coarse {*}$synth_args
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden -nordff
opt_clean

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $top -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# CLOCK GATING
# SE stays tied low until scan is stitched. Gates with fewer flops than the
# minimum cost more area and clock skew than they save.
clockgate -pos $::env(IQC_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(IQC_CLOCK_GATE_MIN_FLOPS)

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean

# FLOPS
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# COMBINATIONAL MAPPING
setundef -zero
set constr [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_IN_FF)"
close $constr
# One mapping pass. The flow's speed script repeats restructuring and mapping
# five times, and each round left large modules slower: 30-bit CORDIC stages
# timed 740 ps unloaded in a 14-stage module after five rounds and 363 ps
# after one.
abc -script [file join [file dirname [info script]] abc.script] {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
