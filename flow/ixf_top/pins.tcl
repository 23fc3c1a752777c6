# Pin sides by interface

source $::env(IXF_FLOW_DIR)/geometry.tcl

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return $names
}

proc span {from to} {
  return "[format %.0f $from]-[format %.0f $to]"
}

# Core ports on the west edge beside the west bus channel and the top of
# the issue logic's rows below it, with the fabric clock and reset that the
# core shares. The span stays 340 um, since 302 pins at the met3 pitch need
# 205 um.
set west [concat [port_names core_*] [port_names clk] [port_names rst_n]]
set_io_pin_constraint -pin_names $west \
  -region left:[span $::fp(channel_ly) $::fp(tile_ly)]

# AXI4-Lite and the alarm on the south edge at the south-east corner, where
# the AXI slave and the sensor interface sit
set south [concat [port_names s_axi_*] [port_names sensor_alarm] \
  [port_names axi_clk] [port_names axi_rst_n]]
set_io_pin_constraint -pin_names $south \
  -region bottom:[span $::fp(axi_lx) $::fp(core_ux)]

# Scan and test on the east edge beside the spine, nearest to tile 3 and
# the spine's own chains
set east [concat [port_names scan_*] [port_names test_mode]]
set_io_pin_constraint -pin_names $east \
  -region right:[span $::fp(spine_ly) $::fp(spine_uy)]
