# The top's own scan ports: chains 0 to 23 belong to the tiles, 24 to 30
# run on clk and 31 on axi_clk.

proc top_scan_ports {base domain} {
  set tile_chains 24
  set fabric_chains 7
  if {$domain eq "fabric"} {
    set first $tile_chains
    set last [expr {$tile_chains + $fabric_chains - 1}]
  } else {
    set first [expr {$tile_chains + $fabric_chains}]
    set last $first
  }
  set ports {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend ports [get_ports "${base}\[$chain\]"]
  }
  return $ports
}
