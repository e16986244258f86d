# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(STAGE_INPUT)

# Draw the whole block
# The supply grid hides the cells, so it is drawn only where asked for.
set die [[ord::get_db_block] getDieArea]
set width_um [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set options {}
if {!$::env(PICTURE_GRID)} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -resolution [expr {$width_um / $::env(PICTURE_WIDTH)}] {*}$options $::env(STAGE_OUTPUT)
