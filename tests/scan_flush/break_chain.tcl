# Break a scan chain in a netlist copy

# Usage: tclsh break_chain.tcl tie|swap SCAN_CELL NETLIST COPY
#   tie:  the scan data pin of the scan flop in the middle of the netlist is tied to 0.
#   swap: two scan flops, a third and two thirds into the netlist, exchange their scan data nets.
lassign $argv mode scan_cell netlist copy

set file [open $netlist r]
set text [read $file]
close $file

# Find the scan data pins of the scan flops
set pins {}
foreach statement [regexp -all -indices -inline "\n +$scan_cell \[^;\]*;" $text] {
  lassign $statement first last
  set body [string range $text $first $last]
  if {[regexp -indices {\.SCD\(([^()]*)\)} $body -> net]} {
    lappend pins [list [expr {$first + [lindex $net 0]}] [expr {$first + [lindex $net 1]}]]
  }
}
set count [llength $pins]
puts "break chain: $count scan flops of $scan_cell in $netlist"
if {$count < 3} {
  puts stderr "break chain: too few scan flops to break a chain"
  exit 1
}

# Edit from the end of the text, so earlier positions stay valid
proc replace_net {text pin net} {
  lassign $pin first last
  return [string replace $text $first $last $net]
}

proc net_at {text pin} {
  lassign $pin first last
  return [string range $text $first $last]
}

switch -- $mode {
  tie {
    set pin [lindex $pins [expr {$count / 2}]]
    puts "break chain: scan data net [string trim [net_at $text $pin]] of flop [expr {$count / 2}] tied to 0"
    set text [replace_net $text $pin "1'b0"]
  }
  swap {
    set early [lindex $pins [expr {$count / 3}]]
    set late [lindex $pins [expr {2 * $count / 3}]]
    set early_net [net_at $text $early]
    set late_net [net_at $text $late]
    puts "break chain: scan data nets [string trim $early_net] and [string trim $late_net] swapped"
    set text [replace_net $text $late $early_net]
    set text [replace_net $text $early $late_net]
  }
  default {
    puts stderr "break chain: mode must be tie or swap"
    exit 1
  }
}

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "break chain: wrote $copy"
