#!/usr/bin/env tclsh
# The tile's port budgets held to the flat timing at every tile instance

proc usage {} {
    puts stderr "usage: tile_budgets.tcl --sdc TILE.sdc --late BOUNDARY.tsv --early BOUNDARY.tsv --pending FILE --groups {NAME ...}"
    exit 2
}

proc cannot {message} {
    puts "FAIL tile_budgets: cannot run: $message"
    exit 2
}

proc pending_keys {path} {
    set keys {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        regexp {^(\S+)\s*(.*)$} $line -> key reason
        dict set keys $key $reason
    }
    close $handle
    return $keys
}

# budgets
# The SDC is read in an interpreter of its own, in which every command that
# sets no port delay, clock or uncertainty does nothing. A command that is
# not known there stops the check, so that a new kind of budget is never
# skipped.
proc read_budgets {path} {
    set reader [interp create -safe]
    foreach command {set_timing_derate set_max_transition set_driving_cell set_load set_case_analysis} {
        $reader eval [list proc $command args {}]
    }
    foreach command {current_design all_inputs all_outputs} {
        $reader eval [list proc $command args [list return <$command>]]
    }
    $reader eval {
        proc get_ports {patterns args} {
            if {[string match -* $patterns] || [llength $args]} { error "get_ports with options" }
            return $patterns
        }
        proc get_clocks {patterns} { return $patterns }
        proc delete_from_list {list remove} { lmap item $list { if {$item in $remove} continue; set item } }
        proc at_mean_arrival {clock} { list -clock $clock }
    }
    $reader alias create_clock record_clock
    $reader alias set_clock_uncertainty record_uncertainty
    $reader alias set_input_delay record_delay input
    $reader alias set_output_delay record_delay output
    $reader alias source source_into $reader
    $reader alias unknown refuse
    set ::records {}
    set ::clocks {}
    if {[catch { source_into $reader $path } message]} { cannot "$path: $message" }
    interp delete $reader
}

proc refuse {command args} { error "unknown SDC command $command" }

# The sign-off's clock-arrival procedures (sdc.tcl) are skipped, and any other
# file is read as part of the SDC.
proc source_into {reader path} {
    if {[file tail $path] eq "sdc.tcl"} return
    set handle [open $path]
    set text [read $handle]
    close $handle
    $reader eval $text
}

proc record_clock {args} {
    set name ""
    set period ""
    foreach {option value} $args {
        if {$option eq "-name"} { set name $value }
        if {$option eq "-period"} { set period $value }
    }
    if {$name eq "" || $period eq ""} { error "create_clock without -name or -period" }
    dict set ::clocks $name period $period
}

proc record_uncertainty {args} {
    set side both
    set rest {}
    foreach word $args {
        if {$word eq "-setup"} { set side setup } elseif {$word eq "-hold"} { set side hold } else { lappend rest $word }
    }
    lassign $rest value clocks
    foreach clock $clocks {
        foreach check [expr {$side eq "both" ? {setup hold} : $side}] { dict set ::clocks $clock $check $value }
    }
}

proc record_delay {direction args} {
    set sides {max min}
    set clock ""
    set words {}
    for {set at 0} {$at < [llength $args]} {incr at} {
        set word [lindex $args $at]
        switch -- $word {
            -clock { set clock [lindex $args [incr at]] }
            -reference_pin { incr at }
            -max { set sides max }
            -min { set sides min }
            -add_delay - -rise - -fall - -clock_fall - -network_latency_included - -source_latency_included {}
            default { lappend words $word }
        }
    }
    if {[llength $words] != 2 || $clock eq ""} { error "cannot read set_${direction}_delay $args" }
    lassign $words value ports
    foreach pattern $ports {
        foreach side $sides { lappend ::records [list $direction $side $pattern $value $clock] }
    }
}

# The group of a pattern is its name without wildcards and bit selects.
proc group_of {pattern} { string trimright [regsub {\[\*\]$} $pattern {}] {*_} }

# {group value clock} of the last delay that the SDC sets on the port, or {}
proc budget {direction side port} {
    set found {}
    foreach record $::records {
        lassign $record kind sense pattern value clock
        if {$kind ne $direction || $sense ne $side} continue
        if {[string match [string map {\[ \\\[ \] \\\]} $pattern] $port]} {
            set found [list [group_of $pattern] $value $clock]
        }
    }
    return $found
}

