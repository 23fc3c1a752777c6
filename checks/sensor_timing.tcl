# Sensor interface timing at the macro pins, the tile read as its Liberty

set started [clock seconds]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc require_file {path} {
    if {![file isfile $path]} { error "missing file $path" }
    return $path
}

proc cannot {step message} {
    puts "FAIL sensor_timing: cannot run the $step step: $message"
    exit 2
}

# SENSOR_STEP is extract (in openroad), time (in sta) or report (in tclsh).
set step [expr {[info exists ::env(SENSOR_STEP)] ? $::env(SENSOR_STEP) : ""}]

# extraction
if {$step eq "extract"} {
    if {[catch {
        set corner [setting SENSOR_CORNER]
        foreach lef [setting SENSOR_LEFS] { read_lef [require_file $lef] }
        read_def [require_file [setting SENSOR_DEF]]

        # Taps, fill and decaps have no signal pin and no timing view.
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                set signals [lsearch -all -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {^(POWER|GROUND)$}]
                if {![llength $signals]} { lappend physical [$master getName] }
            }
        }
        write_verilog -remove_cells $physical [setting SENSOR_NETLIST]

        extract_parasitics -ext_model_file [require_file [setting SENSOR_RC_RULES]]
        write_spef [setting SENSOR_SPEF]
    } message]} {
        cannot extract $message
    }
    puts "extraction $corner: [expr {[clock seconds] - $started}] s"
    exit 0
}

# one timer session
proc all {iterator} {
    set found {}
    while {[$iterator has_next]} { lappend found [$iterator next] }
    $iterator finish
    return $found
}

proc connected {pin} { lsearch -all -inline -not -exact [all [$pin connected_pin_iterator]] $pin }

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

