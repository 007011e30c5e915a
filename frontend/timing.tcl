# Timer passes, partition insertion tables, corrections and the report

namespace eval dome_cts {
    variable tables [dict create]
}

# Insertion tables
# Reads the clock-tree-path arcs of one block pin from its Liberty model:
# returns {slews delays} in ps for the rising edge and checks that the min
# and max arcs agree at every point.
proc dome_cts::insertion_table {path master pin} {
    variable tables
    set key [list $path $master $pin]
    if {[dict exists $tables $key]} {
        return [dict get $tables $key]
    }
    if {[string match *.gz $path]} {
        set text [exec gzip -dc $path]
    } else {
        set f [open $path]
        set text [read $f]
        close $f
    }
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit] && $unit eq "ns"} {
        set scale 1000.0
    }
    set templates [dict create]
    foreach {match name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
        if {[regexp {index_1\s*\(\s*"([^"]*)"\s*\)} $body -> index]} {
            dict set templates $name [split_numbers $index]
        }
    }

    set cell_body [liberty_group $text cell $master]
    if {$cell_body eq ""} {
        fail "$path: no cell $master"
    }
    set pin_body [liberty_group $cell_body pin $pin]
    if {$pin_body eq ""} {
        fail "$path: cell $master has no pin $pin"
    }
    set arcs [dict create]
    set start 0
    while {[regexp -start $start -indices {timing\s*\(\s*\)\s*\{} $pin_body found]} {
        set open [lindex $found 1]
        set close [matching_brace $pin_body $open]
        set body [string range $pin_body $open $close]
        set start $close
        if {![regexp {timing_type\s*:\s*"?(\w+)"?} $body -> type] || $type ni {min_clock_tree_path max_clock_tree_path}} {
            continue
        }
        set table_start [string first cell_rise $body]
        if {$table_start < 0} {
            fail "$path: $master/$pin has a $type arc without cell_rise"
        }
        set table_open [string first "\{" $body $table_start]
        set table [string range $body $table_start [matching_brace $body $table_open]]
        regexp {cell_rise\s*\(\s*(\w+)\s*\)} $table -> template
        if {![regexp {values\s*\(([^\)]*)\)} $table -> values]} {
            fail "$path: $master/$pin $type has no values"
        }
        set values [lmap value [split_numbers $values] { expr {$value * $scale} }]
        if {[regexp {index_1\s*\(\s*"([^"]*)"\s*\)} $table -> index]} {
            set slews [split_numbers $index]
        } elseif {[dict exists $templates $template]} {
            set slews [dict get $templates $template]
        } else {
            set slews {0}
        }
        set slews [lmap slew $slews { expr {$slew * $scale} }]
        if {[llength $slews] != [llength $values]} {
            fail "$path: $master/$pin $type is not a table over input transition"
        }
        dict set arcs $type [list $slews $values]
    }
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![dict exists $arcs $type]} {
            fail "$path: $master/$pin has no $type arc"
        }
    }
    lassign [dict get $arcs min_clock_tree_path] min_slews min_values
    lassign [dict get $arcs max_clock_tree_path] max_slews max_values
    foreach slew $min_slews other $max_slews low $min_values high $max_values {
        if {$slew ne $other || abs($low - $high) > 0.001} {
            fail "$path: the min and max clock tree paths of $master/$pin differ; the model must give the mean insertion in both"
        }
    }
    dict set tables $key [dict get $arcs max_clock_tree_path]
    return [dict get $tables $key]
}

proc dome_cts::split_numbers {text} {
    return [regexp -all -inline {[-+0-9.eE]+} [string map {"\\" " "} $text]]
}

proc dome_cts::matching_brace {text open} {
    set depth 0
    set length [string length $text]
    for {set i $open} {$i < $length} {incr i} {
        set char [string index $text $i]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}"} {
            incr depth -1
            if {$depth == 0} {
                return $i
            }
        }
    }
    return [expr {$length - 1}]
}

