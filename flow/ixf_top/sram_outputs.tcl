# Buffers at the SRAMs' data outputs

# The SRAM's Liberty allows 27.56 fF on a data output, and the wire to a
# read flip-flop in the spine took one pin over it (u_ctx_sram5
# dout0[16] at 27.64 fF, run s17). Every data output with a load drives a
# buf_4 on the nearest free site outside the macro's halo instead, and the
# short net between them is held, so the pin sees a few fF wherever its
# read flip-flop in the spine is placed.
source $::env(IXF_FLOW_DIR)/geometry.tcl
source $::env(IXF_FLOW_DIR)/cell_free.tcl
set block [ord::get_db_block]
set buffer_cell sky130_fd_sc_hd__buf_4

# sites taken by taps and by the cells fixed so far, by row
set ::taken [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_WELLTAP" || ($type eq "CORE" && [$inst isFixed])} {
    set box [$inst getBBox]
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# First free site for the instance in the row, from x along the row in the
# given steps (+1 east, -1 west, 0 both ways), or "" when none is near.
proc free_site {row inst x steps} {
  set box [$row getBBox]
  set site_w [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set spans [expr {[dict exists $::taken [$box yMin]] ? [dict get $::taken [$box yMin]] : {}}]
  set start [expr {[$box xMin] + (($x - [$box xMin]) / $site_w) * $site_w}]
  for {set k 0} {$k < 200} {incr k} {
    set offsets [expr {$steps == 0 ? [list $k [expr {-$k}]] : [list [expr {$steps * $k}]]}]
    foreach offset $offsets {
      set x_site [expr {$start + $offset * $site_w}]
      if {$x_site < [$box xMin] || $x_site + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach span $spans {
        if {$x_site < [lindex $span 1] && $x_site + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x_site
      }
    }
  }
  return ""
}

set count 0
set row_h [ord::microns_to_dbu $::fp(row_h)]
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    continue
  }
  set side [data_side $sram]
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
      continue
    }
    lassign [$iterm getAvgXY] - px py

    # outward from the pin, past the halo, one row at a time
    set clear [ord::microns_to_dbu 10.5]
    switch $side {
      east {set x [expr {[$box xMax] + $clear}]; set y $py; set step_x $row_h; set step_y 0; set along 1}
      west {set x [expr {[$box xMin] - $clear}]; set y $py; set step_x [expr {-$row_h}]; set step_y 0; set along -1}
      north {set x $px; set y [expr {[$box yMax] + $clear}]; set step_x 0; set step_y $row_h; set along 0}
      south {set x $px; set y [expr {[$box yMin] - $clear}]; set step_x 0; set step_y [expr {-$row_h}]; set along 0}
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -buffer_name sram_out -net_name sram_out]
    set inst [$block findInst [get_full_name $buffer]]
    set placed 0
    for {set tries 0} {$tries < 8 && !$placed} {incr tries} {
      set row [row_at $block $x $y]
      if {$row ne "NULL"} {
        set x_site [free_site $row $inst $x $along]
        if {$x_site ne ""} {
          set row_y [[$row getBBox] yMin]
          $inst setOrient [$row getOrient]
          $inst setLocation $x_site $row_y
          $inst setPlacementStatus FIRM
          dict lappend ::taken $row_y [list $x_site [expr {$x_site + [[$inst getMaster] getWidth]}]]
          set placed 1
        }
      }
      incr x $step_x
      incr y $step_y
    }
    if {!$placed} {
      utl::error FLW 944 "no site for the buffer of [$sram getName]/[[$iterm getMTerm] getName]"
    }
    # The buffer takes the pin's net at its output, so the net held is the
    # new one at its input. The buffer stays open to sizing.
    set_dont_touch [get_nets [[[$inst findITerm A] getNet] getName]]
    incr count
  }
}
global_connect
utl::info FLW 945 "$count SRAM data outputs buffered at their pins"
