yosys -import

set top $::env(DESIGN_NAME)
set vt $::env(PRIMARY_VT_TAG)

# libraries
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# design
set parameter_args {}
dict for {name value} $::env(VERILOG_TOP_PARAMS) {
  lappend parameter_args -G $name=$value
}
set include_args {}
foreach directory [expr {[info exists ::env(VERILOG_INCLUDE_DIRS)] ? $::env(VERILOG_INCLUDE_DIRS) : ""}] {
  lappend include_args -I $directory
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top \
  {*}$include_args {*}$parameter_args {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $top

# The top-level units stay modules until they are mapped, so that cells can be
# counted per unit. Everything below them is flattened into the unit.
set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  if {[regexp "^\[^\$\]+\\\$$top\\.(\[A-Za-z0-9_\]+)\$" $module -> instance]} {
    lappend units $module $instance
  }
}
foreach {module instance} $units {
  setattr -mod -set keep_hierarchy 1 $module
}

# generic synthesis
synth -top $top -flatten -run :fine
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
chformal -remove
delete t:\$print

# Flops are named after the register bit that they drive, so that a netlist
# after an ECO still matches the frozen RTL register by register.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Clock gates, one per enable. Registers loaded by the hazard stall keep plain
# flop enables, since a gate's enable setup and early clock would cost that
# path about 100 ps.
set gated [list *]
foreach pattern $::env(SYNTH_PLAIN_ENABLES) {
  lappend gated */$pattern %d
}
clockgate -pos ICGx1_ASAP7_75t_$vt ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_CLOCKGATE_MIN_FLOPS) {*}$gated

# flops on the first threshold voltage
set flop_liberty [lsearch -inline -glob $::env(LIB_FILES) *SEQ_$::env(PRIMARY_VT)_*]
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

# cell mapping
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
set period [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $period
splitnets
opt_clean -purge

# cells per unit
proc count {selection} {
  regexp {([0-9]+) objects} [tee -q -s result.string select -count $selection] -> number
  return $number
}

proc unit_figures {selection liberty_args} {
  set cells [count $selection/t:*_ASAP7_*]
  set flops [count $selection/t:*DFF*_ASAP7_*]
  set gates [count $selection/t:ICG*_ASAP7_*]
  set macros [count $selection/t:fake*]
  set area 0.0
  if {$cells > 0} {
    set stat [tee -q -s result.string stat {*}$liberty_args $selection/t:*_ASAP7_*]
    regexp {Chip area[^:]*:\s+([0-9.]+)} $stat -> area
  }
  return [list $cells $flops $gates $macros $area]
}

set report [open $::env(REPORTS_DIR)/synth_units.txt w]
puts $report [format "%-16s %8s %8s %8s %8s %12s" unit cells flops gates macros cell_um2]
set totals {0 0 0 0 0.0}
foreach {module instance} [lsort -stride 2 -index 1 $units] {
  set figures [unit_figures $module $liberty_args]
  puts $report [format "%-16s %8d %8d %8d %8d %12.1f" $instance {*}$figures]
  set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
}
set figures [unit_figures $top $liberty_args]
puts $report [format "%-16s %8d %8d %8d %8d %12.1f" (top) {*}$figures]
set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
puts $report [format "%-16s %8d %8d %8d %8d %12.1f" total {*}$totals]
close $report

# Cells that synthesis named get their unit's prefix once flattened.
foreach {module instance} $units {
  yosys rename -enumerate -pattern cell_% $module/c:\$*
}

# flat netlist
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge

# The clock gates' test enable comes from the scan enable port.
foreach gate [split [string trim [tee -q -s result.string select -list $top/t:ICG*]] "\n"] {
  connect -port [string range $gate [string length $top/] end] SE scan_en
}

hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
opt_clean -purge

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