proc dome_cts::liberty_group {text kind name} {
    set pattern [format {%s\s*\(\s*"?%s"?\s*\)\s*\{} $kind [string map {[ \\[ ] \\]} $name]]
    if {![regexp -indices $pattern $text found]} {
        return ""
    }
    set open [lindex $found 1]
    return [string range $text $open [matching_brace $text $open]]
}

# Linear in slew, and held at the table's ends.
proc dome_cts::table_lookup {table slew} {
    lassign $table slews values
    if {[llength $slews] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $slews] - 1}]
    if {$slew <= [lindex $slews 0]} {
        return [lindex $values 0]
    }
    if {$slew >= [lindex $slews $last]} {
        return [lindex $values $last]
    }
    for {set i 0} {$i < $last} {incr i} {
        set s0 [lindex $slews $i]
        set s1 [lindex $slews [expr {$i + 1}]]
        if {$slew <= $s1} {
            set v0 [lindex $values $i]
            set v1 [lindex $values [expr {$i + 1}]]
            return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
        }
    }
}

# Timer passes
# One fresh openroad for each mode and corner, run side by side.
proc dome_cts::run_timers {options db_path spef pins nets work} {
    variable home
    set jobs {}
    foreach {mode sdc} [dict get $options sdc] {
        foreach {corner script} [dict get $options corners] {
            set job $work/timer.$mode.$corner
            set f [open $job.job w]
            puts $f [list db $db_path mode $mode sdc $sdc corner $corner corner_script $script \
                rc_script [dict get $options rc] spef $spef masters [dict get $options masters] \
                buffers [dict get $options buffer_names] pins $pins nets $nets out $job.out]
            close $f
            file delete $job.out
            lappend jobs [list $mode $corner $job]
        }
    }
    set running {}
    set pending $jobs
    while {$pending ne "" || $running ne ""} {
        while {$pending ne "" && [llength $running] < [dict get $options jobs]} {
            set pending [lassign $pending item]
            lassign $item mode corner job
            set ::env(DOME_TIMER_JOB) $job.job
            set pid [exec openroad -no_init -no_splash -exit $home/timer.tcl >& $job.log &]
            lappend running [list $pid $item]
        }
        after 200
        set still {}
        foreach entry $running {
            lassign $entry pid item
            if {[file exists /proc/$pid] && ![process_done $pid]} {
                lappend still $entry
            }
        }
        set running $still
    }

    set results [dict create]
    foreach item $jobs {
        lassign $item mode corner job
        if {![file exists $job.out]} {
            set tail [exec tail -n 5 $job.log]
            fail "timer pass for mode $mode, corner $corner failed; see $job.log:\n$tail"
        }
        set f [open $job.out]
        set lines [split [read $f] "\n"]
        close $f
        set result [dict create liberty {} layers {} models {} buffers {} clocks {} portslews {} cases {} arrivals {} slews {} missing {}]
        foreach line $lines {
            if {$line eq ""} {
                continue
            }
            set fields [lrange $line 1 end]
            switch [lindex $line 0] {
                liberty { dict lappend result liberty [lindex $fields 0] }
                layer { dict set result layers [lindex $fields 0] [lrange $fields 1 end] }
                model { dict set result models [lindex $fields 0] [lrange $fields 1 end] }
                buffer { dict lappend result buffers [lindex $fields 0] }
                clock { dict set result clocks [lindex $fields 0] [lrange $fields 1 end] }
                portslew { dict set result portslews [lindex $fields 0] [lindex $fields 1] }
                case { dict set result cases [lindex $fields 0] [lindex $fields 1] }
                arrival {
                    lassign $fields pin clock edge arrival slew
                    dict set result arrivals $pin $clock $edge [list $arrival $slew]
                }
                slew { dict set result slews [lindex $fields 0] [lindex $fields 1] }
                missing { dict lappend result missing [lindex $fields 0] }
            }
        }
        dict set results $mode $corner $result
    }
    return $results
}

