#!/usr/bin/env tclsh
# Checks an incremental solution against the base run it was built from
# (exit 1 on a violation, 2 on a file that cannot be read)

set checker_library 1
source [file join [file dirname [info script]] solution.tcl]

# Tolerances of the specification: a merge is balanced within 0.5 ps, and the
# loop stops at a 4 ps spread
set merge_tolerance 0.5
set stop_spread 4.0

# Both runs

proc load_runs {problem0 solution0 problem solution} {
    global runs
    load_problem $problem0
    load_solution $solution0
    set runs(base) [list [array get ::P] [array get ::S]]
    set runs(base_files) [list $problem0 $solution0]
    load_problem $problem
    load_solution $solution
    set runs(new) [list [array get ::P] [array get ::S]]
    set runs(new_files) [list $problem $solution]
    read_incremental $solution
}

# Makes one run the current P and S of the solution checker
proc use {which} {
    global runs P S below
    array unset P
    array unset S
    array unset below
    lassign $runs($which) problem solution
    array set P $problem
    array set S $solution
}

# Records that only an incremental run writes
proc read_incremental {path} {
    global I
    array unset I
    array set I {base {} delta {} shift {} incremental {} problems {}}
    foreach record [records $path] {
        lassign $record line tokens
        set fields [lrange $tokens 1 end]
        switch -- [lindex $tokens 0] {
            base { lappend I(base) [list $line {*}$fields] }
            delta {
                if {[llength $fields] < 4} {
                    lappend I(problems) "line $line: delta record with [llength $fields] fields"
                    continue
                }
                lappend I(delta) [list $line {*}$fields]
            }
            shift { lappend I(shift) [list $line {*}$fields] }
            incremental { lappend I(incremental) [list $line {*}$fields] }
        }
    }
}

# Delta records as OBJECT ACTION NAME BASENAME CAUSE, keyed by object kind
# and the name in either solution
proc delta_index {} {
    global I
    set index {}
    foreach record $I(delta) {
        lassign $record line object action name basename
        set cause [join [lrange $record 5 end]]
        dict set index $object new $name [list $action $basename $cause $line]
        dict set index $object base $basename [list $action $name $cause $line]
    }
    return $index
}

proc sink_action {sink} {
    set index [delta_index]
    if {[dict exists $index sink new $sink]} { return [lindex [dict get $index sink new $sink] 0] }
    return ""
}

# Sinks that the delta records keep, in the problem of the current run
proc kept_sinks {} {
    global P
    set kept {}
    dict for {sink unused} $P(sinks) {
        if {[sink_action $sink] eq "kept"} { lappend kept $sink }
    }
    return $kept
}

# Geometry of the current run

proc site_key {cell} {
    global S
    lassign [dict get $S(cells) $cell] master x y orient
    return [format "%.3f %.3f" $x $y]
}

proc pin_site {pin} {
    global S
    if {[string first / $pin] < 0} { return "port $pin" }
    lassign [split $pin /] inst name
    if {[dict exists $S(cells) $inst]} { return "cell [site_key $inst] $name" }
    return "pin $pin"
}

# What a kept net must keep: its driver's site, its loads, wires and vias
proc net_key {net} {
    global S
    set loads {}
    foreach pin [expr {[dict exists $S(loads) $net] ? [dict get $S(loads) $net] : {}}] { lappend loads [pin_identity $pin] }
    set wires {}
    if {[dict exists $S(wires) $net]} { foreach wire [dict get $S(wires) $net] { lappend wires [normal_wire $wire] } }
    set vias {}
    if {[dict exists $S(vias) $net]} { foreach via [dict get $S(vias) $net] { lappend vias [format "%s %.3f %.3f" {*}$via] } }
    return [list [pin_site [dict get $S(nets) $net]] [lsort $loads] [lsort $wires] [lsort $vias]]
}

proc clock_of {sink} {
    global P
    foreach item $P(reach) {
        if {[lindex $item 0] eq $sink} { return [lindex $item 2] }
    }
    return ""
}

