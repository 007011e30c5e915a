#!/usr/bin/env tclsh
# Checks engine solutions against their problems (exit 1 on a violation,
# 2 on a file that cannot be read)

set spread_limit 4.0
set eps 0.0005
set allow_misses 0

# Record that gives the planned slew at a trunk buffer or mux input: pin,
# mode, corner, ps. The solution format has none yet, so this name is ours
# and load_solution reads it under the same name.
set slew_record inslew

proc fail_read {message} {
    puts stderr "solution.tcl: $message"
    exit 2
}

proc records {path} {
    if {![file readable $path]} { fail_read "cannot read $path" }
    set in [open $path]
    set result {}
    set number 0
    while {[gets $in line] >= 0} {
        incr number
        set hash [string first # $line]
        if {$hash >= 0} { set line [string range $line 0 [expr {$hash - 1}]] }
        set tokens [regexp -all -inline {\S+} $line]
        if {[llength $tokens]} { lappend result [list $number $tokens] }
    }
    close $in
    return $result
}

proc number {value where} {
    if {![string is double -strict $value]} { fail_read "$where: $value is not a number" }
    return $value
}

# Problem

proc load_problem {path} {
    global P
    array unset P
    array set P {layers {} vias {} tracks {} blockages {} free {} buffers {} bufpins {}
        clocks {} ports {} nets {} loads {} muxes {} muxins {} sinks {} reach {}
        corners {} limits {} instances {} liberty {} models {} sink_master {} muxfree {}}
    foreach record [records $path] {
        lassign $record line tokens
        set fields [lrange $tokens 1 end]
        switch [lindex $tokens 0] {
            die { set P(die) $fields }
            site { set P(site) $fields }
            free { lappend P(free) $fields }
            layer {
                lassign $fields name direction pitch width r c
                dict set P(layers) $name [dict create direction $direction pitch $pitch width $width r $r c $c]
            }
            via {
                lassign $fields lower upper name r
                dict set P(vias) $name [list $lower $upper]
            }
            track {
                lassign $fields layer coord start end
                dict lappend P(tracks) $layer [list $coord $start $end]
            }
            blockage { lappend P(blockages) $fields }
            corner { lappend P(corners) [lindex $fields 0] }
            liberty { dict lappend P(liberty) [lindex $fields 0] [lindex $fields 1] }
            model { dict set P(models) [lindex $fields 0] [lindex $fields 1] [lindex $fields 2] }
            buffer {
                lassign $fields cell width in out
                dict set P(buffers) $cell [list $width $in $out]
            }
            bufpin {
                lassign $fields cell pin layer x0 y0 x1 y1
                dict set P(bufpins) $cell $pin [list $layer $x0 $y0 $x1 $y1]
            }
            limit { dict set P(limits) [lindex $fields 0] [lindex $fields 1] }
            clock { dict set P(clocks) [lindex $fields 0] [lindex $fields 2] }
            port {
                lassign $fields name layer x0 y0 x1 y1
                dict set P(ports) $name [list $layer $x0 $y0 $x1 $y1]
            }
            net { dict set P(nets) [lindex $fields 0] [lindex $fields 1] }
            load { dict lappend P(loads) [lindex $fields 0] [lindex $fields 1] }
            mux {
                lassign $fields inst cell x y orient out
                dict set P(muxes) $inst [list $cell $x $y $orient $out]
                dict set P(instances) $inst mux
            }
            muxin {
                lassign $fields inst clock pin
                dict set P(muxins) $inst $clock $pin
            }
            muxfree { dict set P(muxfree) [lindex $fields 0] [lindex $fields 1] }
            sink {
                lassign $fields pin master master_pin orient layer x0 y0 x1 y1
                dict set P(sinks) $pin [list $master $layer $x0 $y0 $x1 $y1]
                dict set P(sink_master) $pin [list $master $master_pin]
                dict set P(instances) [lindex [split $pin /] 0] sink
            }
            reach { lappend P(reach) $fields }
        }
    }
}

# Solution

proc load_solution {path} {
    global S
    array unset S
    array set S {unknown {} header {} units {} round {} cells {} nets {} loads {} wires {} vias {} predicts {} summary {} order {}
        misses {} trunk {} slews {} rule {} knobs {} places {} latest {} retune {} rebuild {} anchors {}}
    set first 1
    foreach record [records $path] {
        lassign $record line tokens
        set fields [lrange $tokens 1 end]
        if {$first} { set S(header) $tokens; set first 0; continue }
        switch [lindex $tokens 0] {
            units { set S(units) $fields }
            round { set S(round) [lindex $fields 0] }
            cell {
                lassign $fields name master x y orient
                if {[dict exists $S(cells) $name]} { lappend S(problems) "cell $name is placed twice" }
                dict set S(cells) $name [list $master [number $x "line $line"] [number $y "line $line"] $orient]
            }
            net {
                lassign $fields name driver
                if {[dict exists $S(nets) $name]} { lappend S(problems) "net $name is declared twice" }
                dict set S(nets) $name $driver
                lappend S(order) $name
            }
            load { dict lappend S(loads) [lindex $fields 0] [lindex $fields 1] }
            wire {
                lassign $fields net layer x0 y0 x1 y1
                foreach value [list $x0 $y0 $x1 $y1] { number $value "line $line" }
                dict lappend S(wires) $net [list $layer $x0 $y0 $x1 $y1]
            }
            via {
                lassign $fields net name x y
                number $x "line $line"; number $y "line $line"
                dict lappend S(vias) $net [list $name $x $y]
            }
            predict {
                lassign $fields sink mode corner latency slew
                if {[dict exists $S(predicts) $sink $mode $corner]} {
                    lappend S(problems) "$sink $mode $corner is predicted twice"
                }
                dict set S(predicts) $sink $mode $corner [list [number $latency "line $line"] [number $slew "line $line"]]
            }
            summary { set S(summary) $fields }
            miss { lappend S(misses) [list $line {*}$fields] }
            trunk { lappend S(trunk) [list $line {*}$fields] }
            inslew { lappend S(slews) [list $line {*}$fields] }
            rule {
                if {[llength $fields] != 4 || [lindex $fields 0] ni {delay wire latency} || [lindex $fields 1] ni {plain lowratio}
                    || ![string is integer -strict [lindex $fields 2]] || ![string is integer -strict [lindex $fields 3]]} {
                    lappend S(problems) "line $line: rule record not in the format"
                }
                set S(rule) $fields
            }
            knob {
                set nodes [lrange $fields 3 end]
                if {[llength $nodes] < 2 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]
                    || [lsearch -not -regexp $nodes {^[0-9]+$}] >= 0} {
                    lappend S(problems) "line $line: knob record not in the format"
                }
                lappend S(knobs) [list $line {*}$fields]
            }
            knobcell {
                if {[llength $S(knobs)] == 0} { lappend S(problems) "line $line: knobcell record before any knob record" }
                lassign $fields node cell x y orient kind
                if {[llength $fields] != 6 || ![string is integer -strict $node] || ![string is double -strict $x]
                    || ![string is double -strict $y] || $kind ni {stage repeater}} {
                    lappend S(problems) "line $line: knobcell record not in the format"
                }
            }
            anchor {
                lassign $fields sink mode corner model measured gain
                if {[llength $fields] != 6 || [lsearch -not -regexp [lrange $fields 3 end] {^-?[0-9]+\.[0-9]{3}$}] >= 0} {
                    lappend S(problems) "line $line: anchor record not in the format"
                }
                dict set S(anchors) "$sink $mode $corner" [list [number $model "line $line"] [number $measured "line $line"] [number $gain "line $line"]]
            }
            place {
                lassign $fields inst x y orient
                if {[llength $fields] != 4 || $orient ni {R0 MX}} { lappend S(problems) "line $line: place record not in the format" }
                if {[dict exists $S(places) $inst]} { lappend S(problems) "line $line: $inst is placed twice" }
                dict set S(places) $inst [list [number $x "line $line"] [number $y "line $line"] $orient]
            }
            latest {
                lassign $fields clock load corner latency
                if {[llength $fields] != 4} { lappend S(problems) "line $line: latest record not in the format" }
                if {[dict exists $S(latest) "$clock $corner"]} { lappend S(problems) "line $line: second latest record for $clock $corner" }
                dict set S(latest) "$clock $corner" [list $load [number $latency "line $line"]]
            }
            built {
                if {[llength $fields] != 1 || ![string is integer -strict [lindex $fields 0]] || [lindex $fields 0] < 0} {
                    lappend S(problems) "line $line: built record not in the format"
                }
            }
            retune {
                if {[llength $fields] != 1 || ![string is integer -strict [lindex $fields 0]] || [lindex $fields 0] < 0} {
                    lappend S(problems) "line $line: retune record not in the format"
                }
                if {$S(retune) ne ""} { lappend S(problems) "line $line: second retune record" }
                set S(retune) [lindex $fields 0]
            }
            rebuild {
                if {[llength $fields] < 3} { lappend S(problems) "line $line: rebuild record without merge point and reason" }
                number [lindex $fields 0] "line $line"
                number [lindex $fields 1] "line $line"
                lappend S(rebuild) [list $line {*}$fields]
            }
            default { lappend S(unknown) "line $line: [lindex $tokens 0]" }
        }
    }
}

