read_db $::env(DATABASE)
set block [ord::get_db_block]

# Well taps, fillers and end caps have no logic and no model, so they are
# left out of the netlist.
set dropped 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
utl::info FLW 960 "scan netlist: $dropped physical cells left out, [llength [$block getInsts]] instances written"

write_verilog $::env(NETLIST)
