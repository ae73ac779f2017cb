# The RTL ECO of the base: the logic that the patch in eco/ adds to the RTL,
# built by hand on the routed database that the base ECO stage leaves
# (flow/base_eco.tcl), which was laid out from the RTL without the patch.
# The patch gives the write-back unit two flops a slot, released_1 and
# released_2, which hold the slot's release for the two cycles after it, and
# lets a slot match a beat's position only while both are clear:
#
#   released_1 <= slot_released;  released_2 <= released_1;
#   slot_open = slot_owned & ~released_1 & ~released_2
#
# where the write-back unit's position match read slot_owned. Nothing else of
# the netlist changes. The four flops take the names that synthesis gives them
# in the patched RTL (the reference netlist), so that sign-off's equivalence
# check pairs them; the stage stops if the reference lacks one of them or has
# any other register that the database lacks. slot_released is not a net of
# the routed database, so the stage builds it again from the scoreboard's
# registers and the release request:
#
#   slot_released[1] = release_request & started & ~current_slot
#   slot_released[0] = release_request & (~started | current_slot)
#
# The flops are scan flops like every other, on the clock leaf and the scan
# enable branch of a register beside them, and each pair is spliced into a
# chain behind that register. Only the new cells move in legalization, and
# only the nets whose pins changed and their neighbours' are routed again.
#
#   RTL_ECO_INPUT      database, in the results folder, with its SPEF there
#   RTL_ECO_OUTPUT     database to write there
#   RTL_ECO_REFERENCE  netlist synthesized from the patched RTL
source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(RTL_ECO_INPUT)
set output $::env(RTL_ECO_OUTPUT)
load_design $input 5_1_grt.sdc
source $::env(FLOW_SCRIPTS)/route_setup.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FLOW_SCRIPTS)/route_patch.tcl
# the stage's input has no fillers; a final database, read in a trial, has
remove_fillers

proc read_parasitics {input} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $input].spef
  }
}
read_parasitics $input

# The registers of the reference netlist against the database's: the four new
# flops and nothing else may differ.
set new_flops {
  {u_writer.released_1\[0\]_reg} {u_writer.released_1\[1\]_reg}
  {u_writer.released_2\[0\]_reg} {u_writer.released_2\[1\]_reg}
}
proc reference_registers {file} {
  set stream [open $file]
  set names {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s+[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s+\\(\S+_reg)\s} $line -> name]} {
      lappend names $name
    }
  }
  close $stream
  return $names
}
set reference [reference_registers $::env(RTL_ECO_REFERENCE)]
set database {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master isSequential] && ![string match ICG* [$master getName]]} {
    # the netlist writer drops the escapes of the database's names
    lappend database [string map {\\ {}} [$inst getName]]
  }
}
set wanted [lmap name $new_flops {string map {\\ {}} $name}]
set missing {}
set extra {}
set in_database [dict create]
foreach name $database {
  dict set in_database $name 1
}
set in_reference [dict create]
foreach name $reference {
  dict set in_reference $name 1
  if {![dict exists $in_database $name] && $name ni $wanted} {
    lappend extra $name
  }
}
foreach name $database {
  if {![dict exists $in_reference $name]} {
    lappend missing $name
  }
}
foreach name $wanted {
  if {![dict exists $in_reference $name]} {
    utl::error FLW 1001 "the reference netlist has no register $name"
  }
}
if {[llength $extra] > 0 || [llength $missing] > 0} {
  utl::error FLW 1002 "registers of the reference netlist and the database differ beyond the ECO's:\
    [llength $extra] only in the reference ([lrange $extra 0 4]), [llength $missing] only in the database\
    ([lrange $missing 0 4])"
}
utl::info FLW 1003 "reference netlist: [llength $reference] registers, the database's [llength $database] and the ECO's 4"

proc find_inst {name master_pattern} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1004 "no instance $name"
  }
  if {![string match $master_pattern [[$inst getMaster] getName]]} {
    utl::error FLW 1005 "$name is a [[$inst getMaster] getName], not $master_pattern"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1006 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1007 "no net $name"
  }
  return $net
}

