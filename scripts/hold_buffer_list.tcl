set database $::env(DATABASE)
set list_file $::env(LIST_FILE)

proc fail {message} {
  puts "FAIL hold buffer list: $message"
  exit 1
}

if {![file readable $database]} { fail "missing database $database" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $database" }
set to_um2 [expr {1.0 / double([$block getDbUnitsPerMicron]) ** 2}]

# CELLS AND HOLD BUFFERS
# Hold repair names each buffer that it inserts hold<N>. Fill, taps and the slices and memories
# are not counted as cells.
set cells 0
set lines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} continue
  lassign [$inst getLocation] x y
  set area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
  lappend lines [format "%s %s %.5f %d %d" $name [$master getName] $area $x $y]
}

set out [open $list_file w]
puts $out [format "database %s cells %d hold_buffers %d" [file tail $database] $cells [llength $lines]]
foreach line [lsort -dictionary $lines] { puts $out $line }
close $out
puts [format "hold buffers %s: %d of %d cells" [file tail $database] [llength $lines] $cells]
