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

# Register arrays become flops here, one word each. Left to the generic
# script, words read side by side merge into one wide word (64 predictor
# words into one of 3,840 bits), and the flops lose the names of the RTL.
yosys proc
memory -nomap -nowiden
memory_map
opt_clean

# generic synthesis
# State machines keep the encoding of the RTL. Recoded one-hot, the five of
# them took 30 flops instead of 15, and 16 of those had no RTL name.
synth -top $top -flatten -nofsm -run :fine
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
set abc_args [list -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $period]

# ABC maps one unit at a time, so each unit is mapped in a process of its
# own, as many at once as the flow has threads, and read back.
set work $::env(OBJECTS_DIR)/units
file mkdir $work
write_rtlil $work/generic.il
set scripts {}
foreach {module instance} $units {
  set script [open $work/$instance.ys w]
  puts $script "read_rtlil $work/generic.il"
  puts $script "abc [join $abc_args] $module"
  puts $script "opt_clean -purge $module"
  puts $script "select $module"
  puts $script "write_rtlil -selected $work/$instance.il"
  close $script
  lappend scripts $work/$instance.ys
}
exec xargs -P $::env(NUM_CORES) -n 1 $::env(YOSYS_EXE) -q -s << [join $scripts "\n"]
foreach {module instance} $units {
  delete $module
  read_rtlil $work/$instance.il
}
abc {*}$abc_args $top
splitnets
opt_clean -purge

# cells per unit
proc count {selection} {
  regexp {([0-9]+) objects} [tee -q -s result.string select -count $selection] -> number
  return $number
}

# Liberty is parsed once for the areas of all modules, and the macros' own
# areas are taken out by their count.
set macro_area {}
foreach lib $::env(LIB_FILES) {
  if {[string match *fake* [file tail $lib]]} {
    set text [exec cat $lib]
    regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text -> macro
    regexp {\n\s*area\s*:\s*([0-9.]+)} $text -> area
    dict set macro_area $macro $area
  }
}
set stat [tee -q -s result.string stat {*}$liberty_args]

proc unit_figures {module} {
  set cells [count $module/t:*_ASAP7_*]
  set flops [count $module/t:*DFF*_ASAP7_*]
  set gates [count $module/t:ICG*_ASAP7_*]
  set macros 0
  set area 0.0
  set marker "Chip area for module '\\$module': "
  set at [string first $marker $::stat]
  if {$at >= 0} {
    scan [string range $::stat [expr {$at + [string length $marker]}] end] %f area
  }
  dict for {macro macro_area} $::macro_area {
    set placed [count $module/t:$macro]
    incr macros $placed
    set area [expr {$area - $placed * $macro_area}]
  }
  return [list $cells $flops $gates $macros $area]
}

set report [open $::env(REPORTS_DIR)/synth_units.txt w]
puts $report [format "%-28s %8s %8s %8s %8s %12s" unit cells flops gates macros cell_um2]
set totals {0 0 0 0 0.0}
foreach {module instance} [concat [lsort -stride 2 -index 1 $units] [list $top (top)]] {
  set figures [unit_figures $module]
  puts $report [format "%-28s %8d %8d %8d %8d %12.1f" $instance {*}$figures]
  set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
}
puts $report [format "%-28s %8d %8d %8d %8d %12.1f" total {*}$totals]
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