# a new cell at a place, its pins joined to the given nets
set eco_index 0
proc eco_cell {name master x y pins} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    utl::error FLW 1008 "no master $master"
  }
  if {$name eq {}} {
    set name u_writer.eco_cell_$::eco_index
    incr ::eco_index
  }
  set inst [odb::dbInst_create $::block $master_object $name]
  set dbu [$::block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1009 "$master has no pin $pin"
    }
    $iterm connect $net
  }
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc location {inst} {
  set dbu [$::block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A scan chain link on one clock leaf: the register on the leaf nearest
# (x, y) whose QN drives the SI pin of another register on the same leaf
# directly. The new flops go in between, on that leaf, so that no shift path
# of theirs crosses leaves. Returns that SI pin.
proc leaf_link {clock_net x y} {
  set dbu [$::block getDbUnitsPerMicron]
  set best {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach load [[pin_net $inst QN] getITerms] {
      set next [$load getInst]
      if {[[$load getMTerm] getName] ne "SI" || [[$next findITerm CLK] getNet] ne $clock_net} {
        continue
      }
      lassign [location $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $load]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 1010 "no scan chain link on [$clock_net getName]"
  }
  return [lindex $best 1]
}

# the nets and cells that the ECO reads, checked against what it expects
set started [find_inst u_scoreboard.started_reg SDFH*]
set current [find_inst u_scoreboard.current_slot_reg SDFH*]
set owned_register(0) [find_inst {u_scoreboard.slot_owned\[0\]_reg} SDFH*]
set owned_register(1) [find_inst {u_scoreboard.slot_owned\[1\]_reg} SDFH*]
set started_n [pin_net $started QN]
set current_n [pin_net $current QN]
set release_request [find_net release_request]

# The write-back unit's position match: the cells of u_writer that read
# slot_owned, directly or behind the repair's wire buffers.
proc writer_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match u_writer.* [$inst getName]]} {
      lappend loads $iterm
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && $depth < 4} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[writer_loads [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $loads
}

foreach slot {0 1} {
  set owned_net($slot) [find_net "slot_owned\\\[$slot\\\]"]
  set match_pins($slot) [writer_loads $owned_net($slot) 0]
  if {[llength $match_pins($slot)] == 0} {
    utl::error FLW 1011 "no cell of u_writer reads slot_owned\[$slot\]"
  }
  utl::info FLW 1012 "slot_owned\[$slot\]: u_writer reads it at\
    [lmap iterm $match_pins($slot) {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]"
}

report_worst_slack -max
report_worst_slack -min
report_tns

set before [signatures]
set places [instance_places]
set instances_before [llength [$block getInsts]]

global_route -start_incremental

# slot_released, beside the scoreboard's registers. The release request is
# taken through a buffer of its own beside its driver: in a first try the ECO's
# two gates on the request's net itself, 38 um away, slowed its driver by 20
# ps, and 11 of the scoreboard's written flags missed setup at sign-off by up
# to 8.6 ps.
lassign [location $started] sx sy
set request_driver {}
foreach iterm [$release_request getITerms] {
  if {[$iterm isOutputSignal]} {
    set request_driver [$iterm getInst]
  }
}
if {$request_driver eq {}} {
  utl::error FLW 1015 "release_request has no driver"
}
lassign [location $request_driver] rx ry
set request_copy [new_net u_writer.eco_release_request]
eco_cell {} BUFx2_ASAP7_75t_R $rx $ry [dict create A $release_request Y $request_copy]
set release_request $request_copy
set started_p [new_net u_writer.eco_started]
set current_p [new_net u_writer.eco_current_slot]
eco_cell {} INVx1_ASAP7_75t_R $sx $sy [dict create A $started_n Y $started_p]
eco_cell {} INVx1_ASAP7_75t_R $sx $sy [dict create A $current_n Y $current_p]
set released(1) [new_net u_writer.eco_slot_released_1]
set released(0) [new_net u_writer.eco_slot_released_0]
eco_cell {} AND3x1_ASAP7_75t_R $sx $sy [dict create A $release_request B $started_p C $current_n Y $released(1)]
eco_cell {} OA21x2_ASAP7_75t_R $sx $sy [dict create A1 $started_n A2 $current_p B $release_request Y $released(0)]

# The flops beside slot_owned[0]'s register, on its clock leaf and scan
# enable branch, and spliced into the chain link nearest it on that leaf; the
# gates that the position match reads beside slot_owned[1]'s register, which
# stands at the match.
set first_register $owned_register(0)
lassign [location $first_register] fx fy
lassign [location $owned_register(1)] gx gy
set clock_net [pin_net $first_register CLK]
set successor [leaf_link $clock_net $fx $fy]
set chain_net [$successor getNet]
foreach iterm [$chain_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set predecessor [[$iterm getInst] getName]
  }
}
utl::info FLW 1014 "scan chain: the ECO's flops go in between $predecessor and\
  [[$successor getInst] getName] on [$clock_net getName]"
foreach slot {0 1} {
  set released_1_n($slot) [new_net "u_writer.eco_released_1_n_$slot"]
  set released_1_p($slot) [new_net "u_writer.eco_released_1_$slot"]
  set released_2_n($slot) [new_net "u_writer.eco_released_2_n_$slot"]
  set open($slot) [new_net "u_writer.eco_slot_open_$slot"]
  eco_cell "u_writer.released_1\\\[$slot\\\]_reg" SDFHx1_ASAP7_75t_L $fx $fy [dict create \
    CLK $clock_net SE [pin_net $first_register SE] SI $chain_net \
    D $released($slot) QN $released_1_n($slot)]
  eco_cell {} INVx1_ASAP7_75t_R $fx $fy [dict create A $released_1_n($slot) Y $released_1_p($slot)]
  eco_cell "u_writer.released_2\\\[$slot\\\]_reg" SDFHx1_ASAP7_75t_L $fx $fy [dict create \
    CLK $clock_net SE [pin_net $first_register SE] SI $released_1_n($slot) \
    D $released_1_p($slot) QN $released_2_n($slot)]
  set chain_net $released_2_n($slot)
  set match_net [[lindex $match_pins($slot) 0] getNet]
  eco_cell {} AND3x1_ASAP7_75t_R $gx $gy [dict create A $match_net B $released_1_n($slot) \
    C $released_2_n($slot) Y $open($slot)]
  foreach iterm $match_pins($slot) {
    $iterm disconnect
    $iterm connect $open($slot)
  }
}
# the chain goes on behind the last new flop
$successor disconnect
$successor connect $chain_net

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize_changed_cells $places
global_route -end_incremental -allow_congestion

foreach inst [changed_instances $places] {
  lassign [location $inst] x y
  utl::info FLW 1013 [format "%s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] $x $y]
}

read_parasitics $input
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach slot {0 1} {
  report_checks -through [get_nets "u_writer.eco_slot_open_$slot"] -format full_clock_expanded
  report_checks -to [get_pins "u_writer.released_1\\\[$slot\\\]_reg/D"]
  report_checks -path_delay min -to [get_pins "u_writer.released_2\\\[$slot\\\]_reg/D"]
}
check_placement -verbose

set touched [destroy_changed_wires $before]
set changed [changed_instances $places]
utl::info FLW 975 "RTL ECO: [expr {[llength [$block getInsts]] - $instances_before}] instances added,\
  [llength $changed] new, moved or resized, $touched nets to be routed again"
set neighbour_nets [destroy_neighbour_wires $changed 1.0 4]
utl::info FLW 982 "$neighbour_nets more nets of neighbours within a micron, four rows up and down, to be routed again"

source $::env(FLOW_SCRIPTS)/patch_route.tcl
patch_route [file rootname $output]
