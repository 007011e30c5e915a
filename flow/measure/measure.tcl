# Procedures shared by the measurement scripts. The parsers run in plain
# tclsh too, so that the tests can feed them bad text.

package require json
package require json::write

proc fail {message} {
    puts stderr "measure: $message"
    exit 1
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Partition clock pins per mode and clock
proc tile_counts {arrangement} {
    set counts {first {6 3} reduced {2 1} reduced_drop {2 1} second {8 4} second_drop {8 4}}
    if {![dict exists $counts $arrangement]} {
        fail "no tile counts for arrangement $arrangement"
    }
    return [dict get $counts $arrangement]
}

proc expected_pins {arrangement mode clock} {
    lassign [tile_counts $arrangement] routers scratchpads
    set expected [dict create \
        func [dict create clk_noc [expr {$routers + $scratchpads}] clk_spm $scratchpads] \
        sync [dict create clk_noc [expr {$routers + 2 * $scratchpads}] clk_spm 0]]
    if {![dict exists $expected $mode $clock]} {
        fail "no expected pin count for clock $clock in mode $mode"
    }
    return [dict get $expected $mode $clock]
}

# Liberty reading
proc liberty_strip {text} {
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\\\n} $text { } text
    return $text
}

# Returns the body of the group that opens at the first brace at or after start,
# and moves start past its closing brace.
proc liberty_group_body {text startVar} {
    upvar $startVar start
    set open [string first "\{" $text $start]
    if {$open < 0} {
        return -code error "missing group body"
    }
    set depth 0
    set length [string length $text]
    for {set at $open} {$at < $length} {incr at} {
        switch -- [string index $text $at] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    set start [expr {$at + 1}]
                    return [string range $text [expr {$open + 1}] [expr {$at - 1}]]
                }
            }
        }
    }
    return -code error "unbalanced braces"
}

# Every group of a kind directly inside body, as a list of name and body.
proc liberty_groups {body kind} {
    set groups {}
    set start 0
    set depth 0
    set pattern "(?:^|\[\\s;\{\}\])($kind)\\s*\\(\\s*\"?(\[^\")\]*?)\"?\\s*\\)\\s*\\\{"
    while {[regexp -indices -start $start $pattern $body -> word name]} {
        set head [lindex $word 0]
        set prefix [string range $body $start [expr {$head - 1}]]
        incr depth [expr {[regexp -all "\\\{" $prefix] - [regexp -all "\\\}" $prefix]}]
        set group_name [string range $body {*}$name]
        set start $head
        set inner [liberty_group_body $body start]
        if {$depth == 0} {
            lappend groups $group_name $inner
        }
    }
    return $groups
}

proc liberty_attribute {body name} {
    if {[regexp "(?:^|\[\\s;\])$name\\s*:\\s*\"?(\[^\";\\n\]*)\"?\\s*;" $body -> value]} {
        return [string trim $value]
    }
    return ""
}

