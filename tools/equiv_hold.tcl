# The checker treats pad cells as boxes, so a constant on a chip input stops at its pad.
# This ties the core side of the named input pads to 0 in a netlist copy: tclsh equiv_hold.tcl FILE INSTANCE..
set file [lindex $argv 0]
set channel [open $file]
set text [read $channel]
close $channel

set held {}
foreach instance [lrange $argv 1 end] {
  set start [string first "\\$instance " $text]
  if {$start < 0} {
    puts stderr "equiv_hold: no instance $instance in $file"
    exit 1
  }
  set end [string first ";" $text $start]
  set cell [string range $text $start $end]
  if {![regexp {\.p2c\(\s*([^)]*?)\s*\)} $cell -> net] || $net eq ""} {
    continue
  }
  regsub {\.p2c\([^)]*\)} $cell {.p2c()} cell
  set text [string replace $text $start $end $cell]
  lappend held "  assign $net = 1'b0;"
}

set last [string last "endmodule" $text]
set text [string replace $text $last $last+8 "[join $held \n]\nendmodule"]
set channel [open $file w]
puts -nonewline $channel $text
close $channel
