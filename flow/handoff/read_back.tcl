# A macro's LEF and Liberty read back, with a design that holds one
# instance of it

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_WRAPPER)
link_design $::env(HANDOFF_WRAPPER_TOP)

set failures 0
proc judge {passed message} {
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

set cell $::env(HANDOFF_CELL)
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  puts "FAIL lef: no macro $cell in $::env(HANDOFF_LEF)"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]

# outline against the die of the layout, where there is one
judge [expr {[$master getType] eq "BLOCK"}] "lef class: [$master getType]"
if {[info exists ::env(HANDOFF_DIE)]} {
  set die [open $::env(HANDOFF_DIE)]
  lassign [gets $die] _ _ x0 y0 x1 y1
  close $die
  judge [expr {abs($width - ($x1 - $x0)) < 0.001 && abs($height - ($y1 - $y0)) < 0.001}] \
    [format "lef size: %.3f x %.3f um, die %.3f x %.3f um" $width $height [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
} else {
  puts [format "lef size: %.3f x %.3f um" $width $height]
}

# signal pins by edge and layer
set edges {}
set inside {}
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    set layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
    dict set supplies [$mterm getName] [list $type [lsort -unique $layers] $shapes]
    continue
  }
  incr signals
  set box [$mterm getBBox]
  set edge {}
  if {[$box xMin] <= 0} { lappend edge west }
  if {[$box xMax] >= [$master getWidth]} { lappend edge east }
  if {[$box yMin] <= 0} { lappend edge south }
  if {[$box yMax] >= [$master getHeight]} { lappend edge north }
  if {$edge eq {}} {
    lappend inside [$mterm getName]
    continue
  }
  set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  dict incr edges "[lindex $edge 0] $layer"
}
set summary {}
foreach key [lsort [dict keys $edges]] {
  lappend summary "$key [dict get $edges $key]"
}
puts "lef signal pins: $signals, [join $summary {, }]"
if {$inside eq {}} {
  judge 1 "lef pins on the boundary: all $signals"
} else {
  judge 0 "lef pins on the boundary: [llength $inside] inside, such as [lrange $inside 0 4]"
}

# supply pins
foreach {type name} {POWER power GROUND ground} {
  set found [dict filter $supplies script {pin entry} {expr {[lindex $entry 0] eq $type}}]
  judge [expr {[dict size $found] > 0}] "lef $name pins: [expr {[dict size $found] ? [dict keys $found] : "none"}]"
  dict for {pin entry} $found {
    lassign $entry _ layers shapes
    judge [expr {$layers eq $::env(HANDOFF_SUPPLY_LAYER)}] "lef $pin: $shapes shapes on $layers"
  }
}

# obstructions
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
puts "lef obstructions on: [lsort -unique $blocked]"

# Liberty cell behind the instance
set lib_cells [get_lib_cells */$cell]
judge [expr {[llength $lib_cells] == 1}] "liberty: [llength $lib_cells] cells named $cell in $::env(HANDOFF_LIBERTY)"
set instance [get_cells u_block]
set connected [llength [get_pins -of_objects $instance]]
puts "linked: $::env(HANDOFF_WRAPPER_TOP) holds u_block ($cell) with $connected pins"

if {$failures} {
  puts "read back: $failures failed"
  exit 1
}
puts "read back: passed"
