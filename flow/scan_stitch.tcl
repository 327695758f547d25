source [file dirname [info script]]/settings/scan.tcl

# Chains are stitched in serpentine order over vertical stripes, first by clock net and then by
# flop. The scan ports are on the west edge at both levels. Vertical stripes keep the links off the macros, which leave no horizontal layer above
# them in the slice. The same script stitches again after the clock tree, when the clock nets
# are the leaves of the tree. SDFH has only QN, so every stage inverts. A chain with an odd
# number of flops ends in an inverter and one with an even number in a buffer, so that scan_out
# carries scan_in unchanged after a full shift. The order and each flop's parity go to a file
# for the pattern tools.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# The enable behind the port's own buffer, once the placement has put one there
proc scan_enable_net {block} {
  set net [scan_port_net $block $::scan_enable_port]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [$load isDoNotTouch]} { return [[$load findITerm Y] getNet] }
  }
  return $net
}

# Sort key of a point in serpentine order over stripes of the given width
proc serpentine_key {x y stripe} {
  set column [expr {int($x / $stripe)}]
  if {$column % 2} { set y [expr {-$y}] }
  return [list $column $y]
}

proc serpentine_sort {items stripe} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    lappend keyed [concat [serpentine_key $x $y $stripe] [list $item]]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

set flop_stripe [expr {$scan_stripe_width * $dbu}]
set group_stripe [expr {$scan_group_stripe_width * $dbu}]

foreach {chain clock} $scan_chains($level) {
  set groups {}
  foreach cell [get_cells [all_registers -clock $clock -cells]] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    lassign [$inst getLocation] x y
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $x $y $inst]
  }
  if {[dict size $groups] == 0} { error "chain $chain: no scan flops on $clock" }

  # A clock net that holds a large share of the flops, as the root net does before the tree,
  # is split at the middle height so that the chain can come back along its upper half.
  set total 0
  dict for {net members} $groups { incr total [llength $members] }
  set all_ys [lsort -real [concat {*}[lmap {net members} $groups { lmap member $members { lindex $member 1 } }]]]
  set split_y [lindex $all_ys [expr {[llength $all_ys] / 2}]]
  dict for {net members} $groups {
    if {[llength $members] * 4 < $total} { continue }
    set low {}
    set high {}
    foreach member $members {
      if {[lindex $member 1] < $split_y} { lappend low $member } else { lappend high $member }
    }
    dict unset groups $net
    if {[llength $low]} { dict set groups "$net low" $low }
    if {[llength $high]} { dict set groups "$net high" $high }
  }

  set centres {}
  dict for {net members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set count [llength $members]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net]
  }
  # The chain runs away from the scan ports through the lower half of the clock nets and
  # back through the upper half, so that both of its ends lie near the pin edge. An end
  # far from scan_out is a functional path to that port in the func mode.
  set ys [lsort -real [lmap centre $centres { lindex $centre 1 }]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set far [tcl::mathfunc::max {*}[lmap centre $centres { lindex $centre 0 }]]
  set outward {}
  set inward {}
  foreach centre $centres {
    lassign $centre x y net
    if {$y < $middle} {
      lappend outward [list $x $y $net]
    } else {
      lappend inward [list [expr {$far - $x}] $y $net]
    }
  }
  set flops {}
  foreach centre [concat [serpentine_sort $outward $group_stripe] [serpentine_sort $inward $group_stripe]] {
    foreach member [serpentine_sort [dict get $groups [lindex $centre 2]] $flop_stripe] {
      lappend flops [lindex $member 2]
    }
  }

  # An earlier stitch leaves its end cell, and synthesis a tie-off, on the scan output. The
  # chain ends ahead of the port's own buffer, once the placement has put one there.
  set out_net [scan_port_net $block "$scan_out_port\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [$driver isDoNotTouch]} {
      set out_net [[$driver findITerm A] getNet]
    }
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set in_use 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set in_use 1 }
      }
      if {!$in_use} {
        foreach other [$driver getITerms] { $other disconnect }
        odb::dbInst_destroy $driver
      }
    }
  }

  set previous [scan_port_net $block "$scan_in_port\[$chain\]"]
  foreach iterm [$previous getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [$load isDoNotTouch]} {
      set previous [[$load findITerm Y] getNet]
    }
  }
  set parity 0
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${chain}_[$inst getName]"]
      $qn connect $previous
    }
    set parity [expr {1 - $parity}]
    puts $chain_file "$chain [$inst getName] $parity"
  }

  # Repair may have put buffers between an earlier gate and the port, so the gate is found
  # by its name.
  set old_end [$block findInst "scan_end_$chain"]
  if {$old_end ne "NULL"} { odb::dbInst_destroy $old_end }
  set old_gate [$block findInst "scan_gate_$chain"]
  if {$old_gate ne "NULL"} { odb::dbInst_destroy $old_gate }
  set old_gated [$block findNet "scan_${chain}_gated"]
  if {$old_gated ne "NULL"} { odb::dbNet_destroy $old_gated }

  set last [lindex $flops end]
  set end_master [expr {$parity ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  set end_cell [odb::dbInst_create $block [[ord::get_db] findMaster $end_master] "scan_end_$chain"]
  [$end_cell findITerm A] connect $previous
  $end_cell setLocation {*}[$last getLocation]
  $end_cell setPlacementStatus PLACED
  if {$scan_out_gated($level)} {
    # The chain end passes an AND with the scan enable, so that the scan output stays low in
    # the functional mode, as the other scan outputs of the level do.
    set gated [odb::dbNet_create $block "scan_${chain}_gated"]
    [$end_cell findITerm Y] connect $gated
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_gate_master] "scan_gate_$chain"]
    [$gate findITerm A] connect $gated
    [$gate findITerm B] connect [scan_enable_net $block]
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    set end_master "$end_master and $scan_gate_master"
  } else {
    [$end_cell findITerm Y] connect $out_net
  }
  puts "scan chain $chain ($clock): [llength $flops] flops in [dict size $groups] clock nets, ends in $end_master"
}
close $chain_file

# Buffers that repair put on the links of an earlier stitch now drive nothing
set swept 1
set removed 0
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} { continue }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { continue }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set swept 1
  }
}
puts "scan stitch: removed $removed buffers left without loads"