# Nets and new cells from a sink up to its clock port, sink side first
proc path_up {sink} {
    global P S
    set clock [clock_of $sink]
    set loaded {}
    dict for {net pins} $S(loads) { foreach pin $pins { dict set loaded $pin $net } }
    set nets {}
    set cells {}
    set pin $sink
    for {set steps 0} {$steps < 200} {incr steps} {
        if {![dict exists $loaded $pin]} break
        set net [dict get $loaded $pin]
        lappend nets $net
        set driver [dict get $S(nets) $net]
        if {[string first / $driver] < 0} break
        lassign [split $driver /] inst name
        if {[dict exists $S(cells) $inst]} {
            lappend cells $inst
            set pin $inst/[lindex [dict get $P(buffers) [lindex [dict get $S(cells) $inst] 0]] 1]
        } elseif {[dict exists $P(muxes) $inst] && [dict exists $P(muxins) $inst $clock]} {
            set pin $inst/[dict get $P(muxins) $inst $clock]
        } else {
            break
        }
    }
    return [list $nets $cells]
}

proc net_of_driver {} {
    global S
    set result {}
    dict for {name driver} $S(nets) { dict set result $driver $name }
    return $result
}

# Nets and cells below a net, down to the sinks and mux inputs
proc objects_below {net} {
    global P S
    set drivers [net_of_driver]
    set nets {}
    set cells {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach pin [expr {[dict exists $S(loads) $current] ? [dict get $S(loads) $current] : {}}] {
            set inst [lindex [split $pin /] 0]
            if {![dict exists $S(cells) $inst]} continue
            lappend cells $inst
            set out $inst/[lindex [dict get $P(buffers) [lindex [dict get $S(cells) $inst] 0]] 2]
            if {[dict exists $drivers $out]} {
                lappend nets [dict get $drivers $out]
                lappend queue [dict get $drivers $out]
            }
        }
    }
    return [list $nets $cells]
}

proc wire_total {nets} {
    set total 0.0
    foreach net $nets { set total [expr {$total + [net_length $net]}] }
    return $total
}

proc file_text {path} {
    if {![file readable $path]} { fail_read "cannot read $path" }
    set in [open $path rb]
    set text [read $in]
    close $in
    return $text
}

# A sink is changed when its sink record or a model of its master differs
proc sink_views {} {
    set views {}
    dict for {sink record} $::P(sinks) {
        set master [lindex $record 0]
        set models {}
        foreach corner $::P(corners) {
            lappend models [expr {[dict exists $::P(models) $master $corner] ? [file_text [dict get $::P(models) $master $corner]] : "none"}]
        }
        dict set views $sink [list $record [dict get $::P(sink_master) $sink] $models]
    }
    return $views
}

proc changed_sinks {} {
    use base
    set before [sink_views]
    use new
    set changed {}
    dict for {sink view} [sink_views] {
        if {![dict exists $before $sink] || [dict get $before $sink] ne $view} { lappend changed $sink }
    }
    return $changed
}

proc report {bad} {
    if {[llength $bad]} { puts "violations:" }
    foreach line [lrange $bad 0 29] { puts "  $line" }
    if {[llength $bad] > 30} { puts "  ... [expr {[llength $bad] - 30}] more" }
    exit [expr {[llength $bad] > 0}]
}

# Checks