# Geometry

proc layer_index {layer} {
    if {[regexp {^M(\d+)$} $layer -> index]} { return $index }
    return -1
}

proc half_width {layer} {
    global P
    if {[dict exists $P(layers) $layer]} { return [expr {[dict get $P(layers) $layer width] / 2.0}] }
    return 0.0
}

proc wire_rect {wire} {
    lassign $wire layer x0 y0 x1 y1
    set half [half_width $layer]
    return [list $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
}

proc wire_length {wire} {
    lassign $wire layer x0 y0 x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc touches {a b} {
    global eps
    lassign $a la ax0 ay0 ax1 ay1
    lassign $b lb bx0 by0 bx1 by1
    if {$la ne $lb} { return 0 }
    return [expr {$ax0 <= $bx1 + $eps && $bx0 <= $ax1 + $eps && $ay0 <= $by1 + $eps && $by0 <= $ay1 + $eps}]
}

proc overlaps {a b} {
    global eps
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) - max($ax0, $bx0) > $eps && min($ay1, $by1) - max($ay0, $by0) > $eps}]
}

proc place_pin {box x y orient width height} {
    lassign $box layer px0 py0 px1 py1
    switch $orient {
        R0 - N  { return [list $layer [expr {$x + $px0}] [expr {$y + $py0}] [expr {$x + $px1}] [expr {$y + $py1}]] }
        MX - FS { return [list $layer [expr {$x + $px0}] [expr {$y + $height - $py1}] [expr {$x + $px1}] [expr {$y + $height - $py0}]] }
        MY - FN { return [list $layer [expr {$x + $width - $px1}] [expr {$y + $py0}] [expr {$x + $width - $px0}] [expr {$y + $py1}]] }
        R180 - S { return [list $layer [expr {$x + $width - $px1}] [expr {$y + $height - $py1}] [expr {$x + $width - $px0}] [expr {$y + $height - $py0}]] }
    }
    return {}
}

# Shape of a pin named by a net record: a port, a sink, a new cell or a mux
proc pin_shape {pin} {
    global P S
    if {[string first / $pin] < 0} {
        if {[dict exists $P(ports) $pin]} { return [dict get $P(ports) $pin] }
        return {}
    }
    if {[dict exists $P(sinks) $pin]} { return [lrange [dict get $P(sinks) $pin] 1 end] }
    lassign [split $pin /] inst name
    set height [lindex $P(site) 2]
    if {[dict exists $S(cells) $inst]} {
        lassign [dict get $S(cells) $inst] master x y orient
        if {![dict exists $P(bufpins) $master $name]} { return {} }
        set width [lindex [dict get $P(buffers) $master] 0]
        return [place_pin [dict get $P(bufpins) $master $name] $x $y $orient $width $height]
    }
    if {[dict exists $P(muxes) $inst]} {
        lassign [mux_site $inst] master x y orient
        if {![dict exists $P(bufpins) $master $name]} { return {} }
        return [place_pin [dict get $P(bufpins) $master $name] $x $y $orient 0 $height]
    }
    return {}
}

# Mux master and lower left, where the solution puts it
proc mux_site {inst} {
    global P S
    lassign [dict get $P(muxes) $inst] master x y orient
    if {[dict exists $S(places) $inst]} { lassign [dict get $S(places) $inst] x y orient }
    return [list $master $x $y $orient]
}

proc on_track {layer across along} {
    global P eps
    if {![dict exists $P(tracks) $layer]} { return 0 }
    foreach track [dict get $P(tracks) $layer] {
        lassign $track coord start end
        if {abs($coord - $across) <= $eps && $along >= $start - $eps && $along <= $end + $eps} { return 1 }
    }
    return 0
}

proc blocked_by {layer rect} {
    global P
    foreach blockage $P(blockages) {
        lassign $blockage blayer x0 y0 x1 y1 kind owner
        if {$blayer eq $layer && [overlaps $rect [list $x0 $y0 $x1 $y1]]} { return "$kind blockage $x0 $y0 $x1 $y1 ($owner)" }
    }
    return {}
}

# Union-find over the shapes of one net
proc find {parent_var i} {
    upvar $parent_var parent
    while {$parent($i) != $i} {
        set parent($i) $parent($parent($i))
        set i $parent($i)
    }
    return $i
}

# Legality

# Orientation of the free run that holds a cell of WIDTH at X Y on the site
# grid ("-" for a run without one), or "" where none does
proc free_row {x y width} {
    global P eps
    set site_width [lindex $P(site) 1]
    foreach run $P(free) {
        lassign $run rx0 ry rx1 rorient
        if {abs($ry - $y) > $eps || $x < $rx0 - $eps || $x + $width > $rx1 + $eps} continue
        set sites [expr {($x - $rx0) / $site_width}]
        if {abs($sites - round($sites)) > 0.01} continue
        return [expr {$rorient eq "" ? "-" : $rorient}]
    }
    return ""
}

