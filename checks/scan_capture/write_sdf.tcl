# Gate and wire delays of a netlist and its parasitics, for simulation. A
# block's own parasitics are read under each of its instances, so that a
# net that crosses into a block is one net from its driver to its loads.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

foreach path [setting IXF_LIBERTY] {
  read_liberty $path
}
foreach path [setting IXF_NETLISTS] {
  read_verilog $path
}
link_design [setting IXF_TOP]

read_spef [setting IXF_SPEF]
if {[info exists ::env(IXF_BLOCK_SPEF)]} {
  foreach instance $::env(IXF_BLOCK_INSTANCES) {
    if {[[get_cells $instance] is_leaf]} {
      error "$instance is not linked to its netlist"
    }
    read_spef -path $instance $::env(IXF_BLOCK_SPEF)
  }
}
report_parasitic_annotation

set options {}
if {[info exists ::env(IXF_SDF_OPTIONS)]} {
  set options $::env(IXF_SDF_OPTIONS)
}
write_sdf -divider . -digits 4 {*}$options [setting IXF_SDF]
