source [file dirname [info script]]/settings/scan.tcl

# Plain flops become SDFH of the same drive and Vt. The master cannot be swapped in
# place because SDFH has two more pins, so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

set swapped 0
set kept {}
foreach inst $plain_flops {
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_skip_patterns {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    lappend kept $name
    continue
  }
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}
puts "scan swap: $swapped flops to SDFH, [llength $kept] synchronizer first stages kept"
foreach name $kept { puts "  kept $name" }
