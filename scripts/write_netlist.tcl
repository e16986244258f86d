# Netlist of a stage

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Write the netlist
write_verilog $::env(NETLIST)

# Write a copy without the given output ports
# The drivers of those ports stay in the copy and drive nothing.
set removed 0
foreach bterm [$block getBTerms] {
  foreach pattern $::env(REMOVED_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      # The flow keeps port nets from repair; release the net so that its port can go.
      [$bterm getNet] setDoNotTouch 0
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}
if {$removed == 0} {
  utl::error CHK 1 "No port matches $::env(REMOVED_PORTS)."
}
puts "Removed $removed ports: $::env(REMOVED_PORTS)"
write_verilog $::env(NETLIST_WITHOUT_PORTS)
