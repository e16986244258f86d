# Peak power and supply grid analysis

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is not given"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

set out_dir [setting GRID_OUT]
file mkdir $out_dir

# Read the layout and its parasitics
foreach lef [list [setting TECH_LEF] [setting CELL_LEF] [setting SRAM_LEF]] {
  read_lef [readable $lef]
}
foreach lib [setting POWER_LIBS] {
  read_liberty [readable $lib]
}
read_def [readable [setting GRID_DEF]]
read_spef [readable [setting GRID_SPEF]]
read_sdc [readable [setting GRID_SDC]]
set_propagated_clock [all_clocks]

# Apply the workload's activity
# Each line of the file sets one pin's or port's density (per second) and duty; names use '.' for hierarchy.
set activity_path [readable [setting GRID_ACTIVITY]]
set activity [dict create]
set stream [open $activity_path]
while {[gets $stream line] >= 0} {
  if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    continue
  }
  dict set activity [string map {\\ {}} $name] [list $density $duty]
}
close $stream
if {[dict size $activity] == 0} {
  error "$activity_path: no activity lines"
}
puts "Read the activity of [dict size $activity] pins and ports from $activity_path"

set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  } elseif {[get_property $pin direction] ne "internal"} {
    incr missing
  }
}
foreach port [all_inputs] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
puts "Annotated $annotated pins, $missing pins without activity"

# Report the power with the activity as read
puts "Power with the workload's activity as read"
report_power -digits 4
report_power -format json -digits 6 > $out_dir/power_as_read.json

# Check the SRAM enables
# A port's clock energy depends on a when state of its memory enable and its read or write enable. The
# analysis multiplies their duties as if independent. Where the two pins share one net the true probability is
# the enable's duty, so the memory enable's duty is set to 1 with its density kept.
set macros [get_cells -hierarchical -filter "ref_name == [setting SRAM_NAME]"]
if {[llength $macros] == 0} {
  error "no instance of [setting SRAM_NAME]"
}
# Follow a pin's net back through buffers to the net that drives it
proc source_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  while {[llength $net] == 1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set inst [get_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
    if {![get_property [get_lib_cells -of_objects $inst] is_buffer] || [llength $inputs] != 1} {
      break
    }
    set net [get_nets -quiet -of_objects $inputs]
  }
  return [expr {[llength $net] == 1 ? [get_full_name $net] : ""}]
}

set enable_pairs [setting SRAM_ENABLE_PINS]
set access_duty [expr {[info exists ::env(SRAM_ACCESS_DUTY)] ? $::env(SRAM_ACCESS_DUTY) : ""}]
set table [open $out_dir/sram_enables.tsv w]
puts $table "instance\tmemory_enable\tpartner\tnet\tdensity_per_s\tduty\tinternal_w_as_read"
set faults 0
foreach macro $macros {
  set macro_name [get_full_name $macro]
  set internal_as_read [lindex [sta::instance_power $macro [sta::cmd_scene]] 0]
  foreach pair $enable_pairs {
    lassign [split $pair :] enable_pin partner_pin
    set enable [get_pins $macro_name/$enable_pin]
    set partner [get_pins $macro_name/$partner_pin]
    set enable_net [source_net $enable]
    set partner_net [source_net $partner]
    if {$enable_net eq "" || $enable_net ne $partner_net} {
      puts "FAULT $macro_name: $enable_pin ($enable_net) and $partner_pin ($partner_net) are not driven from one net"
      incr faults
      continue
    }
    lassign [dict get $activity [string map {\\ {} / .} [get_full_name $enable]]] density duty
    puts $table [join [list $macro_name $enable_pin $partner_pin $enable_net $density $duty \
      $internal_as_read] \t]
    set_power_activity -pins $enable -density [expr {$density * 1e-9}] -duty 1.0

    # Hold an active port to a given access rate, for a workload's densest phase
    if {$access_duty ne "" && $duty > 0} {
      lassign [dict get $activity [string map {\\ {} / .} [get_full_name $partner]]] partner_density
      set_power_activity -pins $partner -density [expr {$partner_density * 1e-9}] -duty $access_duty
    }
  }
}
close $table
if {$faults} {
  error "$faults memory enables differ from their partner, so duty 1 would not be exact"
}
puts "Set the memory enable duty to 1 on [llength $macros] macros ([join $enable_pairs {, }])"
if {$access_duty ne ""} {
  puts "Set the duty of every active port's read or write enable to $access_duty"
}

# Report the corrected power
puts "Power with the memory enables' true state probability"
report_power -digits 4
report_power -format json -digits 6 > $out_dir/power_corrected.json
report_power -instances $macros -digits 6 > $out_dir/sram_power.txt

set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells -hierarchical *] {
  set powers [sta::instance_power $inst [sta::cmd_scene]]
  if {[lindex $powers 3] > 0} {
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$powers] \t]
  }
}
close $table

# Solve each rail from its taps
# The taps are the net's only block pins, on TopMetal2, so they are the sources of the analysis.
set supply_v [setting IR_SUPPLY_V]
foreach net [setting SUPPLY_NETS] {
  set signal [[[ord::get_db_block] findNet $net] getSigType]
  set_pdnsim_net_voltage -net $net -voltage [expr {$signal eq "GROUND" ? 0.0 : $supply_v}]
}
foreach net [setting SUPPLY_NETS] {
  puts "Analysing $net"
  analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv -enable_em -em_outfile $out_dir/$net.current.csv
}
puts "grid power: done"