proc check_legal {spef} {
    global P S spread_limit eps allow_misses
    set bad {}
    if {[info exists S(problems)]} { set bad $S(problems) }

    if {$S(header) ne {dome-solution 1}} { lappend bad "first record is '$S(header)', not 'dome-solution 1'" }
    if {$S(units) ne {um ps fF kohm}} { lappend bad "units are '$S(units)'" }
    if {$S(round) eq ""} { lappend bad "no round record" }

    # Cells on free sites, the placed muxes first
    lassign $P(site) site_name site_width site_height
    set placed {}
    dict for {name cell} $S(cells) {
        lassign $cell master x y orient
        if {[dict exists $P(instances) $name]} { lappend bad "cell $name reuses an existing instance name" }
        if {![dict exists $P(buffers) $master]} { lappend bad "cell $name: $master is not a listed buffer"; continue }
        set width [lindex [dict get $P(buffers) $master] 0]
        set row [free_row $x $y $width]
        if {$row eq ""} {
            lappend bad "cell $name ($master at $x $y) is not on free sites"
        } elseif {$row ne "-" && $row ne $orient} {
            lappend bad "cell $name: orientation $orient on a row of $row"
        }
        foreach other $placed {
            lassign $other oname ox0 oy ox1
            if {abs($oy - $y) <= $eps && $x < $ox1 - $eps && $ox0 < $x + $width - $eps} {
                lappend bad "cells $name and $oname overlap"
            }
        }
        lappend placed [list $name $x $y [expr {$x + $width}]]
    }

    # Moved muxes: a muxfree record, free sites in the row's orientation,
    # clear of the new cells and the partitions' keep-outs
    dict for {name site} $S(places) {
        lassign $site x y orient
        if {![dict exists $P(muxes) $name]} { lappend bad "place record for $name, which is not a mux"; continue }
        if {![dict exists $P(muxfree) $name]} { lappend bad "mux $name is moved, but the problem has no muxfree record for it"; continue }
        if {$orient ni {R0 MX}} { lappend bad "mux $name placed $orient, not R0 or MX" }
        set width [dict get $P(muxfree) $name]
        set row [free_row $x $y $width]
        if {$row eq ""} {
            lappend bad "mux $name at $x $y is not on free sites"
        } elseif {$row ne "-" && $row ne $orient} {
            lappend bad "mux $name: orientation $orient on a row of $row"
        }
        set box [list $x $y [expr {$x + $width}] [expr {$y + $site_height}]]
        foreach blockage $P(blockages) {
            lassign $blockage blayer bx0 by0 bx1 by1 kind owner
            if {$kind eq "macro" && [overlaps $box [list $bx0 $by0 $bx1 $by1]]} {
                lappend bad "mux $name at $x $y lies on the keep-out of $owner"
            }
        }
    }
    dict for {name info} $P(muxes) {
        lassign [mux_site $name] master x y
        set width [expr {[dict exists $P(muxfree) $name] ? [dict get $P(muxfree) $name] : 0.0}]
        foreach other $placed {
            lassign $other oname ox0 oy ox1
            if {abs($oy - $y) <= $eps && $x < $ox1 - $eps && $ox0 < $x + $width - $eps} {
                lappend bad "cell $oname overlaps mux $name"
            }
        }
    }

    # Nets and pins
    set driven {}
    set loaded {}
    set problem_net_of_driver {}
    dict for {name driver} $P(nets) { dict set problem_net_of_driver $driver $name }
    dict for {net driver} $S(nets) {
        if {[dict exists $driven $driver]} { lappend bad "$driver drives nets [dict get $driven $driver] and $net" }
        dict set driven $driver $net
        if {[dict exists $problem_net_of_driver $driver] && [dict get $problem_net_of_driver $driver] ne $net} {
            lappend bad "net $net replaces existing net [dict get $problem_net_of_driver $driver] under another name"
        }
        if {[string first / $driver] < 0} {
            if {![dict exists $P(ports) $driver]} { lappend bad "net $net: driver port $driver is unknown" }
        } else {
            lassign [split $driver /] inst pin
            if {[dict exists $S(cells) $inst]} {
                set out [lindex [dict get $P(buffers) [lindex [dict get $S(cells) $inst] 0]] 2]
                if {$pin ne $out} { lappend bad "net $net: $driver is not an output" }
            } elseif {[dict exists $P(muxes) $inst]} {
                if {$pin ne [lindex [dict get $P(muxes) $inst] 4]} { lappend bad "net $net: $driver is not the mux output" }
            } else {
                lappend bad "net $net: driver $driver is unknown"
            }
        }
        if {![dict exists $S(loads) $net]} { lappend bad "net $net drives nothing" }
    }
    dict for {net pins} $S(loads) {
        if {![dict exists $S(nets) $net]} { lappend bad "load on undeclared net $net" }
        foreach pin $pins {
            if {[dict exists $loaded $pin]} { lappend bad "$pin is loaded by [dict get $loaded $pin] and $net" }
            dict set loaded $pin $net
            lassign [split $pin /] inst name
            if {[dict exists $S(cells) $inst]} {
                set in [lindex [dict get $P(buffers) [lindex [dict get $S(cells) $inst] 0]] 1]
                if {$name ne $in} { lappend bad "net $net loads $pin, which is not an input" }
            } elseif {[dict exists $P(muxes) $inst]} {
                if {$name ni [dict values [dict get $P(muxins) $inst]]} { lappend bad "net $net loads unused mux pin $pin" }
            } elseif {![dict exists $P(sinks) $pin]} {
                lappend bad "net $net loads unknown pin $pin"
            }
        }
    }
    dict for {sink info} $P(sinks) {
        if {![dict exists $loaded $sink]} { lappend bad "sink $sink is not connected" }
    }
    dict for {mux inputs} $P(muxins) {
        dict for {clock pin} $inputs {
            if {![dict exists $loaded $mux/$pin]} { lappend bad "mux input $mux/$pin is not connected" }
        }
    }
    dict for {name cell} $S(cells) {
        lassign [dict get $P(buffers) [lindex $cell 0]] width in out
        if {![dict exists $loaded $name/$in]} { lappend bad "cell $name has no input net" }
        if {![dict exists $driven $name/$out]} { lappend bad "cell $name drives no net" }
    }

    # Each clock reaches each listed sink through the expected path
    foreach item $P(reach) {
        lassign $item sink mode clock via
        set pin $sink
        set passed -
        set steps 0
        set result ""
        while {$result eq ""} {
            if {[incr steps] > 200} { set result "loop"; break }
            if {![dict exists $loaded $pin]} { set result "$pin has no net"; break }
            set driver [dict get $S(nets) [dict get $loaded $pin]]
            if {[string first / $driver] < 0} {
                if {$driver ne [dict get $P(clocks) $clock]} {
                    set result "reaches port $driver instead of [dict get $P(clocks) $clock]"
                } elseif {$passed ne $via} {
                    set result "passes mux '$passed', expected '$via'"
                } else {
                    set result ok
                }
                break
            }
            lassign [split $driver /] inst name
            if {[dict exists $S(cells) $inst]} {
                set pin $inst/[lindex [dict get $P(buffers) [lindex [dict get $S(cells) $inst] 0]] 1]
            } elseif {[dict exists $P(muxes) $inst]} {
                if {![dict exists $P(muxins) $inst $clock]} { set result "mux $inst has no input for $clock"; break }
                set passed $inst
                set pin $inst/[dict get $P(muxins) $inst $clock]
            } else {
                set result "driver $driver is unknown"
            }
        }
        if {$result ne "ok"} { lappend bad "$clock does not reach $sink in $mode: $result" }
    }

    # Wires on reserved tracks, off blockages, stubs short
    set all_shapes {}
    dict for {net wires} $S(wires) {
        if {![dict exists $S(nets) $net]} { lappend bad "wire on undeclared net $net" }
        foreach wire $wires {
            lassign $wire layer x0 y0 x1 y1
            if {![dict exists $P(layers) $layer]} { lappend bad "net $net: wire on unknown layer $layer"; continue }
            set direction [dict get $P(layers) $layer direction]
            if {abs($x0 - $x1) > $eps && abs($y0 - $y1) > $eps} { lappend bad "net $net: wire $wire is not straight"; continue }
            set index [layer_index $layer]
            if {$index == 7 || $index == 8} {
                if {$direction eq "vertical"} {
                    set ok [expr {abs($x0 - $x1) <= $eps && [on_track $layer $x0 $y0] && [on_track $layer $x0 $y1]}]
                } else {
                    set ok [expr {abs($y0 - $y1) <= $eps && [on_track $layer $y0 $x0] && [on_track $layer $y0 $x1]}]
                }
                if {!$ok} { lappend bad "net $net: $layer wire $x0 $y0 $x1 $y1 is not on a reserved track" }
                set rect [lrange [wire_rect $wire] 1 end]
                set hit [blocked_by $layer $rect]
                if {$hit ne ""} { lappend bad "net $net: $layer wire $x0 $y0 $x1 $y1 crosses $hit" }
            } elseif {$index >= 1 && $index < 7} {
                if {[wire_length $wire] > 2.0 + $eps} { lappend bad "net $net: $layer stub $x0 $y0 $x1 $y1 is longer than 2 um" }
            } else {
                lappend bad "net $net: wire on $layer, which the trunk does not use"
            }
            lappend all_shapes [list $net [wire_rect $wire]]
        }
    }

    # Via stacks
    dict for {net vias} $S(vias) {
        if {![dict exists $S(nets) $net]} { lappend bad "via on undeclared net $net" }
        set stacks {}
        foreach via $vias {
            lassign $via name x y
            if {![dict exists $P(vias) $name]} { lappend bad "net $net: via $name is not defined"; continue }
            lassign [dict get $P(vias) $name] lower upper
            dict lappend stacks [format "%.3f %.3f" $x $y] [list [layer_index $lower] [layer_index $upper] $name]
            foreach layer [list $lower $upper] {
                if {[layer_index $layer] == 7 || [layer_index $layer] == 8} {
                    set hit [blocked_by $layer [list [expr {$x - 0.01}] [expr {$y - 0.01}] [expr {$x + 0.01}] [expr {$y + 0.01}]]]
                    if {$hit ne ""} { lappend bad "net $net: via $name at $x $y sits on $hit" }
                }
            }
            lappend all_shapes [list $net [list $lower $x $y $x $y]] [list $net [list $upper $x $y $x $y]]
        }
        dict for {point stack} $stacks {
            lassign $point x y
            set stack [lsort -integer -index 0 $stack]
            for {set i 1} {$i < [llength $stack]} {incr i} {
                if {[lindex $stack $i 0] != [lindex $stack [expr {$i - 1}] 1]} {
                    lappend bad "net $net: via stack at $point is not contiguous ([lsearch -all -inline -index 2 -subindices $stack *])"
                }
            }
            set top [lindex $stack end 1]
            if {$top != 7 && $top != 8} {
                # pin access: the stack must rise into a stub of this net
                set stub 0
                if {[dict exists $S(wires) $net]} {
                    foreach wire [dict get $S(wires) $net] {
                        if {[lindex $wire 0] eq "M$top" && [touches [wire_rect $wire] [list M$top $x $y $x $y]]} { set stub 1 }
                    }
                }
                if {!$stub} { lappend bad "net $net: via stack at $point stops at M$top without a stub" }
            } else {
                set along [expr {$top == 7 ? $y : $x}]
                set across [expr {$top == 7 ? $x : $y}]
                if {![on_track M$top $across $along]} { lappend bad "net $net: via stack at $point is not on a reserved M$top track" }
            }
        }
    }

    # Shorts between nets
    set count [llength $all_shapes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $all_shapes $i] net_a shape_a
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $all_shapes $j] net_b shape_b
            if {$net_a ne $net_b && [touches $shape_a $shape_b]} {
                lappend bad "nets $net_a and $net_b touch on [lindex $shape_a 0] near [lrange $shape_a 1 2]"
            }
        }
    }

    # Each net connects its driver and loads, with nothing floating
    dict for {net driver} $S(nets) {
        set shapes {}
        set terminals {}
        foreach pin [concat [list $driver] [expr {[dict exists $S(loads) $net] ? [dict get $S(loads) $net] : {}}]] {
            set shape [pin_shape $pin]
            if {$shape eq ""} { lappend bad "net $net: no shape known for $pin"; continue }
            lappend terminals [llength $shapes]
            lappend shapes [list pin $pin $shape]
        }
        if {[dict exists $S(wires) $net]} {
            foreach wire [dict get $S(wires) $net] { lappend shapes [list wire $wire [wire_rect $wire]] }
        }
        set stub_length 0.0
        set low_stacks {}
        if {[dict exists $S(vias) $net]} {
            foreach via [dict get $S(vias) $net] {
                lassign $via name x y
                if {![dict exists $P(vias) $name]} continue
                lassign [dict get $P(vias) $name] lower upper
                lappend shapes [list via $via [list $lower $x $y $x $y] [list $upper $x $y $x $y]]
                if {[layer_index $lower] < 7} { dict set low_stacks "$x $y" 1 }
            }
        }
        if {[dict exists $S(wires) $net]} {
            foreach wire [dict get $S(wires) $net] {
                if {[layer_index [lindex $wire 0]] < 7} { set stub_length [expr {$stub_length + [wire_length $wire]}] }
            }
        }
        if {$stub_length > 2.0 * [dict size $low_stacks] + $eps} {
            lappend bad "net $net: [format %.3f $stub_length] um of stubs for [dict size $low_stacks] via stacks"
        }
        set n [llength $shapes]
        for {set i 0} {$i < $n} {incr i} { set parent($i) $i }
        for {set i 0} {$i < $n} {incr i} {
            set rects_i [lrange [lindex $shapes $i] 2 end]
            for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
                set joined 0
                foreach a $rects_i {
                    foreach b [lrange [lindex $shapes $j] 2 end] {
                        if {[touches $a $b]} { set joined 1; break }
                    }
                    if {$joined} break
                }
                if {$joined} { set parent([find parent $i]) [find parent $j] }
            }
        }
        if {[llength $terminals]} {
            set root [find parent [lindex $terminals 0]]
            for {set i 0} {$i < $n} {incr i} {
                if {[find parent $i] != $root} {
                    lassign [lindex $shapes $i] kind what
                    lappend bad "net $net: $kind $what is not connected to the driver $driver"
                }
            }
        }
        array unset parent
    }

    # Predictions: every sink, mode and corner, slew within the limit,
    # spread within the loop's share for each clock, mode and corner
    set slew_limit [expr {[dict exists $P(limits) slew] ? [dict get $P(limits) slew] : 60.0}]
    set groups {}
    set reached {}
    foreach item $P(reach) {
        lassign $item sink mode clock via
        dict set reached $sink $mode 1
        foreach corner $P(corners) {
            if {![dict exists $S(predicts) $sink $mode $corner]} {
                lappend bad "no prediction for $sink $mode $corner"
                continue
            }
            lassign [dict get $S(predicts) $sink $mode $corner] latency slew
            if {$slew > $slew_limit + 1e-6} { lappend bad "$sink $mode $corner: predicted slew $slew ps over $slew_limit ps" }
            if {$slew <= 0} { lappend bad "$sink $mode $corner: predicted slew $slew ps" }
            dict lappend groups "$clock $mode $corner" [list $latency $sink]
        }
    }
    dict for {sink modes} $S(predicts) {
        dict for {mode corners} $modes {
            if {![dict exists $reached $sink $mode]} { lappend bad "prediction for $sink in $mode, which no reach record lists" }
        }
    }
    set missed {}
    foreach miss $S(misses) { dict set missed "[lindex $miss 1] [lindex $miss 2] [lindex $miss 3]" 1 }
    dict for {key values} $groups {
        set sorted [lsort -real -index 0 $values]
        set spread [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
        if {$spread <= $spread_limit + 1e-6} continue
        lassign $key clock mode corner
        set first [lindex $sorted 0 1]
        set last [lindex $sorted end 1]
        if {!$allow_misses} {
            lappend bad "$key: predicted spread [format %.2f $spread] ps over $spread_limit ps ($first [lindex $sorted 0 0], $last [lindex $sorted end 0])"
            continue
        }

        # Over the spread, the earliest and the latest pin lie more than
        # half of it from the middle, so both must be named
        foreach pin [list $first $last] {
            if {![dict exists $missed "$pin $mode $corner"]} {
                lappend bad "$key: spread [format %.2f $spread] ps, but no miss record names $pin"
            }
        }
    }
    if {$allow_misses} { set bad [concat $bad [check_misses]] }

    # Summary against the drawn geometry
    if {[llength $S(summary)] == 3} {
        lassign $S(summary) wirecap pincap buffers
    } else {
        lassign $S(summary) key_wire wirecap key_pin pincap key_buffers buffers
    }
    if {[llength $S(summary)] ni {3 6} || ![string is double -strict $wirecap] || ![string is integer -strict $buffers]} {
        lappend bad "summary record is '$S(summary)'"
    } else {
        set drawn [total_wirecap]
        if {abs($drawn - $wirecap) > 0.5 + 0.01 * $drawn} {
            lappend bad "summary wirecap $wirecap fF, drawn wires give [format %.2f $drawn] fF"
        }
        if {$buffers != [dict size $S(cells)]} { lappend bad "summary buffers $buffers, [dict size $S(cells)] cells placed" }
    }

    if {$spef ne ""} { set bad [concat $bad [check_spef $spef]] }
    return $bad
}