proc liberty_numbers {body name} {
    if {![regexp "(?:^|\[\\s;\])$name\\s*\\((\[^)\]*)\\)" $body -> list]} {
        return ""
    }
    set numbers {}
    foreach item [split [string map {\" "" \\ ""} $list] ","] {
        set item [string trim $item]
        if {![string is double -strict $item]} {
            return -code error "$name holds '$item', which is not a number"
        }
        lappend numbers $item
    }
    return $numbers
}

proc liberty_time_scale {text} {
    set unit [liberty_attribute $text time_unit]
    switch -- $unit {
        1ps { return 1.0 }
        10ps { return 10.0 }
        100ps { return 100.0 }
        1ns { return 1000.0 }
    }
    return -code error "time_unit '$unit' is not one of 1ps, 10ps, 100ps, 1ns"
}

# The clock-tree-path table of a pin, in ps: a dict with type, edge, index
# (input transition) and values.
proc clock_tree_table {path cell pin type edge} {
    if {![info exists ::liberty_cache($path)]} {
        set text [liberty_strip [read_text $path]]
        if {[catch {
            set scale [liberty_time_scale $text]
            set library [lindex [liberty_groups $text library] 1]
            set ::liberty_cache($path) [list $scale [liberty_groups $library lu_table_template] [liberty_groups $library cell]]
        } message]} {
            fail "$path: $message"
        }
    }
    lassign $::liberty_cache($path) scale templates cells
    if {![dict exists $cells $cell]} {
        fail "$path has no cell $cell"
    }
    set pins [liberty_groups [dict get $cells $cell] pin]
    if {![dict exists $pins $pin]} {
        fail "$path: cell $cell has no pin $pin"
    }
    set found {}
    foreach {name timing} [liberty_groups [dict get $pins $pin] timing] {
        if {[liberty_attribute $timing timing_type] eq $type} {
            lappend found $timing
        }
    }
    if {[llength $found] != 1} {
        fail "$path: pin $cell/$pin has [llength $found] $type arcs, not one"
    }
    set tables [liberty_groups [lindex $found 0] $edge]
    if {[llength $tables] != 2} {
        fail "$path: the $type arc of $cell/$pin has no $edge table"
    }
    lassign $tables template table
    if {[catch {
        set values [liberty_numbers $table values]
        set index [liberty_numbers $table index_1]
        if {$index eq "" && $template ne "scalar"} {
            if {![dict exists $templates $template]} {
                error "template $template is not defined"
            }
            set index [liberty_numbers [dict get $templates $template] index_1]
        }
        if {$template ne "scalar"} {
            if {![dict exists $templates $template]} {
                error "template $template is not defined"
            }
            set variable [liberty_attribute [dict get $templates $template] variable_1]
            if {$variable ni {input_net_transition input_transition_time}} {
                error "template $template is indexed by '$variable', not by input transition"
            }
            if {[liberty_attribute [dict get $templates $template] variable_2] ne ""} {
                error "template $template has a second variable"
            }
        }
    } message]} {
        fail "$path: $type $edge table of $cell/$pin: $message"
    }
    if {$values eq "" || ([llength $index] > 0 && [llength $index] != [llength $values])} {
        fail "$path: $type $edge table of $cell/$pin has [llength $index] indices and [llength $values] values"
    }
    if {$template ne "scalar" && [llength $index] < 2} {
        fail "$path: $type $edge table of $cell/$pin has fewer than two points"
    }
    set scaled {}
    foreach value $values { lappend scaled [expr {$value * $scale}] }
    set index_ps {}
    foreach value $index { lappend index_ps [expr {$value * $scale}] }
    return [dict create type $type edge $edge index $index_ps values $scaled]
}

# Linear in input transition, and extrapolated from the end segment outside
# the table, as the timer does.
proc table_lookup {table slew} {
    set index [dict get $table index]
    set values [dict get $table values]
    if {[llength $index] == 0} {
        return [list [lindex $values 0] 0]
    }
    foreach low [lrange $index 0 end-1] high [lrange $index 1 end] {
        if {$high <= $low} {
            fail "table index is not increasing: $index"
        }
    }
    set last [expr {[llength $index] - 2}]
    set segment 0
    while {$segment < $last && $slew > [lindex $index [expr {$segment + 1}]]} {
        incr segment
    }
    set x0 [lindex $index $segment]
    set x1 [lindex $index [expr {$segment + 1}]]
    set y0 [lindex $values $segment]
    set y1 [lindex $values [expr {$segment + 1}]]
    set outside [expr {$slew < [lindex $index 0] || $slew > [lindex $index end]}]
    return [list [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}] $outside]
}

# Timer reports
proc parse_limit_table {text section} {
    set start [string first "$section\n" $text]
    if {$start < 0} {
        fail "the report has no '$section' section"
    }
    set rows {}
    set header 0
    foreach line [lrange [split [string range $text $start end] "\n"] 1 end] {
        if {[regexp {^\s*Pin\s+Limit\s+\S+\s+Slack\s*$} $line]} {
            set header 1
            continue
        }
        if {[regexp {^-+$} $line] || ($line eq "" && !$header)} {
            continue
        }
        if {$line eq "" || [regexp {^(max|min) } $line]} {
            break
        }
        if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin limit value slack verdict]} {
            fail "cannot read the line '$line' of section '$section'"
        }
        lappend rows [dict create pin $pin limit $limit value $value slack $slack violated [expr {$verdict eq "VIOLATED"}]]
    }
    if {!$header && $rows eq ""} {
        fail "section '$section' has no table"
    }
    return $rows
}

proc parse_unannotated {text} {
    if {![regexp {Found (\d+) unannotated drivers\.\n((?: \S+\n)*)} $text -> count names]} {
        fail "the annotation report has no count of unannotated drivers"
    }
    set drivers [lmap line [split [string trim $names] "\n"] { string trim $line }]
    if {[llength $drivers] != $count} {
        fail "the annotation report counts $count unannotated drivers and lists [llength $drivers]"
    }
    return $drivers
}