# base, delta, shift and incremental records against the two trunks
proc check_records {} {
    global I
    set bad $I(problems)

    use base
    set base_round $::S(round)
    set base_rule $::S(rule)
    set base_cells $::S(cells)
    set base_nets {}
    dict for {net driver} $::S(nets) { dict set base_nets $net [net_key $net] }
    set base_wire [wire_total [dict keys $::S(nets)]]
    use new

    if {[llength $I(base)] != 1} {
        lappend bad "[llength $I(base)] base records, expected one"
    } else {
        set fields [lrange [lindex $I(base) 0] 1 end]
        if {$fields ne [list $base_round {*}$base_rule]} { lappend bad "base record '$fields', the base solution has round $base_round and rule '$base_rule'" }
    }

    # One delta record per cell and net of either solution and per sink
    set index [delta_index]
    set actions {cell {kept added changed released removed} net {kept added changed released removed} sink {kept released}}
    set seen {}
    foreach record $I(delta) {
        lassign $record line object action name basename
        set cause [join [lrange $record 5 end]]
        if {![dict exists $actions $object]} { lappend bad "line $line: delta of unknown object '$object'"; continue }
        if {$action ni [dict get $actions $object]} { lappend bad "line $line: delta $object with action '$action'"; continue }
        set new_side [expr {$action in {kept changed added}}]
        set base_side [expr {$action in {kept changed released removed}}]
        if {$object eq "sink"} {
            if {![dict exists $::P(sinks) $name]} { lappend bad "line $line: delta of unknown sink $name" }
            if {$basename ne $name} { lappend bad "line $line: sink named $name and $basename" }
            if {$action eq "released" && $cause eq ""} { lappend bad "line $line: released sink $name without a cause" }
            if {[dict exists $seen sink $name]} { lappend bad "line $line: second delta record for sink $name" }
            dict set seen sink $name 1
            continue
        }
        set table [expr {$object eq "cell" ? "cells" : "nets"}]
        if {$new_side && $name ne "-"} {
            if {![dict exists $::S($table) $name]} { lappend bad "line $line: $object $name is not in the solution" }
            if {[dict exists $seen $object new $name]} { lappend bad "line $line: second delta record for $object $name" }
            dict set seen $object new $name 1
        } elseif {$new_side || $name ne "-"} {
            lappend bad "line $line: $action $object names '$name' in this solution"
        }
        if {$base_side && $basename ne "-"} {
            set known [expr {$object eq "cell" ? [dict exists $base_cells $basename] : [dict exists $base_nets $basename]}]
            if {!$known} { lappend bad "line $line: $object $basename is not in the base solution" }
            if {[dict exists $seen $object base $basename]} { lappend bad "line $line: second delta record for base $object $basename" }
            dict set seen $object base $basename 1
        } elseif {$base_side || $basename ne "-"} {
            lappend bad "line $line: $action $object names '$basename' in the base solution"
        }
        if {!$new_side || !$base_side || [dict exists $::S($table) $name] == 0} continue

        # kept and changed against the geometry
        if {$object eq "cell"} {
            if {![dict exists $base_cells $basename]} continue
            lassign [dict get $base_cells $basename] master0 x0 y0 orient0
            lassign [dict get $::S(cells) $name] master x y orient
            set same_site [expr {abs($x - $x0) < 0.0005 && abs($y - $y0) < 0.0005 && $orient eq $orient0}]
            if {!$same_site} { lappend bad "line $line: $action cell $name at $x $y $orient, $basename was at $x0 $y0 $orient0" }
            if {$action eq "kept" && $master ne $master0} { lappend bad "line $line: kept cell $name is $master, $basename was $master0" }
            if {$action eq "changed" && $master eq $master0} { lappend bad "line $line: changed cell $name keeps master $master" }
        } else {
            if {![dict exists $base_nets $basename]} continue
            lassign [dict get $base_nets $basename] driver0 loads0 wires0 vias0
            lassign [net_key $name] driver loads wires vias
            if {$driver ne $driver0} { lappend bad "line $line: $action net $name is driven from $driver, $basename from $driver0" }
            set same [expr {$loads eq $loads0 && $wires eq $wires0 && $vias eq $vias0}]
            if {$action eq "kept" && !$same} { lappend bad "line $line: kept net $name differs from $basename in its loads, wires or vias" }
            if {$action eq "changed" && $same} { lappend bad "line $line: changed net $name equals $basename" }
        }
    }
    foreach {object table} {cell cells net nets} {
        foreach name [dict keys $::S($table)] {
            if {![dict exists $seen $object new $name]} { lappend bad "$object $name has no delta record" }
        }
    }
    foreach name [dict keys $base_cells] { if {![dict exists $seen cell base $name]} { lappend bad "base cell $name has no delta record" } }
    foreach name [dict keys $base_nets] { if {![dict exists $seen net base $name]} { lappend bad "base net $name has no delta record" } }
    foreach sink [dict keys $::P(sinks)] { if {![dict exists $seen sink $sink]} { lappend bad "sink $sink has no delta record" } }

    # A changed sink is never kept
    foreach sink [changed_sinks] {
        if {[sink_action $sink] eq "kept"} { lappend bad "sink $sink changed its record or view, yet it is kept" }
    }

    # Shift records name a clock, mode and corner of the problem and a delay
    set modes {}
    foreach item $::P(reach) { dict set modes [lindex $item 1] 1 }
    foreach record $I(shift) {
        lassign $record line clock mode corner ps
        if {[llength $record] < 5 || ![dict exists $::P(clocks) $clock] || ![dict exists $modes $mode]
            || $corner ni $::P(corners) || ![string is double -strict $ps]} {
            lappend bad "line $line: shift record not in the format"
        }
    }

    # Figures of the incremental record
    if {[llength $I(incremental)] != 1} {
        lappend bad "[llength $I(incremental)] incremental records, expected one"
    } else {
        set record [lindex $I(incremental) 0]
        lassign $record line key_cells kept base_count key_wire kept_um base_um key_sinks untouched sinks
        if {[llength $record] != 10 || $key_cells ne "cells" || $key_wire ne "wire" || $key_sinks ne "sinks"} {
            lappend bad "line $line: incremental record not 'cells K N wire K N sinks K N'"
        } else {
            set kept_cells 0
            set kept_nets {}
            set kept_objects {}
            foreach item $I(delta) {
                lassign $item - object action name
                if {$action ne "kept"} continue
                dict set kept_objects "$object $name" 1
                switch -- $object {
                    cell { incr kept_cells }
                    net { if {[dict exists $::S(nets) $name]} { lappend kept_nets $name } }
                }
            }

            # A kept sink is untouched when every net and cell on its path is kept
            set kept_sinks 0
            foreach sink [kept_sinks] {
                lassign [path_up $sink] nets cells
                set touched 0
                foreach net $nets { if {![dict exists $kept_objects "net $net"]} { set touched 1 } }
                foreach cell $cells { if {![dict exists $kept_objects "cell $cell"]} { set touched 1 } }
                if {!$touched} { incr kept_sinks }
            }
            set kept_wire [wire_total $kept_nets]
            if {$kept != $kept_cells} { lappend bad "incremental record keeps $kept cells, the delta records $kept_cells" }
            if {$base_count != [dict size $base_cells]} { lappend bad "incremental record gives $base_count base cells, the base solution has [dict size $base_cells]" }
            if {abs($kept_um - $kept_wire) > 0.05 + 0.001 * $kept_wire} { lappend bad "incremental record keeps $kept_um um of wire, the kept nets hold [format %.2f $kept_wire] um" }
            if {abs($base_um - $base_wire) > 0.05 + 0.001 * $base_wire} { lappend bad "incremental record gives $base_um um of base wire, the base solution has [format %.2f $base_wire] um" }
            if {$untouched != $kept_sinks} { lappend bad "incremental record gives $untouched untouched sinks, the delta records leave $kept_sinks kept sinks with a kept path" }
            if {$sinks != [dict size $::P(sinks)]} { lappend bad "incremental record gives $sinks sinks, the problem has [dict size $::P(sinks)]" }
        }
    }
    return $bad
}