# boundary figures from one flat timing session
proc read_boundary {path} {
    if {![file isfile $path]} { cannot "missing file $path" }
    set figures {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            period { dict set figures period [lindex $fields 1] }
            mean {
                lassign $fields - instance clock time count
                dict set figures mean $instance $clock $time
            }
            input - output {
                lassign $fields direction instance port label clock time
                dict set figures pin $instance $direction $port $label $clock $time
            }
            "" {}
            default { cannot "$path: unknown line: $line" }
        }
    }
    close $handle
    if {![dict exists $figures period] || ![dict exists $figures mean] || ![dict exists $figures pin]} {
        cannot "$path holds no boundary figures"
    }
    return $figures
}

# arguments
set options {}
foreach {option value} $argv {
    if {$option ni {--sdc --late --early --pending --groups}} usage
    dict set options $option $value
}
foreach option {--sdc --late --early --pending --groups} {
    if {![dict exists $options $option]} usage
}
foreach option {--sdc --pending} {
    if {![file isfile [dict get $options $option]]} { cannot "missing file [dict get $options $option]" }
}
set pending [pending_keys [dict get $options --pending]]
set groups [dict get $options --groups]
read_budgets [dict get $options --sdc]
set late [read_boundary [dict get $options --late]]
set early [read_boundary [dict get $options --early]]

set instances [lsort [dict keys [dict get $late pin]]]
if {$instances ne [lsort [dict keys [dict get $early pin]]]} { cannot "the slow and fast runs hold different instances" }

# worst figure of each instance and group
# Inputs are held to the arrival against the instance's mean clock arrival.
# Outputs are held to the delay outside that the tile's own analysis would
# need to see the same required time: setup against the next edge with the
# tile's setup uncertainty, hold against the same edge with its hold
# uncertainty.
set results {}
set untimed {}
foreach instance $instances {
    foreach direction {input output} {
        if {![dict exists $late pin $instance $direction]} continue
        foreach port [lsort -dictionary [dict keys [dict get $late pin $instance $direction]]] {
            foreach {label side figures} [list late max $late early min $early] {
                set limit [budget $direction $side $port]
                if {![llength $limit]} continue
                lassign $limit group value clock
                if {$group ni $groups} continue
                if {![dict exists $::clocks $clock period]} { cannot "the SDC does not define $clock" }
                if {![dict exists $figures mean $instance $clock]} { cannot "no mean arrival of $clock at $instance" }
                set period [dict get $figures period]
                if {abs($period - [dict get $::clocks $clock period]) > 0.001} {
                    cannot "$clock has a period of $period ns in the top and [dict get $::clocks $clock period] ns in the tile"
                }
                set key tile_budgets_${instance}_${group}_$side
                if {![dict exists $figures pin $instance $direction $port $label $clock]} {
                    dict lappend untimed $key $port
                    continue
                }
                set time [dict get $figures pin $instance $direction $port $label $clock]
                set mean [dict get $figures mean $instance $clock]
                if {$direction eq "input"} {
                    set seen [expr {$time - $mean}]
                } elseif {$side eq "max"} {
                    set seen [expr {$period + $mean - [dict get $::clocks $clock setup] - $time}]
                } else {
                    set seen [expr {$mean + [dict get $::clocks $clock hold] - $time}]
                }
                set margin [expr {$side eq "max" ? $value - $seen : $seen - $value}]
                if {![dict exists $results $key] || $margin < [lindex [dict get $results $key] 2]} {
                    dict set results $key [list $seen $value $margin $port $direction]
                }
            }
        }
    }
}
if {[dict size $untimed]} {
    dict for {key ports} $untimed {
        puts "FAIL $key: cannot run: [llength $ports] pins without a timed path, such as [lindex $ports 0]"
    }
    exit 2
}
foreach instance $instances {
    foreach group $groups {
        if {![dict exists $results tile_budgets_${instance}_${group}_max] && ![dict exists $results tile_budgets_${instance}_${group}_min]} {
            cannot "no budgeted pin of group $group at $instance"
        }
    }
}

# judged against the pending list
set failed 0
dict for {key result} $results {
    lassign $result seen value margin port direction
    set what [expr {$direction eq "input" ? "arrival" : "outside delay"}]
    set bound [expr {[string match *_max $key] ? "at most" : "at least"}]
    set text [format "%s %.3f ns, %s %s ns, margin %+.3f ns at %s" $what $seen $bound $value $margin $port]
    if {$margin < 0 && ![dict exists $pending $key]} {
        puts "FAIL $key: $text, not listed in the pending list"
        incr failed
    } elseif {$margin < 0} {
        puts "OPEN $key: $text ([dict get $pending $key])"
    } elseif {[dict exists $pending $key]} {
        puts "FAIL $key: $text now passes, so its pending row must go"
        incr failed
    } else {
        puts "PASS $key: $text"
    }
}
exit [expr {$failed ? 1 : 0}]