# Global router's final congestion table: the Total row.
proc parse_congestion {text} {
    set start [string first "Final congestion report:" $text]
    if {$start < 0} {
        fail "the global route log has no final congestion report"
    }
    set layers {}
    foreach line [lrange [split [string range $text $start end] "\n"] 1 end] {
        if {[string trim $line] eq "" && $layers ne ""} {
            break
        }
        if {[regexp {^\s*(Layer|-+)} $line] || [string trim $line] eq ""} {
            continue
        }
        if {[regexp {^\s*(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> layer resource demand usage horizontal vertical total]} {
            set row [dict create resource $resource demand $demand usage_pct $usage overflow_h $horizontal overflow_v $vertical overflow $total]
            if {$layer eq "Total"} {
                return [dict create layers $layers total $row]
            }
            dict set layers $layer $row
            continue
        }
        fail "cannot read the congestion line '$line'"
    }
    fail "the congestion report has no Total row"
}

# Placement and routing verdicts, and the routing counts, from signoff
proc layout_figures {report} {
    set run [read_json $report]
    set figures {}
    foreach check {placement routing} {
        if {![dict exists $run checks $check status]} {
            fail "$report has no verdict for $check"
        }
        set status [dict get $run checks $check status]
        if {$status ni {pass fail}} {
            fail "$report: $check did not run ($status)"
        }
        dict set figures $check $status
    }
    # A clean run has one item named rules; a failing one has an item for
    # each rule and layer (rules/RULE/LAYER), and these are added up.
    foreach item [dict get $run checks routing items] {
        set text [dict get $item text]
        set name [dict get $item name]
        switch -glob -- $name {
            opens { set pattern {^(\d+) of \d+ signal nets open} }
            rules { set pattern {^(\d+) violations?} }
            rules/* { set pattern {^(\d+) in } }
            shorts { set pattern {^(\d+) shorts?} }
            default { continue }
        }
        if {![regexp $pattern $text -> count]} {
            fail "$report: cannot read the routing item '$text'"
        }
        if {[string match rules/* $name]} {
            dict incr figures rules $count
        } else {
            dict set figures $name $count
        }
    }
    foreach name {opens rules shorts} {
        if {![dict exists $figures $name]} {
            fail "$report: routing has no item $name"
        }
    }
    if {![dict exists $run figures router_violations]} {
        fail "$report has no figure router_violations"
    }
    dict set figures router_violations [dict get $run figures router_violations]
    return $figures
}

# Session
proc set_units {} {
    set_cmd_units -time ps -capacitance fF -resistance kOhm
}

proc open_chip {} {
    foreach name {MEASURE_RC MEASURE_DB MEASURE_CORNER_TCL MEASURE_SDC DOME_CORNER DOME_MODE} {
        need_env $name
    }
    set corner $::env(DOME_CORNER)
    read_db $::env(MEASURE_DB)
    source $::env(MEASURE_CORNER_TCL)
    source $::env(MEASURE_RC)
    # A baseline screen before routing times the tree on placement estimates.
    if {[need_env MEASURE_PARASITICS] eq "placement"} {
        # The estimate leaves ideal clock nets without wire, so the clocks are
        # propagated first.
        source $::env(MEASURE_SDC)
        set_propagated_clock [all_clocks]
        set_routing_layers -signal $::env(MEASURE_ROUTING_LAYERS) -clock $::env(MEASURE_CLOCK_LAYERS)
        estimate_parasitics -placement
    } else {
        set spef [file join $::env(MEASURE_PARASITICS) $corner.spef]
        if {![file readable $spef]} {
            fail "no parasitics for corner $corner: $spef"
        }
        read_spef $spef
        source $::env(MEASURE_SDC)
    }

    # The SDC leaves clocks ideal for the stages before the tree.
    set_propagated_clock [all_clocks]
    set_units
}

proc is_partition {instance} {
    return [[$instance getMaster] isBlock]
}

# The top clock network, traced from the clock ports through every
# single-output cell. Returns nets, cells and sinks (partition clock pins).
proc trace_trunk {} {
    set block [ord::get_db_block]
    set sources {}
    foreach name {clk_noc clk_spm} {
        set port [$block findBTerm $name]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail "the top has no connected clock port $name"
        }
        lappend sources [$port getNet]
    }
    set nets {}
    set cells {}
    set sinks {}
    set queue $sources
    while {$queue ne ""} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set instance [$term getInst]
            set name [$instance getName]/[[$term getMTerm] getName]
            if {[is_partition $instance]} {
                set pin [get_pins $name]
                if {![get_property $pin is_clock]} {
                    fail "the clock network reaches $name, which is not a clock pin of its model"
                }
                lappend sinks $name
                continue
            }
            set outputs {}
            foreach output [$instance getITerms] {
                if {[$output isOutputSignal]} {
                    lappend outputs $output
                }
            }
            set cell [get_cells [$instance getName]]
            if {[llength $outputs] != 1 || [[$instance getMaster] isSequential]
                || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
                fail "the clock network reaches $name, on a cell that is not a buffer, inverter or mux"
            }
            dict set cells [$instance getName] [[$instance getMaster] getName]

            # The tree builder leaves dummy loads with a floating output.
            if {[[lindex $outputs 0] getNet] ne "NULL"} {
                lappend queue [[lindex $outputs 0] getNet]
            }
        }
    }
    return [dict create nets [dict keys $nets] cells $cells sinks [lsort -unique $sinks]]
}

# JSON
proc json_value {value} {
    if {[string is double -strict $value]} {
        return $value
    }
    return [json::write string $value]
}

proc json_list {items} {
    return [json::write array {*}[lmap item $items { json_value $item }]]
}

proc read_json {path} {
    if {[catch {json::json2dict [read_text $path]} result]} {
        fail "$path is not JSON: $result"
    }
    return $result
}
