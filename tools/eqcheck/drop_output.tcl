# Usage: tclsh drop_output.tcl NETLIST PORT COPY
# Writes a copy of the netlist in which the output PORT of the top is an
# inner wire, to match a reference written without that port.
lassign $argv netlist port copy

set channel [open $netlist]
set text [read $channel]
close $channel

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub -- ",\\s*\\\\?$port\\M" $header "" header] && ![regsub -- "\\\\?$port\\s*,\\s*" $header "" header]} {
  puts stderr "drop_output: no port $port in the header of $netlist"
  exit 1
}
if {![regsub -- "output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $body "wire\\1 $port;" body]} {
  puts stderr "drop_output: no output declaration of $port in $netlist"
  exit 1
}

set channel [open $copy w]
puts -nonewline $channel $header$body
close $channel
