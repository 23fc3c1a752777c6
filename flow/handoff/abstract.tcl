# Abstract of a final database and its die box

read_db $::env(HANDOFF_DATABASE)

# Every layer that the block routes on is closed over the whole die, so the
# chip's router reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set box [open $::env(HANDOFF_DIE) w]
puts $box [format "die %s %.3f %.3f %.3f %.3f" [$block getName] \
  [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
close $box