# The trunk of the kept sinks: every base cell on a kept sink's path is still
# on it at the same site, and below the point where the kept sinks of one
# unchanged subtree part, every base cell and net is kept as it was. Strict
# keeps each unchanged subtree whole, its root net and driver included.
proc check_kept_trunk {strict} {
    global merge_tolerance
    use new
    set kept [kept_sinks]
    set new_paths {}
    set new_nets {}
    foreach sink $kept {
        lassign [path_up $sink] nets cells
        dict set new_paths $sink [lmap cell $cells { site_key $cell }]
    }
    dict for {net driver} $::S(nets) { dict set new_nets [net_key $net] $net }
    set new_cells {}
    dict for {cell value} $::S(cells) { dict set new_cells [site_key $cell] [lindex $value 0] }
    set new_predicts $::S(predicts)

    use base
    set bad {}
    if {![llength $kept]} { lappend bad "no sink is kept" }
    foreach sink $kept {
        if {![dict exists $::P(sinks) $sink]} continue
        lassign [path_up $sink] nets cells
        foreach cell $cells {
            if {[site_key $cell] ni [dict get $new_paths $sink]} {
                lappend bad "$sink: base cell $cell at [site_key $cell] is no longer on its path"
            }
        }
    }

    # Unchanged subtrees: the highest nets with only kept sinks below
    set groups {}
    set parent {}
    set drivers [net_of_driver]
    dict for {net pins} $::S(loads) {
        foreach pin $pins {
            set inst [lindex [split $pin /] 0]
            if {![dict exists $::S(cells) $inst]} continue
            set out $inst/[lindex [dict get $::P(buffers) [lindex [dict get $::S(cells) $inst] 0]] 2]
            if {[dict exists $drivers $out]} { dict set parent [dict get $drivers $out] $net }
        }
    }
    dict for {net driver} $::S(nets) {
        set sinks [lsearch -all -inline -not -regexp [sinks_below $net] {^$}]
        set sinks [lmap pin $sinks { expr {[dict exists $::P(sinks) $pin] ? $pin : [continue]} }]
        if {![llength $sinks]} continue
        set unchanged 1
        foreach pin $sinks { if {$pin ni $kept} { set unchanged 0 } }
        if {!$unchanged} continue
        if {[dict exists $parent $net]} {
            set above [dict get $parent $net]
            set all 1
            foreach pin [sinks_below $above] { if {[dict exists $::P(sinks) $pin] && $pin ni $kept} { set all 0 } }
            if {$all} continue
        }
        dict set groups $net $sinks
    }

    # Below the point where a group parts, everything is kept
    set deltas {}
    dict for {root sinks} $groups {
        set lowest $root
        while {1} {
            set next ""
            foreach pin [dict get $::S(loads) $lowest] {
                set inst [lindex [split $pin /] 0]
                if {![dict exists $::S(cells) $inst]} continue
                set out $inst/[lindex [dict get $::P(buffers) [lindex [dict get $::S(cells) $inst] 0]] 2]
                if {[dict exists $drivers $out] && [sinks_below [dict get $drivers $out]] eq [sinks_below $lowest]} { set next [dict get $drivers $out] }
            }
            if {$next eq "" || [llength [dict get $::S(loads) $lowest]] > 1} break
            set lowest $next
        }
        lassign [objects_below $lowest] nets cells
        if {$strict} {
            lassign [objects_below $root] nets cells
            lappend nets $root
            set driver [dict get $::S(nets) $root]
            if {[dict exists $::S(cells) [lindex [split $driver /] 0]]} { lappend cells [lindex [split $driver /] 0] }
        }
        foreach net $nets {
            if {![dict exists $new_nets [net_key $net]]} { lappend bad "base net $net below the unchanged subtree at $root ([join $sinks {, }]) is not kept as it was" }
        }
        foreach cell $cells {
            set site [site_key $cell]
            if {![dict exists $new_cells $site] || [dict get $new_cells $site] ne [lindex [dict get $::S(cells) $cell] 0]} {
                lappend bad "base cell $cell below the unchanged subtree at $root is not kept as it was"
            }
        }

        # Delay added at the root moves the subtree's sinks alike
        if {[llength $sinks] < 2} continue
        set moves {}
        foreach sink $sinks {
            dict for {mode corners} [dict get $::S(predicts) $sink] {
                dict for {corner values} $corners {
                    if {![dict exists $new_predicts $sink $mode $corner]} continue
                    dict lappend moves "$mode $corner" [expr {[lindex [dict get $new_predicts $sink $mode $corner] 0] - [lindex $values 0]}]
                }
            }
        }
        dict for {key values} $moves {
            set values [lsort -real $values]
            set spread [expr {[lindex $values end] - [lindex $values 0]}]
            puts [format "  subtree at %s (%d sinks) %s: moved %.2f to %.2f ps" $root [llength $sinks] $key [lindex $values 0] [lindex $values end]]
            if {$spread > $merge_tolerance} {
                lappend bad [format "the sinks of the unchanged subtree at %s moved apart by %.2f ps in %s, over the %.1f ps merge tolerance" $root $spread $key $merge_tolerance]
            }
        }
    }
    if {![dict size $groups]} { lappend bad "no unchanged subtree in the base trunk" }
    return $bad
}