# Extraction
# The applied trunk is drawn as routing and extracted by OpenRCX in a fresh
# openroad, once per round, and every timer pass of the round reads the SPEF.
proc dome_cts::extract_trunk {options db_path nets out work} {
    variable home
    set job $work/extract
    set f [open $job.job w]
    puts $f [list db $db_path nets $nets rules [dict get $options rules] context [dict get $options context] out $out]
    close $f
    file delete $out
    set ::env(DOME_EXTRACT_JOB) $job.job
    set began [clock milliseconds]
    if {[catch {exec openroad -no_init -no_splash -exit $home/extract.tcl >& $job.log} message] || ![file exists $out]} {
        set tail [exec tail -n 5 $job.log]
        undo_solution
        fail "extraction of the trunk failed; see $job.log:\n$tail"
    }
    puts [format "dome-cts: trunk extracted in %.1f s" [expr {([clock milliseconds] - $began) / 1000.0}]]
    return $out
}

# A child that exited but was not reaped shows as a zombie.
proc dome_cts::process_done {pid} {
    if {[catch {open /proc/$pid/stat} f]} {
        return 1
    }
    set stat [read $f]
    close $f
    return [expr {[lindex $stat 2] eq "Z"}]
}

# Latency of every traced sink: the rising arrival plus the block's own
# insertion at the pin's slew. Returns a dict keyed by mode, corner and sink.
proc dome_cts::measure {results reach models} {
    set measured [dict create]
    foreach entry $reach {
        lassign $entry sink mode clock mux
        dict for {corner result} [dict get $results $mode] {
            if {![dict exists $result arrivals $sink $clock rise]} {
                fail "the timer found no $clock arrival at $sink in mode $mode, corner $corner"
            }
            lassign [dict get $result arrivals $sink $clock rise] arrival slew
            set master [[[ord::get_db_block] findInst [file dirname $sink]] getMaster]
            set table [insertion_table [dict get $models $corner [$master getName]] [$master getName] [file tail $sink]]
            set insertion [table_lookup $table $slew]
            set row [dict create clock $clock arrival $arrival slew $slew insertion $insertion \
                latency [expr {$arrival + $insertion}]]
            if {[dict exists $result arrivals $sink $clock fall]} {
                lassign [dict get $result arrivals $sink $clock fall] fall_arrival fall_slew
                dict set row fall [expr {$fall_arrival + [table_lookup $table $fall_slew]}]
            }
            dict set measured $mode $corner $sink $row
        }
    }
    return $measured
}

# Spread of every clock in every mode and corner
proc dome_cts::spreads {measured} {
    set spreads [dict create]
    dict for {mode by_corner} $measured {
        dict for {corner by_sink} $by_corner {
            set values [dict create]
            dict for {sink row} $by_sink {
                dict lappend values [dict get $row clock] [dict get $row latency]
            }
            dict for {clock latencies} $values {
                set sorted [lsort -real $latencies]
                dict set spreads [list $clock $mode $corner] [list [lindex $sorted 0] [lindex $sorted end] [llength $sorted]]
            }
        }
    }
    return $spreads
}

proc dome_cts::worst_spread {spreads} {
    set worst 0.0
    dict for {key value} $spreads {
        lassign $value low high
        set worst [expr {max($worst, $high - $low)}]
    }
    return $worst
}

proc dome_cts::write_correction {path round measured} {
    set f [open $path w]
    puts $f "dome-correction 1"
    puts $f "units um ps fF kohm"
    puts $f "round $round"
    dict for {mode by_corner} $measured {
        dict for {corner by_sink} $by_corner {
            dict for {sink row} $by_sink {
                puts $f [format "measured %s %s %s %.3f %.3f" $sink $mode $corner [dict get $row latency] [dict get $row slew]]
            }
        }
    }
    close $f
}

