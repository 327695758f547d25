source [file dirname [info script]]/settings/scan.tcl

# Chains are stitched in serpentine order over vertical stripes of the first global
# placement. Vertical stripes keep the links off the macros, which leave no horizontal
# layer above them in the slice. SDFH has only QN, so every stage inverts. A chain with an odd number of flops
# ends in an inverter and one with an even number in a buffer, so that scan_out carries
# scan_in unchanged after a full shift. The order and each flop's parity go to a file for
# the pattern tools.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {round($scan_stripe_width * $dbu)}]
set level [$block getName]
set chain_file [open $results/scan_chains.txt w]

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

foreach {chain clock} $scan_chains($level) {
  set flops {}
  foreach cell [get_cells [all_registers -clock $clock -cells]] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set location [$inst getLocation]
    set column [expr {[lindex $location 0] / $stripe}]
    set y [lindex $location 1]
    if {$column % 2} { set y [expr {-$y}] }
    lappend flops [list $column $y $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  if {[llength $flops] == 0} { error "chain $chain: no scan flops on $clock" }

  # Take the tie-off off the scan output before the chain drives it
  set out_net [scan_port_net $block "$scan_out_port\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set in_use 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set in_use 1 }
      }
      if {!$in_use} { odb::dbInst_destroy $driver }
    }
  }

  set previous [scan_port_net $block "$scan_in_port\[$chain\]"]
  set parity 0
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${chain}_[$inst getName]"]
      $qn connect $previous
    }
    set parity [expr {1 - $parity}]
    puts $chain_file "$chain [$inst getName] $parity"
  }

  set last [lindex $flops end 2]
  set end_master [expr {$parity ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  set end_cell [odb::dbInst_create $block [[ord::get_db] findMaster $end_master] "scan_end_$chain"]
  [$end_cell findITerm A] connect $previous
  [$end_cell findITerm Y] connect $out_net
  $end_cell setLocation {*}[$last getLocation]
  $end_cell setPlacementStatus PLACED
  puts "scan chain $chain ($clock): [llength $flops] flops, ends in $end_master"
}
close $chain_file
