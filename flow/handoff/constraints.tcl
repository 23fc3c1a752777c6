# One mode's constraints written out on the final netlist

foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# Port budgets are taken at the mean arrival of the routed tree, and the
# written file keeps the register that stands for it as the reference pin.
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(HANDOFF_OUTPUT)

# The writer names each library cell by its library, whose name holds the
# corner, so the derates of the SRAM and the sensor are matched by cell name
# alone to keep the file good at every corner.
set handle [open $::env(HANDOFF_OUTPUT)]
set text [read $handle]
close $handle
set text [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/"]
set handle [open $::env(HANDOFF_OUTPUT) w]
puts -nonewline $handle $text
close $handle
