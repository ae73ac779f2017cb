source $::env(FLOW_SCRIPTS)/fanout.tcl

# Buffers from synthesis are taken out here rather than by the placement
# script, so that the nets they split are seen whole.
remove_buffers
set ::fanout_nets {}
foreach net [high_fanout_nets] {
  lappend ::fanout_nets [$net getName]
  set_dont_touch [get_nets [$net getName]]
}
utl::info FLW 956 "[llength $::fanout_nets] nets above $fanout_limit loads wait for trees after placement"
