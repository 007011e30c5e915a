# The baseline's post-tree repair, with the trunk timed from the tool's last timer pass
#
# The trunk takes the SPEF that OpenRCX gave the tool's final timer pass, read
# at each corner after every placement estimate, so that repair sees the drawn
# trunk and not an estimate of it. Each read is logged.

source flow/dome/trunk.tcl

set trunk_spef $::env(DOME_TRUNK_SPEF)
if {![file readable $trunk_spef] || [file size $trunk_spef] == 0} {
    error "repair: the trunk SPEF $trunk_spef is missing or empty"
}
set f [open $trunk_spef]
set spef_text [read $f]
close $f
set spef_names [dict create]
foreach {- index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $spef_text] {
    dict set spef_names *$index [string map {\\ ""} $name]
}
set spef_nets {}
foreach {- head} [regexp -all -inline -line {^\*D_NET (\S+) } $spef_text] {
    lappend spef_nets [expr {[dict exists $spef_names $head] ? [dict get $spef_names $head] : [string map {\\ ""} $head]}]
}
unset spef_text

# Every trunk net must be in the SPEF, or repair would time it from an estimate.
proc check_trunk_spef {} {
    set missing [lmap net [trunk_nets] { expr {[$net getName] in $::spef_nets ? [continue] : [$net getName]} }]
    if {$missing ne ""} {
        error "repair: $::trunk_spef has no parasitics for trunk nets [join $missing {, }]"
    }
}

# Static inputs of trunk cells
# The clock mux's select pins sit on long nets that slew by several hundred
# ps, and OpenSTA 26Q2 merges that slew into the mux output although the pins
# are held by case analysis. The tool's timer disables those arcs, so each
# such pin gets a buffer of its own beside the cell, which keeps its slew near
# that of the clock input. Done once, before the first estimate.
proc buffer_static_inputs {} {
    set trunk [lmap net [trunk_nets] { $net getName }]
    set added {}
    foreach net [trunk_nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            foreach input [[$iterm getInst] getITerms] {
                set other [$input getNet]
                if {![$input isInputSignal] || $other eq "NULL" || [$other getName] in $trunk} {
                    continue
                }
                lassign [$input getAvgXY] found x y
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$other getName] -load_pins [list [$input getName]] \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name dome_static_buf
                foreach driver [[$input getNet] getITerms] {
                    if {[$driver isOutputSignal]} {
                        lappend added "[[$driver getInst] getName] on [$input getName]"
                    }
                }
            }
        }
    }
    foreach line $added {
        puts "dome: static input buffer $line"
    }
}

rename estimate_parasitics dome_estimate_parasitics
proc estimate_parasitics {args} {
    if {![info exists ::static_buffered]} {
        buffer_static_inputs
        set ::static_buffered 1
    }
    check_trunk_spef
    dome_estimate_parasitics {*}$args
    foreach corner $::env(DOME_CORNER) {
        read_spef -corner $corner $::trunk_spef
        puts "dome: trunk parasitics of corner $corner read from $::trunk_spef after estimate_parasitics $args"
    }
}

# Partition clock pins on the trunk, whose arrivals depend on the trunk alone
proc trunk_sinks {} {
    set pins {}
    foreach net [trunk_nets] {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend pins [$iterm getName]
            }
        }
    }
    return $pins
}

proc trunk_arrivals {} {
    set arrivals {}
    foreach pin [trunk_sinks] {
        lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
    return $arrivals
}

# A repair step that re-estimated a trunk net on its own would move the
# partition clock pins' arrivals, and its decisions would rest on that
# estimate, so the step fails.
rename repair_timing dome_repair_timing
proc repair_timing {args} {
    set before [trunk_arrivals]
    dome_repair_timing {*}$args
    set after [trunk_arrivals]
    foreach pin [trunk_sinks] old $before new $after {
        if {abs($new - $old) > 1e-4} {
            error "repair: repair_timing $args moved the arrival at $pin from $old to $new; the trunk parasitics were replaced"
        }
    }
    puts "dome: trunk arrivals at [llength $before] partition clock pins unchanged by repair_timing $args"
}

source flow/baseline/repair.tcl
