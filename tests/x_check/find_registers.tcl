# Registers of a netlist and their resets

# Usage: tclsh find_registers.tcl NETLIST REGISTER...
# REGISTER is the RTL name of a register or register array, such as u_fb.container_open.
set registers [lassign $argv netlist]
if {$netlist eq "" || [llength $registers] == 0} {
  puts stderr "find registers: usage: tclsh find_registers.tcl NETLIST REGISTER..."
  exit 2
}
if {[catch {open $netlist r} file]} {
  puts "find registers: cannot read $netlist, FAIL"
  exit 2
}
set text [read $file]
close $file
puts "find registers: $netlist"

set failures 0
foreach register $registers {
  # Match the register's flops, with the index and suffix that synthesis adds
  set escaped [string map {. \\. [ \\[ ] \\]} $register]
  set statements [regexp -all -inline "\n +\\S+ +\\\\?$escaped\(?:\[\\\[\$\]\[^ \]*\)? +\\(\[^;\]*;" $text]

  # Sort them by their reset pin
  set cells {}
  set faults {}
  foreach statement $statements {
    regexp {^\s*(\S+)\s+(\S+)} $statement -> cell name
    lappend cells $cell
    if {![regexp {\.RESET_B\(([^()]*)\)} $statement -> reset]} {
      lappend faults "$name ($cell) has no RESET_B pin"
      puts "  $name $cell no reset pin"
      continue
    }
    set reset [string trim $reset]
    puts "  $name $cell RESET_B $reset"
    if {$reset eq "" || [regexp {^[0-9]*'[bh][01]$} $reset]} {
      lappend faults "$name ($cell) has RESET_B tied to $reset"
    }
  }

  # Report the register
  set count [llength $statements]
  set kinds [join [lsort -unique $cells] ", "]
  set flops [expr {$count == 1 ? "1 flop" : "$count flops"}]
  if {$count == 0} {
    puts "$register: no flop in the netlist, FAIL"
    incr failures
  } elseif {[llength $faults] > 0} {
    puts "$register: $flops ($kinds), [llength $faults] without a reset, FAIL"
    foreach fault $faults {
      puts "  $fault"
    }
    incr failures
  } else {
    puts "$register: $flops ($kinds), each with its reset on a net, PASS"
  }
}
exit [expr {$failures > 0 ? 1 : 0}]
