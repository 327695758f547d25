set script_dir [file dirname [info script]]
source $script_dir/../../flow/settings/scan.tcl

lassign $argv level netlist chain_file package slice_chain_file
if {$package eq ""} {
  puts stderr "usage: chains.tcl LEVEL NETLIST CHAIN_FILE PACKAGE \[SLICE_CHAIN_FILE\]"
  exit 2
}
if {![info exists scan_chains($level)]} {
  puts stderr "scan chains: no chains set for level $level"
  exit 2
}

proc fail {message} {
  puts stderr "FAIL scan chains: $message"
  exit 1
}

proc open_input {path} {
  if {![file readable $path]} { fail "missing input $path" }
  return [open $path]
}

# CHAIN FILE
# One line a flop: chain, instance name with escaped brackets, and the parity of inversions
# from scan_in up to and including that flop, which alternates from 1 because SDFH has QN only.
proc read_chain_file {path chains} {
  set channel [open_input $path]
  set members {}
  set length {}
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {![regexp {^(\d+) (\S+) ([01])$} $line -> chain name parity]} {
      fail "$path:$line_number: unreadable line '$line'"
    }
    if {$chain ni $chains} { fail "$path:$line_number: chain $chain is not a chain of this level" }
    dict incr length $chain
    if {$parity != [dict get $length $chain] % 2} {
      fail "$path:$line_number: parity $parity breaks the alternation of chain $chain"
    }
    set name [string map {\\ {}} $name]
    if {[dict exists $members $name]} { fail "$path:$line_number: $name is on a chain twice" }
    dict set members $name $chain
  }
  close $channel
  foreach chain $chains {
    if {![dict exists $length $chain]} { fail "$path: chain $chain is empty" }
  }
  return [list $members $length]
}

set own_chains [dict keys $scan_chains($level)]
lassign [read_chain_file $chain_file $own_chains] members length

# NETLIST
set channel [open_input $netlist]
set scan_flops 0
set plain_flops {}
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*((?:SDF|DFF|DHL|DLL)\S*_ASAP7_75t_S?L)\s+\\?(\S+)\s} $line -> master name]} { continue }
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $members $name]} { fail "scan flop $name is on no chain" }
    dict unset members $name
  } else {
    set skipped 0
    foreach pattern $scan_skip_patterns {
      if {[string match $pattern $name]} { set skipped 1 }
    }
    if {!$skipped} { fail "$master $name is not a scan flop and not a synchronizer first stage" }
    lappend plain_flops $name
  }
}
close $channel
if {[dict size $members] != 0} {
  fail "[dict size $members] chain entries are no scan flop of the netlist, first [lindex [dict keys $members] 0]"
}
set listed [tcl::mathop::+ {*}[dict values $length]]
puts "scan chains $level: $scan_flops scan flops in the netlist and $listed in the chain file,\
      [llength $plain_flops] synchronizer first stages left out"

# LENGTHS PER PORT BIT
# At the top, bits 0 to 3 pass the core chains of the four slices and bits 4 to 7 their ring
# chains.
set bits [dict create]
dict for {chain count} $length { dict set bits $chain $count }
if {$level eq "fle_top"} {
  lassign [read_chain_file $slice_chain_file [dict keys $scan_chains(fle_slice)]] -> slice_length
  for {set slice 0} {$slice < 4} {incr slice} {
    dict set bits $slice [dict get $slice_length 0]
    dict set bits [expr {4 + $slice}] [dict get $slice_length 1]
  }
}
set width [expr {[tcl::mathfunc::max {*}[dict keys $bits]] + 1}]
set lengths {}
for {set bit 0} {$bit < $width} {incr bit} {
  if {![dict exists $bits $bit]} { fail "scan_out\[$bit\] has no chain" }
  lappend lengths [dict get $bits $bit]
  puts "  scan_out\[$bit\]: [dict get $bits $bit] flops"
}

set out [open $package w]
puts $out "package scan_chains_pkg;"
puts $out "  localparam int CHAINS = $width;"
puts $out "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "endpackage"
close $out
