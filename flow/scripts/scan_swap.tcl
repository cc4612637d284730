set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if { $scan_master == "NULL" } {
    utl::error FLW 741 "no scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    lappend nets $pin [$iterm getNet]
    $iterm disconnect
  }
  set supplies {}
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      lappend supplies $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} [concat $nets $supplies] {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"