proc net_wirecap {net} {
    global P S
    set total 0.0
    if {[dict exists $S(wires) $net]} {
        foreach wire [dict get $S(wires) $net] {
            set layer [lindex $wire 0]
            if {[dict exists $P(layers) $layer]} {
                set total [expr {$total + [wire_length $wire] * [dict get $P(layers) $layer c]}]
            }
        }
    }
    return $total
}

proc total_wirecap {} {
    global S
    set total 0.0
    foreach net [dict keys $S(nets)] { set total [expr {$total + [net_wirecap $net]}] }
    return $total
}

# SPEF: one D_NET per trunk net, its grounded capacitance close to the
# drawn wiring
proc check_spef {path} {
    global S
    set bad {}
    if {![file readable $path]} { return [list "no SPEF file $path"] }
    set in [open $path]
    set text [read $in]
    close $in
    set scale 1.0
    if {[regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> value unit]} {
        switch -nocase $unit {
            FF { set scale $value }
            PF { set scale [expr {$value * 1000.0}] }
            default { lappend bad "SPEF capacitance unit $unit" }
        }
    }
    set names {}
    foreach {all index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)\s*$} $text] { dict set names *$index $name }
    set caps {}
    set net ""
    set section ""
    foreach line [split $text \n] {
        set tokens [regexp -all -inline {\S+} $line]
        if {![llength $tokens]} continue
        switch -glob -- [lindex $tokens 0] {
            *D_NET {
                set net [lindex $tokens 1]
                if {[dict exists $names $net]} { set net [dict get $names $net] }
                dict set caps $net 0.0
                set section ""
            }
            *CAP { set section cap }
            *RES - *CONN - *END { set section "" }
            default {
                if {$section eq "cap" && $net ne "" && [llength $tokens] == 3} {
                    dict set caps $net [expr {[dict get $caps $net] + $scale * [lindex $tokens 2]}]
                }
            }
        }
    }
    foreach net [dict keys $S(nets)] {
        set escaped [string map {/ \\/} $net]
        if {[dict exists $caps $net]} {
            set spef_cap [dict get $caps $net]
        } elseif {[dict exists $caps $escaped]} {
            set spef_cap [dict get $caps $escaped]
        } else {
            lappend bad "SPEF has no net $net"
            continue
        }
        set drawn [net_wirecap $net]
        if {abs($spef_cap - $drawn) > 0.5 + 0.02 * $drawn} {
            lappend bad "SPEF net $net has [format %.2f $spef_cap] fF to ground, its drawn wires [format %.2f $drawn] fF"
        }
    }
    return $bad
}

# Miss records: a known pin, a mode that reaches it, a corner, the deviation
# and a reason
proc check_misses {} {
    global P S
    set bad {}
    set reached {}
    foreach item $P(reach) { dict set reached "[lindex $item 0] [lindex $item 1]" 1 }
    set seen {}
    foreach miss $S(misses) {
        lassign $miss line sink mode corner deviation
        set reason [lrange $miss 5 end]
        if {![dict exists $reached "$sink $mode"]} { lappend bad "line $line: miss for $sink in $mode, which no reach record lists" }
        if {$corner ni $P(corners)} { lappend bad "line $line: miss at unknown corner '$corner'" }
        if {![string is double -strict $deviation]} { lappend bad "line $line: miss deviation '$deviation' is not a number" }
        if {![llength $reason]} { lappend bad "line $line: miss for $sink $mode $corner gives no reason" }
        if {[dict exists $seen "$sink $mode $corner"]} { lappend bad "line $line: second miss for $sink $mode $corner" }
        dict set seen "$sink $mode $corner" 1
    }
    return $bad
}

# Liberty figures

proc liberty_text {path} {
    global liberty_cache
    if {[info exists liberty_cache($path)]} { return $liberty_cache($path) }
    if {![file readable $path]} { fail_read "cannot read Liberty file $path" }
    set in [open $path rb]
    set data [read $in]
    close $in
    if {[string match *.gz $path]} { set data [zlib gunzip $data] }
    set liberty_cache($path) [encoding convertfrom utf-8 $data]
    return $liberty_cache($path)
}

# Body of a named group ("cell (X)", "pin (A)") within text, braces balanced
set brace_open \x7b
set brace_close \x7d
proc liberty_group {text kind name} {
    global brace_open brace_close
    set pattern "${kind}\\s*\\(\\s*\"?[string map {[ \\[ ] \\] . \\.} $name]\"?\\s*\\)\\s*\\$brace_open"
    if {![regexp -indices $pattern $text match]} { return "" }
    set start [lindex $match 1]
    set depth 1
    set length [string length $text]
    for {set i [expr {$start + 1}]} {$i < $length && $depth > 0} {incr i} {
        set char [string index $text $i]
        if {$char eq $brace_open} { incr depth } elseif {$char eq $brace_close} { incr depth -1 }
    }
    return [string range $text $start $i]
}