if {$step eq "time"} {
    if {[catch {
        set mode [setting SENSOR_MODE]
        set corner [setting SENSOR_CORNER]
        set instance [setting SENSOR_INSTANCE]
        set reports [setting SENSOR_REPORTS]
        file mkdir $reports

        # libraries, netlist and parasitics
        read_liberty [require_file [setting SENSOR_LIBERTY]]
        foreach path [setting SENSOR_MACRO_LIBERTY] { read_liberty [require_file $path] }
        read_verilog [require_file [setting SENSOR_NETLIST]]
        if {![link_design ixf_top]} { error "ixf_top does not link" }

        set missing [lmap cell [sta::network_leaf_instances] {
            if {[$cell liberty_cell] ne "NULL"} continue
            get_full_name $cell
        }]
        if {[llength $missing]} { error "[llength $missing] instances have no library cell, such as [lindex $missing 0]" }
        set sensor [get_cells -quiet $instance]
        if {![llength $sensor] || [get_property $sensor ref_name] ne "thermal_sensor"} {
            error "the top holds no thermal_sensor named $instance"
        }

        # The SPEF is read ahead of the SDC, because the port budgets ask
        # for the mean clock arrival while the SDC is read.
        set spef [require_file [setting SENSOR_SPEF]]
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef $spef
        sta::set_path_divider /
        lassign [unannotated] drivers loaded
        if {[llength $loaded]} {
            error "[llength $loaded] loaded drivers have no parasitics, such as [lindex $loaded 0]"
        }
        puts "parasitics: $spef, [llength $drivers] drivers without parasitics, none of them with a load"

        # constraints, as the sign-off reads them
        set ::clock_tree_built 1
        set here [pwd]
        cd [setting SENSOR_ROOT]
        foreach file [setting SENSOR_SDC] { source [require_file $file] }
        cd $here
        foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
        sta::set_analysis_type_cmd on_chip_variation

        # worst path at each pin
        # An input is timed by the sensor's own setup and hold, so its worst
        # path ends there and its far end is the launching register. An output
        # starts paths, and its far end is the capturing register.
        set pins [lsort -dictionary [lmap pin [get_pins $instance/*] {
            if {[get_property $pin is_clock] || [get_property $pin direction] ni {input output}} continue
            get_full_name $pin
        }]]
        if {![llength $pins]} { error "$instance has no signal pins" }
        set figures [open $reports/pins.tsv w]
        puts $figures "# mode $mode corner $corner netlist [setting SENSOR_NETLIST] parasitics $spef"
        set paths $reports/paths.rpt
        close [open $paths w]
        set unconstrained {}
        foreach name $pins {
            set pin [get_pins $name]
            set direction [get_property $pin direction]
            set through [expr {$direction eq "input" ? "-to" : "-through"}]
            set far [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
            foreach {check side} {setup max hold min} {
                set worst ""
                foreach end [find_timing_paths $through $pin -path_delay $side] {
                    set slack [get_property $end slack]
                    if {$worst eq "" || $slack < [lindex $worst 0]} {
                        set worst [list $slack [get_full_name [get_property $end $far]]]
                    }
                }
                if {$worst eq ""} {
                    lappend unconstrained "$name ($check)"
                    continue
                }
                puts $figures [join [list [string range $name [string length $instance/] end] $direction $check \
                    [format %.3f [lindex $worst 0]] [lindex $worst 1]] \t]
                report_checks $through $pin -path_delay $side -format full_clock_expanded \
                    -fields {slew cap fanout} -digits 3 >> $paths
            }
        }
        close $figures
        if {[llength $unconstrained]} {
            error "no timed path at [llength $unconstrained] pin checks, such as [lindex $unconstrained 0]"
        }
    } message]} {
        cannot "time" $message
    }
    puts "sensor timing $mode $corner: [llength $pins] pins, [expr {[clock seconds] - $started}] s"
    exit 0
}

# report over every session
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

# A simple reStructuredText table of rows of cells.
proc table {rows} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach cell $row {
            set width [string length $cell]
            if {$column >= [llength $widths]} { lappend widths $width }
            if {$width > [lindex $widths $column]} { lset widths $column $width }
            incr column
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] " "]
    set lines [list $rule]
    set index 0
    foreach row $rows {
        set cells {}
        foreach cell $row width $widths { lappend cells [format %-*s $width $cell] }
        lappend lines [string trimright [join $cells " "]]
        if {$index == 0} { lappend lines $rule }
        incr index
    }
    lappend lines $rule
    return [join $lines \n]
}

proc signed {slack} { format %+.3f $slack }

if {$step ne "report"} {
    puts "FAIL sensor_timing: SENSOR_STEP must be extract, time or report, not '$step'"
    exit 2
}

if {[catch {
    set build [setting SENSOR_BUILD]
    set sessions [setting SENSOR_SESSIONS]
    set pending [pending_keys [setting SENSOR_PENDING]]
    set output [setting SENSOR_OUTPUT]

    # Sessions are named MODE_CORNER, and each column is headed by the mode
    # and the corner's process letters.
    set slacks {}
    set sources {}
    set pins {}
    set labels {}
    foreach session $sessions {
        set mode [lindex [split $session _] 0]
        set corner [string range $session [string length ${mode}_] end]
        lappend labels "$mode [lindex [split $corner _] 0]"
        set path [require_file $build/$session/pins.tsv]
        set handle [open $path]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        foreach line $lines {
            if {[string index $line 0] eq "#"} { lappend sources [string range $line 2 end]; continue }
            set fields [split $line \t]
            if {[llength $fields] != 5} { error "$path: unparsed line: $line" }
            lassign $fields pin direction check slack far
            if {![string is double -strict $slack]} { error "$path: unparsed slack: $line" }
            if {$pin ni $pins} { lappend pins $pin }
            dict set slacks $pin $check $session [list $slack $far]
        }
    }

    # Every pin must have both figures in every session.
    set pins [lsort -dictionary $pins]
    foreach pin $pins {
        foreach check {setup hold} {
            foreach session $sessions {
                if {![dict exists $slacks $pin $check $session]} { error "no $check figure for $pin in $session" }
            }
        }
    }

    # pins grouped by bus
    set groups {}
    foreach pin $pins {
        set bus [regsub {\[\d+\]$} $pin ""]
        dict lappend groups $bus $pin
    }
    set grouped [list [list Pins Check {*}$labels]]
    dict for {bus members} $groups {
        set name $bus
        if {[llength $members] > 1 || $bus ne [lindex $members 0]} {
            set indices [lmap member $members { regsub {^.*\[(\d+)\]$} $member {\1} }]
            set name "$bus\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
        }
        foreach check {setup hold} {
            set row [list $name $check]
            foreach session $sessions {
                set worst [tcl::mathfunc::min {*}[lmap member $members { lindex [dict get $slacks $member $check $session] 0 }]]
                lappend row [signed $worst]
            }
            lappend grouped $row
        }
    }

    set detail [list [list Pin Check {*}$labels "Far end of the worst path"]]
    set worst {setup {} hold {}}
    foreach pin $pins {
        foreach check {setup hold} {
            set row [list $pin $check]
            set least {}
            foreach session $sessions label $labels {
                lassign [dict get $slacks $pin $check $session] slack far
                lappend row [signed $slack]
                if {$least eq "" || $slack < [lindex $least 0]} { set least [list $slack $far $label] }
            }
            lappend row [lindex $least 1]
            lappend detail $row
            set overall [dict get $worst $check]
            if {$overall eq "" || [lindex $least 0] < [lindex $overall 0]} {
                dict set worst $check [list {*}$least $pin]
            }
        }
    }

    set summary [lmap check {setup hold} {
        lassign [dict get $worst $check] slack far label pin
        format "worst %s %s ns at %s (%s)" $check [signed $slack] $pin $label
    }]
    set handle [open $output w]
    puts $handle "Slack at the sensor's pins, in ns, by mode and corner.\n"
    puts $handle [table $grouped]
    puts $handle "\n[join $summary {, }].\n"
    puts $handle [table $detail]
    puts $handle "\nSessions:"
    foreach source [lsort -unique $sources] { puts $handle "  $source" }
    close $handle
} message]} {
    cannot report $message
}

# judged against the pending list
set failed 0
foreach check {setup hold} {
    lassign [dict get $worst $check] slack far label pin
    set key sensor_timing_$check
    set text "worst slack [signed $slack] ns at $pin ($label, far end $far)"
    if {$slack < 0 && ![dict exists $pending $key]} {
        puts "FAIL $key: $text, not listed in the pending list"
        incr failed
    } elseif {$slack < 0} {
        puts "OPEN $key: $text ([dict get $pending $key])"
    } elseif {[dict exists $pending $key]} {
        puts "FAIL $key: $text now passes, so its pending row must go"
        incr failed
    } else {
        puts "PASS $key: $text"
    }
}
puts "sensor timing: [llength $pins] pins, [llength $sessions] sessions, report $output"
exit [expr {$failed ? 1 : 0}]
