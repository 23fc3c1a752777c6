# Netlist of a final database, with every cell that has a signal pin

read_db $::env(HANDOFF_DATABASE)

# Antenna diodes stay in, because the extracted nets end on their pins.
# Taps, decaps and fill have no signal pin and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