# Every kept sink moved by the shift of its clock, mode and corner
proc check_shift {} {
    global I stop_spread
    use new
    set bad {}
    set shifts {}
    foreach record $I(shift) {
        lassign $record line clock mode corner ps
        dict set shifts "$clock $mode $corner" $ps
    }
    set new_predicts $::S(predicts)
    set kept [kept_sinks]
    use base
    set wanted {}
    foreach item $::P(reach) {
        lassign $item sink mode clock
        if {$sink ni $kept} continue
        foreach corner $::P(corners) {
            set key "$clock $mode $corner"
            if {![dict exists $shifts $key]} {
                if {![dict exists $wanted $key]} { lappend bad "no shift record for $key" }
                dict set wanted $key 1
                continue
            }
            set ps [dict get $shifts $key]
            if {$ps <= 0} { lappend bad "shift $key of $ps ps" }
            if {![dict exists $::S(predicts) $sink $mode $corner] || ![dict exists $new_predicts $sink $mode $corner]} continue
            set moved [expr {[lindex [dict get $new_predicts $sink $mode $corner] 0] - [lindex [dict get $::S(predicts) $sink $mode $corner] 0]}]
            puts [format "  %s %s %s: moved %.2f ps, shift %.2f ps" $sink $mode $corner $moved $ps]
            if {abs($moved - $ps) > $stop_spread / 2} {
                lappend bad [format "%s %s %s moved %.2f ps against a shift of %.2f ps, more than half the %.1f ps stop spread apart" $sink $mode $corner $moved $ps $stop_spread]
            }
        }
    }
    if {![llength $kept]} { lappend bad "no sink is kept" }
    return $bad
}

