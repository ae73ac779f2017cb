set block [ord::get_db_block]
set db [ord::get_db]

# Every flop without an asynchronous pin becomes the scan flop of the same
# drive and threshold voltage. The scan flop adds SE and SI and, like the
# plain one, has only QN. The reset synchronizers keep their plain flops.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![[$inst getMaster] isSequential]
      || [string match ICG* $master]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master -> drive vt]} {
    lappend kept "[$inst getName] $master"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 940 "no scan flop for $master"
  }

  # The master can't be swapped in place because the pin sets differ, so the
  # flop is made again under its own name.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# clock gates take the scan enable as their test enable
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
    }
    incr gates
  }
}

foreach entry $kept {
  if {![string match u_reset_* $entry]} {
    utl::error FLW 941 "flop outside the reset synchronizers without a scan twin: $entry"
  }
}
utl::info FLW 942 "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept, $gates clock gates on scan_en"
