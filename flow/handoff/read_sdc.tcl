# A written mode's constraints read back on the hand-off netlists

foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HANDOFF_TOP)
read_sdc $::env(HANDOFF_SDC)

set inputs [llength [get_ports -filter "direction == input"]]
set outputs [llength [get_ports -filter "direction == output"]]
set clocks [lmap clock [all_clocks] {get_full_name $clock}]
puts "sdc read back: [llength $clocks] clocks ($clocks), $inputs inputs, $outputs outputs"