# Released sinks are exactly the given ones
proc check_released {expected} {
    use new
    set bad {}
    dict for {sink unused} $::P(sinks) {
        set action [sink_action $sink]
        set want [expr {$sink in $expected ? "released" : "kept"}]
        if {$action ne $want} { lappend bad "sink $sink is [expr {$action eq "" ? "not listed" : $action}], expected $want" }
    }
    foreach sink $expected {
        if {![dict exists $::P(sinks) $sink]} { lappend bad "no sink $sink in the problem" }
    }
    return $bad
}

# A rebuilt branch hangs from the driver that it shared with a kept sink in
# the base trunk
proc check_shared_driver {sink} {
    use new
    set kept [kept_sinks]
    lassign [path_up $sink] nets cells
    set new_sites [lmap cell $cells { site_key $cell }]
    set new_ports [lmap net $nets { set driver [dict get $::S(nets) $net]; expr {[string first / $driver] < 0 ? $driver : [continue]} }]
    use base
    set bad {}
    lassign [path_up $sink] nets cells
    set shared ""
    foreach net $nets {
        foreach pin [sinks_below $net] {
            if {$pin ne $sink && $pin in $kept} { set shared $net }
        }
        if {$shared ne ""} break
    }
    if {$shared eq ""} { return [list "$sink shares no driver with a kept sink in the base trunk"] }
    set driver [dict get $::S(nets) $shared]
    if {[string first / $driver] < 0} {
        puts "  $sink shared the port $driver"
        if {$driver ni $new_ports} { lappend bad "$sink no longer hangs from port $driver" }
        return $bad
    }
    set cell [lindex [split $driver /] 0]
    puts "  $sink shared $cell at [site_key $cell] (net $shared)"
    if {[site_key $cell] ni $new_sites} { lappend bad "the rebuilt branch of $sink does not hang from $cell at [site_key $cell], the driver it shared with a kept sink" }
    return $bad
}

# Nothing changed: the same cells, nets, wires and vias, and the same
# predictions within 0.05 ps
proc check_unchanged {} {
    use base
    set geometry0 [geometry]
    set nets0 [lsort [lmap net [dict keys $::S(nets)] { net_key $net }]]
    set cells0 [lsort [dict keys $::S(cells)]]
    set predicts0 $::S(predicts)
    use new
    set bad {}
    if {[geometry] ne $geometry0} { lappend bad "the cells, wires or vias differ from the base trunk" }
    if {[lsort [lmap net [dict keys $::S(nets)] { net_key $net }]] ne $nets0} { lappend bad "the nets differ from the base trunk" }
    if {[lsort [dict keys $::S(cells)]] ne $cells0} { lappend bad "the cells are named otherwise than in the base trunk" }
    dict for {sink modes} $predicts0 {
        dict for {mode corners} $modes {
            dict for {corner values} $corners {
                if {![dict exists $::S(predicts) $sink $mode $corner]} { lappend bad "no prediction for $sink $mode $corner"; continue }
                set now [lindex [dict get $::S(predicts) $sink $mode $corner] 0]
                if {abs($now - [lindex $values 0]) > 0.05} { lappend bad "$sink $mode $corner predicted $now ps, [lindex $values 0] ps in the base trunk" }
            }
        }
    }
    return $bad
}

