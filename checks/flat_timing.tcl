# Flat timing of the top with every tile read from its own netlist and parasitics

set started [clock seconds]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc ns {seconds} { expr {$seconds * 1e9} }

proc all {iterator} {
    set found {}
    while {[$iterator has_next]} { lappend found [$iterator next] }
    $iterator finish
    return $found
}

proc connected {pin} { lsearch -all -inline -not -exact [all [$pin connected_pin_iterator]] $pin }

proc inside {pin instance} { string match "$instance/*" [get_full_name $pin] }

proc require_file {path} {
    if {![file isfile $path]} { error "missing file $path" }
    return $path
}

proc pending_keys {path} {
    set keys {}
    set handle [open [require_file $path]]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        regexp {^(\S+)\s*(.*)$} $line -> key reason
        dict set keys $key $reason
    }
    close $handle
    return $keys
}

# unannotated drivers, and those of them whose net has a load
proc unannotated {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {[regexp -all {Found \d+} $text] != 2} { error "cannot read the parasitic annotation report" }
    set drivers {}
    set loaded {}
    foreach line [split $text \n] {
        if {![string match " *" $line]} continue
        set name [string trim $line]
        lappend drivers $name
        set pin [sta::get_port_pin_error driver $name]
        foreach other [connected $pin] {
            if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { lappend loaded $name; break }
        }
    }
    return [list $drivers $loaded]
}

proc divider {spef} { sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1] }

# {clock seconds} of a vertex's paths by launching clock: the arrival or
# required time, the latest (max) or earliest (min) of them
proc times {vertex side quantity merge} {
    set found {}
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set clock [launch_clock $path]
            set time [$path $quantity]
            if {$clock eq "" || abs($time) > 1e-3} continue
            dict set found $clock [later_or_earlier $found $clock $time $merge]
        }
        $paths finish
    }
    return $found
}

proc later_or_earlier {found clock time merge} {
    if {![dict exists $found $clock]} { return $time }
    tcl::mathfunc::$merge $time [dict get $found $clock]
}

# A tag reads "index scene edge+side clock clock_edge ...".
proc launch_clock {path} {
    lassign [$path tag] index scene edge clock clock_edge
    if {$clock_edge ni {^ v}} { return "" }
    return $clock
}