# Report
# The target of a pin is the engine's own target for its clock, mode and
# corner where the solution gives one, and else the middle of the clock's
# latencies. A pin misses only when its clock's spread is over the limit and
# the pin lies more than half the limit from the target, so a clock within
# the limit never shows a miss and one over it always shows at least one.
proc dome_cts::write_report {path measured results options rounds stop solution} {
    set spreads [spreads $measured]
    set targets [dict get $solution target]
    set limit [dict get $options spread]
    set slew_limit [dict get $options slew]
    set f [open $path w]
    puts $f [format "%-28s %-6s %-6s %-8s %8s %8s %9s %6s %s" pin mode corner clock latency target deviation status reason]
    set misses 0
    dict for {mode by_corner} $measured {
        dict for {corner by_sink} $by_corner {
            foreach sink [lsort [dict keys $by_sink]] {
                set row [dict get $by_sink $sink]
                set clock [dict get $row clock]
                lassign [dict get $spreads [list $clock $mode $corner]] low high
                if {[dict exists $targets [list $clock $mode $corner]]} {
                    set target [dict get $targets [list $clock $mode $corner]]
                } else {
                    set target [expr {($low + $high) / 2.0}]
                }
                set deviation [expr {[dict get $row latency] - $target}]
                set reasons {}
                if {$high - $low > $limit + 1e-6 && abs($deviation) > $limit / 2.0 + 1e-6} {
                    lappend reasons [format "%s by %.1f ps after %d rounds (%s)" \
                        [expr {$deviation > 0 ? "late" : "early"}] [expr {abs($deviation) - $limit / 2.0}] $rounds $stop]
                }
                if {[dict get $row slew] > $slew_limit} {
                    lappend reasons [format "slew %.1f ps over the %s ps limit" [dict get $row slew] $slew_limit]
                }
                set status [expr {$reasons eq "" ? "met" : "miss"}]
                if {$reasons ne ""} {
                    incr misses
                }
                puts $f [format "%-28s %-6s %-6s %-8s %8.1f %8.1f %9.1f %6s %s" $sink $mode $corner $clock \
                    [dict get $row latency] $target $deviation $status [expr {$reasons eq "" ? "-" : [join $reasons "; "]}]]
            }
        }
    }

    puts $f "\nSpread by clock, mode and corner (ps)\n"
    puts $f [format "%-8s %-6s %-6s %5s %8s %8s %7s" clock mode corner pins earliest latest spread]
    foreach key [lsort [dict keys $spreads]] {
        lassign [dict get $spreads $key] low high count
        puts $f [format "%-8s %-6s %-6s %5d %8.1f %8.1f %7.1f" {*}$key $count $low $high [expr {$high - $low}]]
    }

    puts $f "\nFalling latency, for information (ps)\n"
    dict for {mode by_corner} $measured {
        dict for {corner by_sink} $by_corner {
            foreach sink [lsort [dict keys $by_sink]] {
                set row [dict get $by_sink $sink]
                if {[dict exists $row fall]} {
                    puts $f [format "%-28s %-6s %-6s %8.1f" $sink $mode $corner [dict get $row fall]]
                }
            }
        }
    }

    set slew_misses {}
    set buffer_pins {}
    dict for {mode by_corner} $results {
        dict for {corner result} $by_corner {
            dict for {pin slew} [dict get $result slews] {
                if {$slew > $slew_limit} {
                    lappend slew_misses [format "%s %s %s %.1f" $pin $mode $corner $slew]
                    if {![dict exists $measured $mode $corner $pin] && $pin ni $buffer_pins} {
                        lappend buffer_pins $pin
                    }
                }
            }
        }
    }
    puts $f "\nTrunk pins over the slew limit: [expr {$slew_misses eq "" ? "none" : ""}]"
    foreach line $slew_misses {
        puts $f "  $line"
    }

    set summary [dict get $solution summary]
    if {[llength $summary] == 6} {
        puts $f [format "\nTrunk as drawn: wire %s fF, pins %s fF, %s buffers" \
            [dict get $summary wirecap] [dict get $summary pincap] [dict get $summary buffers]]
    }
    puts $f "\nRounds: $rounds, stopped: $stop, worst spread [format %.2f [worst_spread $spreads]] ps, pins missing: $misses,\
        trunk buffer and mux inputs over the slew limit: [llength $buffer_pins]"
    close $f
    return [list $misses [llength $buffer_pins]]
}