# Trunk part of each given sink's latency (prediction less insertion) fell
# by at least the given figure at each corner
proc trunk_parts {sinks} {
    set parts {}
    foreach sink $sinks {
        dict for {mode corners} [dict get $::S(predicts) $sink] {
            dict for {corner values} $corners {
                lassign $values latency slew
                dict set parts "$sink $mode $corner" [expr {$latency - [insertion $sink $corner $slew]}]
            }
        }
    }
    return $parts
}

proc check_trunk_drop {drops sinks} {
    use base
    set before [trunk_parts $sinks]
    use new
    set after [trunk_parts $sinks]
    set bad {}
    dict for {key value} $before {
        lassign $key sink mode corner
        if {![dict exists $after $key]} { lappend bad "no prediction for $key"; continue }
        set drop [expr {$value - [dict get $after $key]}]
        set least [dict get $drops $corner]
        puts [format "  %s: trunk part %.2f ps, %.2f ps in the base trunk, fell %.2f ps" $key [dict get $after $key] $value $drop]
        if {$drop < $least} { lappend bad [format "%s: the trunk part fell %.2f ps, less than %.2f ps" $key $drop $least] }
    }
    return $bad
}

# The latest prediction of every clock, mode and corner, which is where its
# target lies, rose by no more than the given figure
proc latest_predictions {} {
    set result {}
    foreach item $::P(reach) {
        lassign $item sink mode clock
        foreach corner $::P(corners) {
            if {![dict exists $::S(predicts) $sink $mode $corner]} continue
            set latency [lindex [dict get $::S(predicts) $sink $mode $corner] 0]
            set key "$clock $mode $corner"
            if {![dict exists $result $key] || $latency > [dict get $result $key]} { dict set result $key $latency }
        }
    }
    return $result
}

proc check_latency_kept {allowance} {
    use base
    set before [latest_predictions]
    use new
    set after [latest_predictions]
    set bad {}
    if {![dict size $before]} { lappend bad "the base solution has no prediction" }
    dict for {key value} $before {
        if {![dict exists $after $key]} { lappend bad "no prediction for $key"; continue }
        set now [dict get $after $key]
        puts [format "  %s: latest %.2f ps, %.2f ps in the base trunk" $key $now $value]
        if {$now > $value + $allowance} { lappend bad [format "%s: latest prediction %.2f ps, %.2f ps in the base trunk, more than %.1f ps later" $key $now $value $allowance] }
    }
    return $bad
}