# Input pin capacitance (fF) of a trunk cell at a corner, from the corner's
# cell libraries
proc pin_cap {corner cell pin} {
    global P
    if {![dict exists $P(liberty) $corner]} { fail_read "no liberty record for corner $corner" }
    foreach path [dict get $P(liberty) $corner] {
        set body [liberty_group [liberty_text $path] cell $cell]
        if {$body eq ""} continue
        set pin_body [liberty_group $body pin $pin]
        if {[regexp {\ycapacitance\s*:\s*([-0-9.eE+]+)} $pin_body -> value]} { return $value }
        fail_read "$path: cell $cell has no capacitance for pin $pin"
    }
    fail_read "no Liberty file of corner $corner holds cell $cell"
}

# Rising insertion of a sink at a corner and input slew, interpolated in its
# model's max_clock_tree_path table
proc insertion {sink corner slew} {
    global P
    lassign [dict get $P(sink_master) $sink] master master_pin
    if {![dict exists $P(models) $master $corner]} { fail_read "no model for $master at $corner" }
    set pin_body [liberty_group [liberty_text [dict get $P(models) $master $corner]] pin $master_pin]
    set at [string first max_clock_tree_path $pin_body]
    if {$at < 0 || ![regexp {cell_rise[^\{]*\{[^\}]*index_1\s*\("([^"]*)"\)[^\}]*values\s*\("([^"]*)"\)} \
            [string range $pin_body $at end] -> index values]} {
        fail_read "no rising max_clock_tree_path table for $master/$master_pin at $corner"
    }
    set xs [split [string map {" " ""} $index] ,]
    set ys [split [string map {" " ""} $values] ,]
    set n [llength $xs]
    set i 0
    while {$i < $n - 2 && $slew > [lindex $xs [expr {$i + 1}]]} { incr i }
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set y0 [lindex $ys $i]
    set y1 [lindex $ys [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Trunk of one clock: the nets and new cells reached from its port, through
# a mux where the clock enters it
proc clock_trunk {clock} {
    global P S
    set port [dict get $P(clocks) $clock]
    set net_of_driver {}
    dict for {net driver} $S(nets) { dict set net_of_driver $driver $net }
    set nets {}
    set cells {}
    set mux_pins {}
    set queue {}
    if {[dict exists $net_of_driver $port]} { lappend queue [dict get $net_of_driver $port] }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $nets $net]} continue
        dict set nets $net 1
        if {![dict exists $S(loads) $net]} continue
        foreach pin [dict get $S(loads) $net] {
            lassign [split $pin /] inst name
            set next ""
            if {[dict exists $S(cells) $inst]} {
                dict set cells $inst 1
                set out [lindex [dict get $P(buffers) [lindex [dict get $S(cells) $inst] 0]] 2]
                set next $inst/$out
            } elseif {[dict exists $P(muxes) $inst] && [dict exists $P(muxins) $inst $clock] &&
                      [dict get $P(muxins) $inst $clock] eq $name} {
                dict set mux_pins $pin 1
                set next $inst/[lindex [dict get $P(muxes) $inst] 4]
            }
            if {$next ne "" && [dict exists $net_of_driver $next]} { lappend queue [dict get $net_of_driver $next] }
        }
    }
    return [list [dict keys $nets] [dict keys $cells] [dict keys $mux_pins]]
}

# A log line that names the sink with a private branch, or a branch of its own
proc private_branch {log_text sink} {
    foreach line [split $log_text \n] {
        if {[lsearch -exact [regexp -all -inline {[^\s:,;()]+} $line] $sink] < 0} continue
        if {[regexp {private branch|branch of its own} $line]} { return 1 }
    }
    return 0
}

# Path from a sink up to its port as a list of new cells, sink side first
proc cells_above {sink clock} {
    global P S
    set loaded {}
    dict for {net pins} $S(loads) { foreach pin $pins { dict set loaded $pin $net } }
    set cells {}
    set pin $sink
    for {set steps 0} {$steps < 200} {incr steps} {
        if {![dict exists $loaded $pin]} break
        set driver [dict get $S(nets) [dict get $loaded $pin]]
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
    return $cells
}

proc net_length {net} {
    global S
    set total 0.0
    if {[dict exists $S(wires) $net]} {
        foreach wire [dict get $S(wires) $net] { set total [expr {$total + [wire_length $wire]}] }
    }
    return $total
}

# Path from the clock source to a sink, as text without instance or net names
proc path_signature {sink clock} {
    global P S
    set loaded {}
    dict for {net pins} $S(loads) { foreach pin $pins { dict set loaded $pin $net } }
    set signature {}
    set pin $sink
    for {set steps 0} {$steps < 200} {incr steps} {
        if {![dict exists $loaded $pin]} { return "unconnected $pin" }
        set net [dict get $loaded $pin]
        lappend signature [net_signature $net]
        set driver [dict get $S(nets) $net]
        if {[string first / $driver] < 0} break
        lassign [split $driver /] inst name
        if {[dict exists $S(cells) $inst]} {
            set pin $inst/[lindex [dict get $P(buffers) [lindex [dict get $S(cells) $inst] 0]] 1]
        } elseif {[dict exists $P(muxes) $inst] && [dict exists $P(muxins) $inst $clock]} {
            set pin $inst/[dict get $P(muxins) $inst $clock]
        } else {
            break
        }
    }
    return $signature
}

proc pin_identity {pin} {
    global P S
    if {[string first / $pin] < 0} { return "port $pin" }
    lassign [split $pin /] inst name
    if {[dict exists $S(cells) $inst]} { return "cell [lrange [dict get $S(cells) $inst] 0 3] $name" }
    if {[dict exists $P(sinks) $pin]} { return "sink $pin [dict get $P(sinks) $pin]" }
    return "pin $pin"
}

proc net_signature {net} {
    global S
    set loads {}
    foreach pin [dict get $S(loads) $net] { lappend loads [pin_identity $pin] }
    set wires {}
    if {[dict exists $S(wires) $net]} {
        foreach wire [dict get $S(wires) $net] { lappend wires [normal_wire $wire] }
    }
    set vias {}
    if {[dict exists $S(vias) $net]} {
        foreach via [dict get $S(vias) $net] { lappend vias [format "%s %.3f %.3f" {*}$via] }
    }
    return [list [pin_identity [dict get $S(nets) $net]] [lsort $loads] [lsort $wires] [lsort $vias]]
}

proc normal_wire {wire} {
    lassign $wire layer x0 y0 x1 y1
    if {$x1 < $x0 || ($x1 == $x0 && $y1 < $y0)} { lassign [list $x1 $y1 $x0 $y0] x0 y0 x1 y1 }
    return [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
}

proc geometry {} {
    global S
    set lines {}
    dict for {name cell} $S(cells) { lappend lines "cell [lindex $cell 0] [format "%.3f %.3f" [lindex $cell 1] [lindex $cell 2]] [lindex $cell 3]" }
    dict for {net wires} $S(wires) { foreach wire $wires { lappend lines "wire [normal_wire $wire]" } }
    dict for {net vias} $S(vias) { foreach via $vias { lappend lines [format "via %s %.3f %.3f" {*}$via] } }
    return [lsort $lines]
}

# Tree shape, for the loop tests

# Sinks and mux inputs below a net, through new cells; a mux input ends a
# branch, because the mux's own tree is a tree of its own
proc sinks_below {net} {
    global P S below
    if {[info exists below($net)]} { return $below($net) }
    set below($net) {}
    set net_of_driver {}
    dict for {name driver} $S(nets) { dict set net_of_driver $driver $name }
    set result {}
    foreach pin [expr {[dict exists $S(loads) $net] ? [dict get $S(loads) $net] : {}}] {
        lassign [split $pin /] inst name
        if {[dict exists $S(cells) $inst]} {
            set out $inst/[lindex [dict get $P(buffers) [lindex [dict get $S(cells) $inst] 0]] 2]
            if {[dict exists $net_of_driver $out]} { lappend result {*}[sinks_below [dict get $net_of_driver $out]] }
        } else {
            lappend result $pin
        }
    }
    set below($net) [lsort $result]
    return $below($net)
}

# Every net with two loads or more, as the sink groups of its loads. Stage
# chains, detours and repeater sizes leave it as it is.
proc clustering {} {
    global P S below
    array unset below
    set net_of_driver {}
    dict for {name driver} $S(nets) { dict set net_of_driver $driver $name }
    set groups {}
    dict for {net pins} $S(loads) {
        if {[llength $pins] < 2} continue
        set branches {}
        foreach pin $pins {
            lassign [split $pin /] inst name
            if {[dict exists $S(cells) $inst]} {
                set out $inst/[lindex [dict get $P(buffers) [lindex [dict get $S(cells) $inst] 0]] 2]
                set sinks [expr {[dict exists $net_of_driver $out] ? [sinks_below [dict get $net_of_driver $out]] : {}}]
                lappend branches [join $sinks ,]
            } else {
                lappend branches $pin
            }
        }
        lappend groups "\{[join [lsort $branches] { | }]\}"
    }
    return [lsort $groups]
}

# Cells of stage chains: a cell that drives exactly one other new cell over
# less than 20 um of wire, or that is the only load of such a net. Every
# other cell is a repeater or the mux's own.
proc chain_cells {} {
    global P S
    set net_of_driver {}
    dict for {name driver} $S(nets) { dict set net_of_driver $driver $name }
    set chain {}
    dict for {name cell} $S(cells) {
        set out $name/[lindex [dict get $P(buffers) [lindex $cell 0]] 2]
        if {![dict exists $net_of_driver $out]} continue
        set net [dict get $net_of_driver $out]
        set loads [expr {[dict exists $S(loads) $net] ? [dict get $S(loads) $net] : {}}]
        set next [lindex [split [lindex $loads 0] /] 0]
        if {[llength $loads] == 1 && [dict exists $S(cells) $next] && [net_length $net] < 20.0} {
            dict set chain $name 1
            dict set chain $next 1
        }
    }
    return $chain
}

# Repeaters as name, site and master
proc repeaters {} {
    global S
    set chain [chain_cells]
    set result {}
    dict for {name cell} $S(cells) {
        if {![dict exists $chain $name]} { dict set result $name $cell }
    }
    return $result
}

# Differences of the tree of SOLUTION_B from that of SOLUTION_A: every
# repeater of A keeps its name and site in B, and the sink groups stay
proc tree_changes {problem solution_a solution_b} {
    global S
    load_problem $problem
    load_solution $solution_a
    set groups_a [clustering]
    set repeaters_a [repeaters]
    load_solution $solution_b
    set groups_b [clustering]
    set bad {}
    dict for {name cell} $repeaters_a {
        lassign $cell master x y
        if {![dict exists $S(cells) $name]} {
            lappend bad "repeater $name ($master at $x $y) is gone"
            continue
        }
        lassign [dict get $S(cells) $name] other_master other_x other_y
        if {abs($other_x - $x) > 0.001 || abs($other_y - $y) > 0.001} {
            lappend bad "repeater $name moved from $x $y to $other_x $other_y"
        }
    }
    foreach group $groups_a {
        if {$group ni $groups_b} { lappend bad "branch point $group is gone" }
    }
    foreach group $groups_b {
        if {$group ni $groups_a} { lappend bad "new branch point $group" }
    }
    return $bad
}

# Engine's own model latency of a solution: the prediction less the anchor's
# correction, L = Lt + g (Lm - Lm,prev) solved for Lm
proc model_latency {sink mode corner} {
    global S
    lassign [dict get $S(predicts) $sink $mode $corner] latency
    if {![dict exists $S(anchors) "$sink $mode $corner"]} { return $latency }
    lassign [dict get $S(anchors) "$sink $mode $corner"] model measured gain
    return [expr {$model + ($latency - $measured) / $gain}]
}

# Offset of -1..1 drawn from a text
proc draw {text} {
    return [expr {([zlib crc32 $text] % 20001) / 10000.0 - 1.0}]
}

# Command line, unless another checker sources the procedures above

if {[info exists checker_library]} return
set command [lindex $argv 0]
set args [lrange $argv 1 end]
switch -- $command {
    legal {
        lassign $args problem solution spef
        load_problem $problem
        load_solution $solution
        set bad [check_legal $spef]
        foreach line [lrange $bad 0 39] { puts "  $line" }
        if {[llength $bad] > 40} { puts "  ... [expr {[llength $bad] - 40}] more" }
        exit [expr {[llength $bad] > 0}]
    }
    legal-any-spread {
        lassign $args problem solution spef
        set spread_limit inf
        load_problem $problem
        load_solution $solution
        set bad [check_legal $spef]
        foreach line [lrange $bad 0 39] { puts "  $line" }
        if {[llength $bad] > 40} { puts "  ... [expr {[llength $bad] - 40}] more" }
        exit [expr {[llength $bad] > 0}]
    }
    legal-with-misses {
        lassign $args problem solution spef
        set allow_misses 1
        load_problem $problem
        load_solution $solution
        set bad [check_legal $spef]
        if {![llength $S(misses)]} { lappend bad "the solution has no miss record" }
        foreach line [lrange $bad 0 39] { puts "  $line" }
        if {[llength $bad] > 40} { puts "  ... [expr {[llength $bad] - 40}] more" }
        exit [expr {[llength $bad] > 0}]
    }
    trunk-slew {
        lassign $args problem solution limit
        load_problem $problem
        load_solution $solution
        set bad {}
        set count 0
        dict for {sink modes} $S(predicts) {
            dict for {mode corners} $modes {
                dict for {corner values} $corners {
                    incr count
                    set slew [lindex $values 1]
                    if {$slew > $limit + 1e-6} { lappend bad "$sink $mode $corner: planned slew $slew ps over $limit ps" }
                }
            }
        }
        if {!$count} { lappend bad "no predict record" }

        # Trunk buffer and mux inputs
        set inputs {}
        dict for {name cell} $S(cells) {
            dict set inputs $name/[lindex [dict get $P(buffers) [lindex $cell 0]] 1] 1
        }
        dict for {mux pins} $P(muxins) { dict for {clock pin} $pins { dict set inputs $mux/$pin 1 } }
        set seen {}
        foreach record $S(slews) {
            lassign $record line pin mode corner slew
            if {![dict exists $inputs $pin]} continue
            dict set seen "$pin $corner" 1
            if {$slew > $limit + 1e-6} { lappend bad "$pin $mode $corner: planned slew $slew ps over $limit ps" }
        }
        if {![llength $S(slews)] && [dict size $inputs]} {
            lappend bad "no record gives the planned slew at the [dict size $inputs] trunk buffer and mux inputs (the solution format has none, the check reads '$slew_record' records)"
        } else {
            dict for {pin unused} $inputs {
                foreach corner $P(corners) {
                    if {![dict exists $seen "$pin $corner"]} { lappend bad "no planned slew for $pin at $corner" }
                }
            }
        }
        puts "  $count sink predictions and [llength $S(slews)] trunk input slews checked"
        foreach line [lrange $bad 0 19] { puts "  $line" }
        exit [expr {[llength $bad] > 0}]
    }
    clock-summary {
        lassign $args problem solution
        load_problem $problem
        load_solution $solution
        set bad {}
        set first [lindex $P(corners) 0]
        set records {}
        foreach record $S(trunk) {
            lassign $record line clock kind
            if {![dict exists $P(clocks) $clock]} { lappend bad "line $line: trunk record of unknown clock $clock"; continue }
            dict lappend records $clock [lrange $record 2 end]
        }
        dict for {clock source} $P(clocks) {
            if {![dict exists $records $clock]} { lappend bad "$clock: no trunk record"; continue }
            lassign [clock_trunk $clock] nets cells mux_pins

            # Wire length per layer
            set drawn {}
            foreach net $nets {
                if {![dict exists $S(wires) $net]} continue
                foreach wire [dict get $S(wires) $net] {
                    set layer [lindex $wire 0]
                    set sum [expr {[dict exists $drawn $layer] ? [dict get $drawn $layer] : 0.0}]
                    dict set drawn $layer [expr {$sum + [wire_length $wire]}]
                }
            }
            set listed {}
            set buffers ""
            set cap ""
            set latencies {}
            foreach fields [dict get $records $clock] {
                set key [lrange $fields 0 [expr {[lindex $fields 0] in {length latency} ? ([lindex $fields 0] eq "length" ? 1 : 2) : 0}]]
                if {[info exists once($clock,$key)]} { lappend bad "$clock: trunk record '$key' listed twice" }
                set once($clock,$key) 1
                switch -- [lindex $fields 0] {
                    length { dict set listed [lindex $fields 1] [lindex $fields 2] }
                    buffers { set buffers [lindex $fields 1] }
                    cap { set cap [lindex $fields 1] }
                    latency { dict set latencies "[lindex $fields 1] [lindex $fields 2]" [lrange $fields 3 end] }
                    default { lappend bad "$clock: unknown trunk record '[lindex $fields 0]'" }
                }
            }
            if {![dict size $listed]} { lappend bad "$clock: no 'trunk $clock length' record" }
            dict for {layer length} $drawn {
                if {$length < 0.05} continue
                if {![dict exists $listed $layer]} { lappend bad "$clock: [format %.3f $length] um drawn on $layer, no length record"; continue }
                set value [dict get $listed $layer]
                if {abs($value - $length) > 0.05 + 0.001 * $length} { lappend bad "$clock: $layer length $value um, drawn [format %.3f $length] um" }
            }
            dict for {layer value} $listed {
                if {![dict exists $drawn $layer] && $value > 0.05} { lappend bad "$clock: $layer length $value um, nothing drawn" }
            }

            # Buffer count
            if {$buffers eq ""} {
                lappend bad "$clock: no 'trunk $clock buffers' record"
            } elseif {$buffers != [llength $cells]} {
                lappend bad "$clock: $buffers buffers listed, [llength $cells] drawn on its trunk"
            }

            # Capacitance: wire plus trunk buffer and mux input pins at the first corner
            set wirecap 0.0
            foreach net $nets { set wirecap [expr {$wirecap + [net_wirecap $net]}] }
            set pincap 0.0
            foreach cell $cells {
                set master [lindex [dict get $S(cells) $cell] 0]
                set pincap [expr {$pincap + [pin_cap $first $master [lindex [dict get $P(buffers) $master] 1]]}]
            }
            foreach pin $mux_pins {
                lassign [split $pin /] inst name
                set pincap [expr {$pincap + [pin_cap $first [lindex [dict get $P(muxes) $inst] 0] $name]}]
            }
            set expected [expr {$wirecap + $pincap}]
            if {$cap eq ""} {
                lappend bad "$clock: no 'trunk $clock cap' record"
            } elseif {abs($cap - $expected) > 0.1 + 0.002 * $expected} {
                lappend bad "$clock: cap $cap fF, drawn wire [format %.2f $wirecap] fF and input pins [format %.2f $pincap] fF give [format %.2f $expected] fF"
            }

            # Trunk latency, insertion left out, over its sinks
            set range {}
            foreach item $P(reach) {
                lassign $item sink mode reach_clock
                if {$reach_clock ne $clock} continue
                foreach corner $P(corners) {
                    if {![dict exists $S(predicts) $sink $mode $corner]} continue
                    lassign [dict get $S(predicts) $sink $mode $corner] latency slew
                    dict lappend range "$mode $corner" [expr {$latency - [insertion $sink $corner $slew]}]
                }
            }
            dict for {key values} $range {
                if {![dict exists $latencies $key]} { lappend bad "$clock: no 'trunk $clock latency $key' record"; continue }
                lassign [dict get $latencies $key] low high
                set values [lsort -real $values]
                if {![string is double -strict $low] || ![string is double -strict $high]} {
                    lappend bad "$clock: latency record '$key [dict get $latencies $key]' is not a range"
                } elseif {abs($low - [lindex $values 0]) > 0.05 || abs($high - [lindex $values end]) > 0.05} {
                    lappend bad "$clock $key: latency $low..$high ps, the predictions less insertion give [format %.2f [lindex $values 0]]..[format %.2f [lindex $values end]] ps"
                }
            }
            puts [format "  %s: %d cells, %.1f fF wire, %.2f fF pins, record cap %s fF" $clock [llength $cells] $wirecap $pincap $cap]
        }
        foreach line $bad { puts "  $line" }
        exit [expr {[llength $bad] > 0}]
    }
    shared-stages {
        lassign $args problem solution log bound
        set group [lrange $args 4 end]
        load_problem $problem
        load_solution $solution
        set bad {}
        set log_text ""
        if {[file readable $log]} {
            set in [open $log]
            set log_text [read $in]
            close $in
        } else {
            lappend bad "cannot read the engine log $log"
        }

        # A delay stage drives exactly one other buffer over less than 20 um of
        # wire. A repeater at the specification's spacing drives 60 um or more.
        set net_of_driver {}
        dict for {net driver} $S(nets) { dict set net_of_driver $driver $net }
        set stages {}
        dict for {name cell} $S(cells) {
            set out [lindex [dict get $P(buffers) [lindex $cell 0]] 2]
            if {![dict exists $net_of_driver $name/$out]} continue
            set net [dict get $net_of_driver $name/$out]
            set loads [expr {[dict exists $S(loads) $net] ? [dict get $S(loads) $net] : {}}]
            if {[llength $loads] == 1 && [dict exists $S(cells) [lindex [split [lindex $loads 0] /] 0]] && [net_length $net] < 20.0} {
                dict set stages $name 1
            }
        }
        set clock_of {}
        foreach item $P(reach) { dict set clock_of [lindex $item 0] [lindex $item 2] }
        set paths {}
        foreach sink $group {
            if {![dict exists $clock_of $sink]} { lappend bad "$sink is not a sink of the problem"; continue }
            set path {}
            foreach cell [cells_above $sink [dict get $clock_of $sink]] {
                if {[dict exists $stages $cell]} { lappend path $cell }
            }
            dict set paths $sink $path
        }
        set shared {}
        dict for {sink path} $paths {
            foreach cell $path {
                set common 1
                dict for {other other_path} $paths { if {$cell ni $other_path} { set common 0 } }
                if {$common} {
                    dict set shared $cell 1
                } elseif {![private_branch $log_text $sink]} {
                    lappend bad "$sink: delay stage $cell serves only part of the group, and the log names no private branch for it"
                }
            }
        }
        set count [dict size $S(cells)]
        if {$count > $bound} { lappend bad "$count trunk buffers, over the bound of $bound" }
        puts "  [dict size $shared] delay stages shared by [llength $group] sinks, [dict size $stages] delay stages and $count buffers in all"
        foreach line [lsort -unique $bad] { puts "  $line" }
        exit [expr {[llength $bad] > 0}]
    }
    mux-repeater {
        lassign $args problem solution
        load_problem $problem
        load_solution $solution
        set bad {}
        dict for {name spot} $S(places) {
            if {[dict exists $P(muxes) $name]} { dict set P(muxes) $name [lreplace [dict get $P(muxes) $name] 1 3 {*}$spot] }
        }
        dict for {mux info} $P(muxes) {
            lassign $info cell mx my orient out
            lassign [mux_site $mux] cell mx my orient
            set net ""
            dict for {name driver} $S(nets) { if {$driver eq "$mux/$out"} { set net $name } }
            if {$net eq ""} { lappend bad "no net driven by $mux/$out"; continue }
            set loads [dict get $S(loads) $net]
            if {[llength $loads] != 1} { lappend bad "mux output net $net has [llength $loads] loads: $loads"; continue }
            set inst [lindex [split [lindex $loads 0] /] 0]
            if {![dict exists $S(cells) $inst]} { lappend bad "mux output net $net drives [lindex $loads 0], not a new repeater"; continue }
            lassign [dict get $S(cells) $inst] master x y
            set distance [expr {abs($x - $mx) + abs($y - $my)}]
            if {$distance > 10.0} { lappend bad "repeater $inst is [format %.1f $distance] um from $mux" }
            set cap [net_wirecap $net]
            if {$cap > 5.0} { lappend bad "mux output net $net has [format %.2f $cap] fF of wire" }
        }
        foreach line $bad { puts "  $line" }
        exit [expr {[llength $bad] > 0}]
    }
    format {
        load_solution [lindex $args 0]
        set bad {}
        foreach item [lrange $S(unknown) 0 4] { lappend bad "record not in the format: $item" }
        if {[llength $S(unknown)] > 5} { lappend bad "... [expr {[llength $S(unknown)] - 5}] more records not in the format" }
        if {[info exists S(problems)]} { lappend bad {*}$S(problems) }
        if {$S(rule) eq ""} { lappend bad "no rule record" }
        if {[llength $S(knobs)] == 0} { lappend bad "no knob record" }
        set changes [expr {[llength $S(retune)] + [llength $S(rebuild)]}]
        if {$S(round) eq "0" && $changes > 0} { lappend bad "round 0 has a retune or rebuild record" }
        if {$S(round) ne "0" && $changes != 1} { lappend bad "round $S(round) has $changes retune and rebuild records, not one" }
        lassign $S(summary) key_wire wirecap key_pin pincap key_buffers buffers
        if {$key_wire ne "wirecap" || $key_pin ne "pincap" || $key_buffers ne "buffers"} {
            lappend bad "summary '$S(summary)' is not 'wirecap W pincap P buffers N'"
        }
        foreach line $bad { puts "  $line" }
        exit [expr {[llength $bad] > 0}]
    }
    geometry {
        load_solution [lindex $args 0]
        puts [join [geometry] \n]
    }
    retimed {
        lassign $args problem_a solution_a problem_b solution_b
        load_problem $problem_a
        load_solution $solution_a
        set signatures {}
        foreach item $P(reach) {
            lassign $item sink mode clock
            dict set signatures $sink $mode [path_signature $sink $clock]
        }
        set predicts_a $S(predicts)
        load_problem $problem_b
        load_solution $solution_b
        set bad {}
        set compared 0
        foreach item $P(reach) {
            lassign $item sink mode clock
            if {![dict exists $signatures $sink $mode]} continue
            set same [expr {[dict get $signatures $sink $mode] eq [path_signature $sink $clock]}]
            set moved 0
            foreach corner $P(corners) {
                if {![dict exists $predicts_a $sink $mode $corner] || ![dict exists $S(predicts) $sink $mode $corner]} continue
                set before [lindex [dict get $predicts_a $sink $mode $corner] 0]
                set after [lindex [dict get $S(predicts) $sink $mode $corner] 0]
                if {abs($after - $before) > 0.05} { set moved 1 }
            }
            incr compared
            if {$same && $moved} { lappend bad "$sink $mode: same path, yet its prediction moved" }
            if {!$same && !$moved} { lappend bad "$sink $mode: its path changed, yet its prediction did not move" }
            puts "  $sink $mode: path [expr {$same ? "same" : "changed"}], prediction [expr {$moved ? "moved" : "kept"}]"
        }
        if {!$compared} { lappend bad "no sink in common" }
        foreach line $bad { puts "  $line" }
        exit [expr {[llength $bad] > 0}]
    }
    correction {
        lassign $args solution round out
        load_solution $solution
        set deltas {}
        foreach item [lrange $args 3 end] {
            lassign [split $item :] sink mode corner delta
            dict set deltas "$sink $mode $corner" $delta
        }
        set fh [open $out w]
        puts $fh "dome-correction 1"
        puts $fh "units um ps fF kohm"
        puts $fh "round $round"
        dict for {sink modes} $S(predicts) {
            dict for {mode corners} $modes {
                dict for {corner values} $corners {
                    lassign $values latency slew
                    set delta 0.0
                    if {[dict exists $deltas "$sink $mode $corner"]} { set delta [dict get $deltas "$sink $mode $corner"] }
                    puts $fh [format "measured %s %s %s %.3f %.3f" $sink $mode $corner [expr {$latency + $delta}] $slew]
                }
            }
        }
        close $fh
    }
    same-predictions {
        lassign $args solution_a solution_b
        load_solution $solution_a
        set predicts_a $S(predicts)
        load_solution $solution_b
        set bad {}
        dict for {sink modes} $predicts_a {
            dict for {mode corners} $modes {
                dict for {corner values} $corners {
                    if {![dict exists $S(predicts) $sink $mode $corner]} { lappend bad "$sink $mode $corner missing"; continue }
                    set other [dict get $S(predicts) $sink $mode $corner]
                    if {abs([lindex $values 0] - [lindex $other 0]) > 0.1} {
                        lappend bad "$sink $mode $corner: [lindex $values 0] then [lindex $other 0] ps"
                    }
                }
            }
        }
        foreach line $bad { puts "  $line" }
        exit [expr {[llength $bad] > 0}]
    }
    summary {
        lassign $args problem solution
        load_problem $problem
        load_solution $solution
        set groups {}
        foreach item $P(reach) {
            lassign $item sink mode clock
            foreach corner $P(corners) {
                if {[dict exists $S(predicts) $sink $mode $corner]} {
                    dict lappend groups "$clock $mode $corner" [dict get $S(predicts) $sink $mode $corner]
                }
            }
        }
        dict for {key values} $groups {
            set latencies [lsort -real [lsearch -all -inline -index 0 -subindices $values *]]
            set slews [lsort -real [lsearch -all -inline -index 1 -subindices $values *]]
            puts [format "  %-22s spread %6.2f ps  latency %7.2f..%7.2f  worst slew %5.1f" $key \
                [expr {[lindex $latencies end] - [lindex $latencies 0]}] [lindex $latencies 0] [lindex $latencies end] [lindex $slews end]]
        }
        puts "  cells [dict size $S(cells)]  wirecap [format %.1f [total_wirecap]] fF  summary '$S(summary)'"
    }
    latency-drop {
        # Trunk latency (the greatest of each trunk record) by at least
        # FRACTION, the clock's target (its latest prediction and its latest
        # record) by at least PS
        lassign $args problem kept free fraction drop
        load_problem $problem
        set figures {}
        foreach {label path} [list kept $kept free $free] {
            load_solution $path
            foreach record $S(trunk) {
                lassign $record line clock kind mode corner low high
                if {$kind eq "latency"} { dict set figures $label "trunk $clock $mode $corner" $high }
            }
            foreach item $P(reach) {
                lassign $item sink mode clock
                foreach corner $P(corners) {
                    if {![dict exists $S(predicts) $sink $mode $corner]} continue
                    set latency [lindex [dict get $S(predicts) $sink $mode $corner] 0]
                    set key "target $clock $mode $corner"
                    if {![dict exists $figures $label $key] || $latency > [dict get $figures $label $key]} {
                        dict set figures $label $key $latency
                    }
                }
            }
            dict for {key value} $S(latest) { dict set figures $label "latest $key" [lindex $value 1] }
            set latest($label) $S(latest)
        }
        set bad {}
        dict for {clock port} $P(clocks) {
            foreach corner $P(corners) {
                if {![dict exists $latest(free) "$clock $corner"]} { lappend bad "free: no latest record for $clock $corner"; continue }
                set load [lindex [dict get $latest(free) "$clock $corner"] 0]
                set known 0
                foreach item $P(reach) { if {[lindex $item 0] eq $load && [lindex $item 2] eq $clock} { set known 1 } }
                dict for {mux inputs} $P(muxins) {
                    if {[dict exists $inputs $clock] && "$mux/[dict get $inputs $clock]" eq $load} { set known 1 }
                }
                if {!$known} { lappend bad "free: latest record for $clock $corner names $load, no load of $clock" }
            }
        }
        dict for {key before} [dict get $figures kept] {
            if {![dict exists $figures free $key]} {
                if {[lindex $key 0] ne "latest"} { lappend bad "free: no figure for $key" }
                continue
            }
            set after [dict get $figures free $key]
            set limit [expr {[lindex $key 0] eq "trunk" ? (1.0 - $fraction) * $before : $before - $drop}]
            puts [format "  %-28s kept %8.2f  free %8.2f  limit %8.2f" $key $before $after $limit]
            if {$after > $limit} { lappend bad [format "%s: %.2f ps with the mux free, %.2f ps kept, over %.2f ps" $key $after $before $limit] }
        }
        if {![dict size [dict get $figures kept]]} { lappend bad "kept: no trunk or predict record" }
        foreach line $bad { puts "  $line" }
        exit [expr {[llength $bad] > 0}]
    }
    tree-changes {
        lassign $args problem solution_a solution_b
        set bad [tree_changes $problem $solution_a $solution_b]
        foreach line [lrange $bad 0 19] { puts "  $line" }
        exit [expr {[llength $bad] > 0}]
    }
    stand-in-timer {
        # The timer's latency is the engine's model latency plus an error
        # that depends on the tree alone. settle SEED AMPLITUDE: every sink
        # off by up to AMPLITUDE at the slow corner and 1/1.6 of that at the
        # fast one, drawn from the sink groups. stall REFERENCE SINK SLOW
        # FAST: SINK off by SLOW and FAST while the tree is that of the
        # REFERENCE solution, and no error on any other tree.
        lassign $args problem solution round out kind
        set options [lrange $args 5 end]
        set departs 0
        set offsets {}
        switch -- $kind {
            settle {
                lassign $options seed amplitude
                load_problem $problem
                load_solution $solution
                set key [join [clustering] ";"]
                dict for {sink unused} $P(sinks) {
                    set slow [expr {$amplitude * [draw "$seed $key $sink"]}]
                    dict set offsets $sink [list $slow [expr {$slow / 1.6}]]
                }
            }
            stall {
                lassign $options reference stalled slow fast
                set departs [expr {[llength [tree_changes $problem $reference $solution]] > 0}]
                if {!$departs} { dict set offsets $stalled [list $slow $fast] }
                load_solution $solution
            }
            default { fail_read "unknown error kind $kind" }
        }
        set fh [open $out w]
        puts $fh "dome-correction 1"
        puts $fh "units um ps fF kohm"
        puts $fh "round $round"
        set groups {}
        foreach item $P(reach) {
            lassign $item sink mode clock
            foreach corner $P(corners) {
                if {![dict exists $S(predicts) $sink $mode $corner]} { fail_read "$solution has no prediction for $sink $mode $corner" }
                set latency [model_latency $sink $mode $corner]
                if {[dict exists $offsets $sink]} {
                    set latency [expr {$latency + [lindex [dict get $offsets $sink] [expr {$corner eq [lindex $P(corners) 0] ? 0 : 1}]]}]
                }
                puts $fh [format "measured %s %s %s %.3f %.3f" $sink $mode $corner $latency [lindex [dict get $S(predicts) $sink $mode $corner] 1]]
                dict lappend groups "$clock $mode $corner" $latency
            }
        }
        close $fh
        set worst 0.0
        dict for {group values} $groups {
            set values [lsort -real $values]
            set worst [expr {max($worst, [lindex $values end] - [lindex $values 0])}]
        }
        puts [format "spread %.3f departs %d" $worst $departs]
    }
    default {
        puts stderr "usage: solution.tcl legal PROBLEM SOLUTION ?SPEF?
       solution.tcl mux-repeater PROBLEM SOLUTION
       solution.tcl format SOLUTION
       solution.tcl geometry SOLUTION
       solution.tcl retimed PROBLEM_A SOLUTION_A PROBLEM_B SOLUTION_B
       solution.tcl correction SOLUTION ROUND OUT ?SINK:MODE:CORNER:DELTA ...?
       solution.tcl same-predictions SOLUTION_A SOLUTION_B
       solution.tcl latency-drop PROBLEM SOLUTION_KEPT SOLUTION_FREE FRACTION PS
       solution.tcl tree-changes PROBLEM SOLUTION_A SOLUTION_B
       solution.tcl stand-in-timer PROBLEM SOLUTION ROUND OUT settle SEED AMPLITUDE
       solution.tcl stand-in-timer PROBLEM SOLUTION ROUND OUT stall REFERENCE SINK SLOW FAST
       solution.tcl summary PROBLEM SOLUTION"
        exit 2
    }
}
