# Tile timing view of one corner, in a session of its own so that no other
# corner's delays leak into it
read_liberty $::env(IXF_CORNER_LIB)
read_db $::env(IXF_DATABASE)

set stage [string index [file tail $::env(IXF_DATABASE)] 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(IXF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage >= 5} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(IXF_SPEF)
  read_spef $::env(IXF_SPEF)
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ixf_tile_$::env(IXF_CORNER) -cell_name ixf_tile $::env(IXF_LIB)

# mean clock arrival at the registers, from which the budget windows count
set handle [open $::env(IXF_INSERTION) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $handle "$name [mean_clock_arrival $name]"
}
close $handle
