# Replace one macro's model in a netlist copy

# Usage: tclsh replace_macro.tcl NETLIST COPY INSTANCE MODULE
# MODULE may carry a parameter list, for example: sram_stuck_cell #(.STUCK_BIT(3))
lassign $argv netlist copy instance module

set file [open $netlist r]
set text [read $file]
close $file

# Find the instance, with its name escaped as the netlist writes hierarchical names
set escaped [string map {. \\. [ \\[ ] \\]} $instance]
set matches [regexp -all -indices -inline -line "^ +(\\S+) +\\\\?$escaped +\\(" $text]
if {[llength $matches] != 2} {
  puts stderr "replace macro: [expr {[llength $matches] / 2}] instances named $instance in $netlist, expected 1"
  exit 1
}
lassign [lindex $matches 1] first last
puts "replace macro: $instance of [string range $text $first $last] becomes $module"
set text [string replace $text $first $last $module]

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "replace macro: wrote $copy"
