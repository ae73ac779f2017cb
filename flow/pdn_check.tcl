source $::env(FLOW_SCRIPTS)/layer_rc.tcl

# Every macro and tap must reach the grid before any cell is placed.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