if {[catch {
    set mode [setting FLAT_MODE]
    set corner [setting FLAT_CORNER]
    set short [lindex [split $corner _] 0]
    set tile_out [setting FLAT_TILE_OUT]
    set top_out [setting FLAT_TOP_OUT]
    set tiles [setting FLAT_TILES]
    set reports [setting FLAT_REPORTS]
    set checks [setting FLAT_CHECKS]
    set pending [pending_keys [setting FLAT_PENDING]]
    file mkdir $reports

    # libraries, netlists and parasitics
    read_liberty [require_file [setting FLAT_LIBERTY]]
    foreach path [setting FLAT_MACRO_LIBERTY] { read_liberty [require_file $path] }

    read_verilog [require_file $tile_out/layout/final.v]
    read_verilog [require_file $top_out/layout/final.v]
    if {![link_design ixf_top]} { error "ixf_top does not link" }

    set missing [lmap instance [sta::network_leaf_instances] {
        if {[$instance liberty_cell] ne "NULL"} continue
        get_full_name $instance
    }]
    if {[llength $missing]} { error "[llength $missing] instances have no library cell, such as [lindex $missing 0]" }
    set blocks [lsort [lmap cell [get_cells -quiet -filter "ref_name == ixf_tile"] { get_full_name $cell }]]
    if {$blocks ne [lsort $tiles]} { error "the top holds ixf_tile instances {$blocks}, the run names {$tiles}" }
    foreach instance $tiles {
        if {[[get_cells $instance] is_leaf]} { error "$instance is not linked to the tile netlist" }
    }

    set top_spef [require_file $top_out/parasitics/$corner.spef]
    set tile_spef [require_file $tile_out/parasitics/$corner.spef]
    # The parasitics are read once, ahead of the SDC. Read again after a
    # timing update, some of the tiles' nets took twice their capacitance in
    # this timer. So an SDC must set its loads before it asks for an arrival.
    divider $top_spef
    read_spef $top_spef
    lassign [unannotated] drivers
    foreach instance $tiles {
        dict set tile_drivers $instance [llength [lsearch -all -glob $drivers "$instance/*"]]
    }
    divider $tile_spef
    foreach instance $tiles { read_spef -path $instance $tile_spef }
    sta::set_path_divider /
    lassign [unannotated] drivers loaded
    foreach instance $tiles {
        set open [llength [lsearch -all -glob $loaded "$instance/*"]]
        set total [dict get $tile_drivers $instance]
        puts "parasitics $instance: [expr {$total - $open}] of $total drivers annotated"
        if {$total == 0} { error "$instance has no drivers" }
    }
    if {[llength $loaded]} {
        error "[llength $loaded] loaded drivers have no parasitics, such as [lindex $loaded 0]"
    }
    puts "parasitics: [llength $drivers] drivers without parasitics, none of them with a load"

    # constraints, as the sign-off reads them
    # The top's port budgets are taken against the mean clock arrival at the
    # top's own registers, as in the top's sign-off, where each tile is a
    # library cell. The tiles' clock roots are cut while the SDC is read,
    # because their registers would move that mean by about 0.3 ns. The SRAMs'
    # and the sensor's clock pins stay in it and move it by about 2 ps.
    set roots {}
    foreach instance $tiles {
        foreach pin [connected [get_pins $instance/clk]] {
            if {[$pin is_leaf] && [$pin is_load] && [inside $pin $instance]} { lappend roots $pin }
        }
    }
    set_disable_timing $roots

    set ::clock_tree_built 1
    set here [pwd]
    cd [setting FLAT_ROOT]
    foreach file [setting FLAT_SDC] { source [require_file $file] }
    cd $here
    unset_disable_timing $roots
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts "reference [lindex [split $key ,] 0]: [join [lrange [split $key ,] 1 end] ,]"
    }

    # slack
    set results {}
    foreach check $checks {
        set side [dict get {setup max hold min} $check]
        set worst [ns [sta::worst_slack_cmd $side]]
        set total [ns [sta::total_negative_slack_cmd $side]]
        set count [sta::endpoint_violation_count $side]
        lappend results [list flat_timing_${check}_${mode}_$short $worst \
            [format "worst slack %+.3f ns, TNS %.3f ns, %d violating endpoints" $worst $total $count]]
    }
    set paths $reports/paths.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $paths
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths

    # paths between the two clocks, for the chip's skew between the pins
    if {$mode eq "func"} {
        set crossing $reports/crossing.rpt
        file delete $crossing
        foreach {from to} {clk axi_clk axi_clk clk} {
            foreach check $checks {
                set side [dict get {setup max hold min} $check]
                set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                    -group_path_count 1 -sort_by_slack]
                if {![llength $ends]} { error "no $check path from $from to $to" }
                puts [format "crossing %s to %s %s: worst slack %+.3f ns" $from $to $check \
                    [ns [[lindex $ends 0] slack]]]
                report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                    -format full_clock_expanded -digits 3 >> $crossing
            }
        }
    }

    # tile boundary
    # Each input is taken at its loads inside the tile (late) and at its
    # driver outside (early), and each output at its driver inside (setup)
    # and its loads outside (hold), so that every figure errs on the safe side.
    set boundary [open $reports/boundary.tsv w]
    puts $boundary "period\t[ns [[lindex [get_clocks clk] 0] period]]"
    lassign [::clock_arrival::measure clk] name sinks
    foreach instance $tiles {
        set sum 0.0
        set count 0
        dict for {pin corners} $sinks {
            if {![inside $pin $instance]} continue
            set sum [expr {$sum + [lindex [dict values $corners] 0]}]
            incr count
        }
        if {$count == 0} { error "no register of $instance is clocked by clk" }
        puts $boundary "mean\t$instance\tclk\t[ns [expr {$sum / $count}]]\t$count"
    }
    sta::find_requireds
    foreach instance $tiles {
        foreach hierarchical [get_pins $instance/*] {
            set port [$hierarchical port_name]
            set direction [get_property $hierarchical direction]
            set near {}
            set far {}
            foreach pin [connected $hierarchical] {
                if {![$pin is_leaf] && ![$pin is_top_level_port]} continue
                set in [inside $pin $instance]
                if {$direction eq "input" && $in && [$pin is_load]} { lappend near $pin }
                if {$direction eq "input" && !$in && [$pin is_driver]} { lappend far $pin }
                if {$direction eq "output" && $in && [$pin is_driver]} { lappend near $pin }
                if {$direction eq "output" && !$in && [$pin is_load]} { lappend far $pin }
            }
            # label, pins, path side, time, and which pin and path counts
            if {$direction eq "input"} {
                set figures [list late $near max arrival max early $far min arrival min]
            } else {
                set figures [list late $near max required min early $far min required max]
            }
            foreach {label pins side quantity merge} $figures {
                set found {}
                foreach pin $pins {
                    dict for {clock time} [times [lindex [$pin vertices] end] $side $quantity $merge] {
                        dict set found $clock [later_or_earlier $found $clock $time $merge]
                    }
                }
                dict for {clock time} $found {
                    puts $boundary "$direction\t$instance\t$port\t$label\t$clock\t[ns $time]"
                }
                if {![dict size $found]} { puts $boundary "$direction\t$instance\t$port\t$label\t-\t-" }
            }
        }
    }
    close $boundary
} message]} {
    puts "FAIL flat_timing: cannot run: $message"
    exit 2
}

# judged against the pending list
set failed 0
foreach result $results {
    lassign $result key worst text
    if {$worst < 0 && ![dict exists $pending $key]} {
        puts "FAIL $key: $text, not listed in the pending list"
        incr failed
    } elseif {$worst < 0} {
        puts "OPEN $key: $text ([dict get $pending $key])"
    } elseif {[dict exists $pending $key]} {
        puts "FAIL $key: $text now passes, so its pending row must go"
        incr failed
    } else {
        puts "PASS $key: $text"
    }
}
puts "flat timing $mode $corner: [expr {[clock seconds] - $started}] s"
exit [expr {$failed ? 1 : 0}]
