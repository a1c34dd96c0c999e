# Partition synthesis

yosys -import

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports $::env(OBJECTS_DIR)

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

# Read the RTL
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $design

# Flatten
synth -top $design -flatten -run :coarse {*}$::env(SYNTH_ARGS)
yosys flatten

# Map memories before the coarse passes
# The coarse passes widen an array that is written one row at a time (opt_mem_widen), so that a
# register of row s takes the name of row 8s, which the register-by-register comparison with the
# RTL then pairs with the wrong register. Mapped right after flattening, each row keeps its name.
if { [info exists ::env(SYNTH_EARLY_MEMORY_MAP)] && $::env(SYNTH_EARLY_MEMORY_MAP) } {
  yosys memory_collect
  yosys memory_map
}

# Keep the listed state registers in their RTL encoding
if { [info exists ::env(SYNTH_FSM_NONE)] } {
  foreach register $::env(SYNTH_FSM_NONE) {
    yosys setattr -set fsm_encoding {"none"} w:$register
  }
}

# Keep duplicated registers apart
# Station copies of one register are placed apart on purpose, and the coarse optimization would merge them into one flop. Split them into bits and mark each bit kept before it runs. The partition keeps its sign-extended port registers the same way, so that each bit keeps its RTL partner.
if { [info exists ::env(SYNTH_KEEP_REGISTERS)] } {
  foreach register $::env(SYNTH_KEEP_REGISTERS) {
    yosys simplemap w:$register %ci1 t:\$dff %i
    yosys setattr -set keep 1 w:$register %ci1 t:\$_DFF_P_ %i
  }
}

# Elaborate
synth -top $design -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)

# Map operators
synth -top $design -run fine:check -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Map full adders where the platform map is given
if { [info exists ::env(ADDER_MAP_FILE)] && $::env(ADDER_MAP_FILE) ne "" } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# Gate the clock of enabled registers
# Groups below the minimum keep their feedback mux, because an ICG costs about three muxes of area.
lassign $::env(SYNTH_CLOCK_GATE) gate_cell gate_pins gate_test_pin
clockgate -pos $gate_cell $gate_pins -tie_lo $gate_test_pin -min_net_size $::env(SYNTH_CLOCK_GATE_MIN)

# Name each register after its output
splitnets
yosys rename -wire {t:$_*DFF*}

# Map registers
dfflibmap -liberty $::env(SYNTH_DFF_LIB_FILE) {*}$dont_use
opt
setundef -zero

# Map logic
set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
if { $::env(ABC_AREA) } {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
}
set constraints $::env(OBJECTS_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle

set abc_libraries {}
foreach library $::env(LIB_FILES) {
  lappend abc_libraries -liberty $library
}
foreach cell $::env(SYNTH_ABC_DONT_USE) {
  lappend dont_use -dont_use $cell
}
abc -script $abc_script {*}$abc_libraries {*}$dont_use \
  -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$abc_libraries
check -assert -mapped

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $results/1_2_yosys.v
