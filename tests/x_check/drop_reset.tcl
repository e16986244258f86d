# Remove one register's reset in a netlist copy

# Usage: tclsh drop_reset.tcl NETLIST COPY REGISTER
# REGISTER is the RTL name of a register, such as u_axil.bvalid_q; its flop's reset pin is tied inactive.
lassign $argv netlist copy register

set file [open $netlist r]
set text [read $file]
close $file

# Find the flop statement of the register; synthesis may add a suffix to the name
set escaped [string map {. \\. [ \\[ ] \\]} $register]
set matches [regexp -all -indices -inline "\n +\\S+ +\\\\?$escaped\[^ \]* +\\(\[^;\]*;" $text]
if {[llength $matches] != 1} {
  puts stderr "drop reset: [llength $matches] flops named $register in $netlist, expected 1"
  exit 1
}
lassign [lindex $matches 0] first last
set statement [string range $text $first $last]
if {![regsub {\.RESET_B\([^()]*\)} $statement ".RESET_B(1'b1)" statement]} {
  puts stderr "drop reset: the flop of $register has no RESET_B pin"
  exit 1
}
puts "drop reset: [string trim [lindex [split [string trim $statement] (] 0]] now has RESET_B tied to 1"
set text [string replace $text $first $last $statement]

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "drop reset: wrote $copy"