# Records that a full rebuild would give, for the stand-in engine: cells
# matched by site, nets by driver site, and a sink kept where every net on
# its path is a base net as it was
proc stand_in_records {} {
    use base
    set lines [list "base $::S(round) [join $::S(rule)]"]
    set base_cells {}
    dict for {cell value} $::S(cells) { dict set base_cells [site_key $cell] [list $cell [lindex $value 0]] }
    set base_nets {}
    set base_keys {}
    dict for {net driver} $::S(nets) {
        dict set base_nets [pin_site $driver] [list $net [net_key $net]]
        dict set base_keys [net_key $net] 1
    }
    set base_count [dict size $::S(cells)]
    set base_wire [wire_total [dict keys $::S(nets)]]
    set changed [changed_sinks]
    use new
    set kept_cells 0
    dict for {cell value} $::S(cells) {
        set site [site_key $cell]
        if {[dict exists $base_cells $site]} {
            lassign [dict get $base_cells $site] name master
            set action [expr {$master eq [lindex $value 0] ? "kept" : "changed"}]
            if {$action eq "kept"} { incr kept_cells }
            lappend lines "delta cell $action $cell $name"
            dict unset base_cells $site
        } else {
            lappend lines "delta cell added $cell - rebuilt"
        }
    }
    dict for {site entry} $base_cells { lappend lines "delta cell removed - [lindex $entry 0] rebuilt" }
    set kept_nets {}
    dict for {net driver} $::S(nets) {
        set site [pin_site $driver]
        if {[dict exists $base_nets $site]} {
            lassign [dict get $base_nets $site] name key
            set action [expr {$key eq [net_key $net] ? "kept" : "changed"}]
            if {$action eq "kept"} { lappend kept_nets $net }
            lappend lines "delta net $action $net $name"
            dict unset base_nets $site
        } else {
            lappend lines "delta net added $net - rebuilt"
        }
    }
    dict for {site entry} $base_nets { lappend lines "delta net removed - [lindex $entry 0] rebuilt" }
    set kept_sinks 0
    dict for {sink unused} $::P(sinks) {
        lassign [path_up $sink] nets cells
        set same [expr {$sink ni $changed}]
        foreach net $nets { if {![dict exists $base_keys [net_key $net]]} { set same 0 } }
        if {$same} {
            incr kept_sinks
            lappend lines "delta sink kept $sink $sink"
        } else {
            lappend lines "delta sink released $sink $sink [expr {$sink in $changed ? "view changed" : "rebuilt"}]"
        }
    }
    lappend lines [format "incremental cells %d %d wire %.1f %.1f sinks %d %d" $kept_cells $base_count \
        [wire_total $kept_nets] $base_wire $kept_sinks [dict size $::P(sinks)]]
    return $lines
}

# Cells of stage chains on the base paths of the given sinks
proc base_chains {sinks} {
    use base
    set chain [chain_cells]
    set lines {}
    foreach sink $sinks {
        lassign [path_up $sink] nets cells
        lappend lines "$sink [lmap cell $cells { expr {[dict exists $chain $cell] ? $cell : [continue]} }]"
    }
    return $lines
}

# Command line

set command [lindex $argv 0]
lassign [lrange $argv 1 4] problem0 solution0 problem solution
set rest [lrange $argv 5 end]
if {$command ni {records kept-trunk shift released shared-driver unchanged trunk-drop latency-kept stand-in chains} || [llength $argv] < 5} {
    puts stderr "usage: incremental.tcl records|shift|unchanged BASE_PROBLEM BASE_SOLUTION PROBLEM SOLUTION
       incremental.tcl kept-trunk BASE_PROBLEM BASE_SOLUTION PROBLEM SOLUTION ?strict?
       incremental.tcl released BASE_PROBLEM BASE_SOLUTION PROBLEM SOLUTION ?SINK ...?
       incremental.tcl shared-driver BASE_PROBLEM BASE_SOLUTION PROBLEM SOLUTION SINK
       incremental.tcl trunk-drop BASE_PROBLEM BASE_SOLUTION PROBLEM SOLUTION SLOW_PS FAST_PS SINK ...
       incremental.tcl latency-kept BASE_PROBLEM BASE_SOLUTION PROBLEM SOLUTION PS
       incremental.tcl chains BASE_PROBLEM BASE_SOLUTION PROBLEM SOLUTION SINK ...
       incremental.tcl stand-in BASE_PROBLEM BASE_SOLUTION PROBLEM SOLUTION"
    exit 2
}
load_runs $problem0 $solution0 $problem $solution
switch -- $command {
    records { report [check_records] }
    kept-trunk { report [check_kept_trunk [expr {[lindex $rest 0] eq "strict"}]] }
    shift { report [check_shift] }
    released { report [check_released $rest] }
    shared-driver { report [check_shared_driver [lindex $rest 0]] }
    unchanged { report [check_unchanged] }
    trunk-drop {
        lassign $rest slow fast
        report [check_trunk_drop [dict create slow $slow fast $fast] [lrange $rest 2 end]]
    }
    latency-kept { report [check_latency_kept [lindex $rest 0]] }
    chains { puts [join [base_chains $rest] \n] }
    stand-in { puts [join [stand_in_records] \n] }
}
