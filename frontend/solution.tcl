# Solutions: reading, applying to the database, and the change list

namespace eval dome_cts {
    variable applied {}
}

proc dome_cts::read_solution {path} {
    if {![file readable $path]} {
        fail "the engine wrote no solution $path"
    }
    set f [open $path]
    set lines [split [read $f] "\n"]
    close $f
    set solution [dict create round "" cells {} nets {} loads {} wires {} vias {} predict {} predict_fall {} \
        target {} offset {} summary {} trunk {} miss {} rule {} rebuild {} retune {} place {} latest {} \
        base {} delta {} shift {} incremental {} other {}]
    set number 0
    set header 0
    foreach line $lines {
        incr number
        set line [string trim [lindex [split $line "#"] 0]]
        if {$line eq ""} {
            continue
        }
        set where "$path:$number"
        if {!$header} {
            if {$line ne "dome-solution 1"} {
                fail "$where: expected 'dome-solution 1'"
            }
            set header 1
            continue
        }
        set fields [lrange $line 1 end]
        switch [lindex $line 0] {
            units {
                if {$fields ne {um ps fF kohm}} {
                    fail "$where: units must be um ps fF kohm"
                }
            }
            round { dict set solution round [lindex $fields 0] }
            cell { dict lappend solution cells $fields }
            net { dict lappend solution nets $fields }
            load { dict lappend solution loads $fields }
            wire { dict lappend solution wires $fields }
            via { dict lappend solution vias $fields }
            predict { dict lappend solution predict $fields }
            predict_fall - offset { dict lappend solution [lindex $line 0] $fields }
            target {
                if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
                    fail "$where: a target record has clock, mode, corner and latency"
                }
                dict set solution target [lrange $fields 0 2] [lindex $fields 3]
            }
            summary { dict set solution summary $fields }
            rule { dict set solution rule $fields }
            rebuild {
                if {[llength $fields] < 3 || ![string is double -strict [lindex $fields 0]]
                    || ![string is double -strict [lindex $fields 1]]} {
                    fail "$where: a rebuild record has the merge point and a reason"
                }
                dict set solution rebuild $fields
            }
            retune {
                if {[llength $fields] != 1 || ![string is integer -strict [lindex $fields 0]]} {
                    fail "$where: a retune record has the count of merges retuned"
                }
                dict set solution retune [lindex $fields 0]
            }
            trunk {
                if {[llength $fields] < 3} {
                    fail "$where: a trunk record has a clock, a figure and its value"
                }
                dict lappend solution trunk $fields
            }
            place {
                lassign $fields inst x y orient
                if {[llength $fields] != 4 || ![string is double -strict $x] || ![string is double -strict $y]
                    || $orient ni {R0 MX}} {
                    fail "$where: a place record has instance, x, y and orientation R0 or MX"
                }
                if {[dict exists $solution place $inst]} {
                    fail "$where: $inst is placed twice"
                }
                dict set solution place $inst [list $x $y $orient]
            }
            latest {
                if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
                    fail "$where: a latest record has clock, load, corner and latency"
                }
                dict lappend solution latest $fields
            }
            base {
                if {[llength $fields] < 2 || ![string is integer -strict [lindex $fields 0]]} {
                    fail "$where: a base record has the base round and its rule"
                }
                dict set solution base $fields
            }
            delta {
                lassign $fields object action
                if {[llength $fields] < 4 || $object ni {sink cell net}
                    || $action ni {kept added changed released removed}} {
                    fail "$where: a delta record has sink, cell or net, an action, the name, the base name and a cause"
                }
                dict lappend solution delta $fields
            }
            shift {
                if {[llength $fields] < 4 || ![string is double -strict [lindex $fields 3]]} {
                    fail "$where: a shift record has clock, mode, corner, delay and cause"
                }
                dict lappend solution shift $fields
            }
            incremental {
                if {[llength $fields] != 9 || [lmap index {0 3 6} { lindex $fields $index }] ne {cells wire sinks}
                    || [lsearch -not -inline [lmap index {1 2 4 5 7 8} { string is double -strict [lindex $fields $index] }] 1] ne ""} {
                    fail "$where: an incremental record is 'cells KEPT BASE wire KEPT BASE sinks UNTOUCHED SINKS'"
                }
                dict set solution incremental [lmap index {1 2 4 5 7 8} { lindex $fields $index }]
            }
            miss {
                if {[llength $fields] < 5 || ![string is double -strict [lindex $fields 3]]} {
                    fail "$where: a miss record has pin, mode, corner, deviation and reason"
                }
                dict lappend solution miss $fields
            }
            default {
                # Records of the engine's own are left to it; it reads them
                # back from the previous solution, which is passed unchanged.
                if {![regexp {^[a-z][a-z_]*$} [lindex $line 0]]} {
                    fail "$where: malformed record '[lindex $line 0]'"
                }
                dict lappend solution other [lindex $line 0]
            }
        }
    }
    dict set solution other [lsort -unique [dict get $solution other]]
    return $solution
}

# Applying
# Every change is recorded, so that the next round can take it back and the
# database returns to what it was read as.
proc dome_cts::apply_solution {solution} {
    variable applied
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tech [ord::get_db_tech]
    set record [dict create insts {} nets {} moved {} swires {} drivers {} placed {}]

    # Clock muxes the engine placed; where they were is kept for the undo
    dict for {name spot} [dict get $solution place] {
        lassign $spot x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "the solution places unknown instance $name"
        }
        lassign [$inst getLocation] old_x old_y
        dict set record placed $name [list $old_x $old_y [$inst getOrient] [$inst getPlacementStatus]]
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
    }

    foreach cell [dict get $solution cells] {
        lassign $cell name master_name x y orient
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            fail "the solution uses unknown master $master_name"
        }
        if {[$block findInst $name] ne "NULL"} {
            fail "the solution adds instance $name, which exists"
        }
        set inst [odb::dbInst_create $block $master $name]
        dict lappend record insts $name
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        connect_supplies $inst
    }

    foreach entry [dict get $solution nets] {
        lassign $entry name driver
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $net setSigType CLOCK
            dict lappend record nets $name
        }
        if {[string first / $driver] < 0} {
            if {[$block findBTerm $driver] eq "NULL" || [[$block findBTerm $driver] getNet] ne $net} {
                fail "net $name: port $driver does not drive it"
            }
        } else {
            move_iterm record $driver $net
        }
    }
    foreach entry [dict get $solution loads] {
        lassign $entry name pin
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            fail "the solution loads $pin on net $name, which it does not declare"
        }
        move_iterm record $pin $net
    }

    foreach shape [trunk_shapes $solution] {
        lassign $shape name kind
        set swire [trunk_swire record $name]
        if {$kind eq "via"} {
            lassign $shape - - via_name x y
            odb::dbSBox_create $swire [$tech findVia $via_name] $x $y NONE
        } else {
            lassign $shape - - layer_name x0 y0 x1 y1
            odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 NONE
        }
    }
    set applied $record
}

# Trunk geometry in database units: {net rect layer x0 y0 x1 y1} and
# {net via name x y}. A wire is drawn at its layer's width around its
# centreline. Where a via stack passes a layer with no wire of its net, the
# pad is stretched along the layer to the layer's minimum area.
proc dome_cts::trunk_shapes {solution} {
    set tech [ord::get_db_tech]
    set shapes {}
    set wires [dict create]
    foreach entry [dict get $solution wires] {
        lassign $entry name layer_name x0 y0 x1 y1
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            fail "wire of $name on unknown layer $layer_name"
        }
        set half [expr {[$layer getWidth] / 2}]
        set x0 [dbu $x0]; set y0 [dbu $y0]; set x1 [dbu $x1]; set y1 [dbu $y1]
        if {$x0 != $x1 && $y0 != $y1} {
            fail "wire of $name on $layer_name is not straight"
        }
        # A stub shorter than the layer's minimum area is drawn longer, the
        # same amount at both ends.
        set dbu_per_um [[ord::get_db_block] getDbUnitsPerMicron]
        set short [expr {int(ceil([$layer getArea] * $dbu_per_um * $dbu_per_um / (2.0 * $half))) \
            - 2 * $half - abs($x1 - $x0) - abs($y1 - $y0)}]
        set grow [expr {$short > 0 ? ($short + 1) / 2 : 0}]
        set along_x [expr {$x0 != $x1 || ([$layer getDirection] eq "HORIZONTAL" && $y0 == $y1)}]
        set grow_x [expr {$along_x ? $grow : 0}]
        set grow_y [expr {$along_x ? 0 : $grow}]
        set rect [list [expr {min($x0, $x1) - $half - $grow_x}] [expr {min($y0, $y1) - $half - $grow_y}] \
            [expr {max($x0, $x1) + $half + $grow_x}] [expr {max($y0, $y1) + $half + $grow_y}]]
        lappend shapes [list $name rect $layer_name {*}$rect]
        dict lappend wires [list $name $layer_name] $rect
    }
    # Vias of a net a few nanometres apart count as one stack, with each
    # via's pads at its own place.
    set cuts [dict create]
    set places [dict create]
    foreach entry [dict get $solution vias] {
        lassign $entry name via_name x y
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} {
            fail "unknown via $via_name on net $name"
        }
        set x [dbu $x]; set y [dbu $y]
        lappend shapes [list $name via $via_name $x $y]
        set key [list $name $x $y]
        dict for {other -} $cuts {
            lassign $other other_name other_x other_y
            if {$other_name eq $name && abs($other_x - $x) <= 5 && abs($other_y - $y) <= 5} {
                set key $other
                break
            }
        }
        dict lappend cuts $key $via
        dict lappend places $key [list $via $x $y]
    }
    # Stack points of every net, so that a patch can turn across its layer
    # where another net's stack sits on the same track close by.
    set points [dict create]
    dict for {key vias} $cuts {
        lassign $key name x y
        foreach via $vias {
            dict lappend points [[$via getTopLayer] getName] [list $name $x $y]
            dict lappend points [[$via getBottomLayer] getName] [list $name $x $y]
        }
    }
    dict for {key_point vias} $cuts {
        lassign $key_point name x y
        foreach below $vias {
            foreach above $vias {
                set layer [$below getTopLayer]
                if {$layer ne [$above getBottomLayer]} {
                    continue
                }
                # A wire of the net covers the pad only if it meets the
                # minimum area on its own.
                set covered 0
                set dbu_per_um [[ord::get_db_block] getDbUnitsPerMicron]
                set min_area [expr {[$layer getArea] * $dbu_per_um * $dbu_per_um}]
                set key [list $name [$layer getName]]
                foreach rect [expr {[dict exists $wires $key] ? [dict get $wires $key] : {}}] {
                    lassign $rect a0 b0 a1 b1
                    if {$x >= $a0 && $x <= $a1 && $y >= $b0 && $y <= $b1 && double($a1 - $a0) * ($b1 - $b0) >= $min_area} {
                        set covered 1
                    }
                }
                if {$covered} {
                    continue
                }
                set half [expr {[$layer getWidth] / 2}]
                set length [expr {int(ceil($min_area / [$layer getWidth] / 2.0)) * 2}]
                set length [expr {max($length, 2 * [via_reach $below $layer], 2 * [via_reach $above $layer])}]
                set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
                # Patches on M1 to M3 stay along the layer. Turned, they are
                # wrong-way metal wider than the via below, and the engine has
                # already checked them straight against the other nets' stubs.
                set narrow [expr {[$layer getRoutingLevel] <= 3 && [$layer getWidth] < 0.025 * $dbu_per_um}]
                set neighbours [expr {$narrow ? "" : [dict get $points [$layer getName]]}]
                foreach point $neighbours {
                    lassign $point other px py
                    set along [expr {$horizontal ? abs($px - $x) : abs($py - $y)}]
                    set across [expr {$horizontal ? abs($py - $y) : abs($px - $x)}]
                    if {$other ne $name && $across < 2 * $half && $along < $length + 4 * $half} {
                        set horizontal [expr {!$horizontal}]
                        break
                    }
                }
                if {$horizontal} {
                    set rect [list [expr {$x - $length / 2}] [expr {$y - $half}] [expr {$x + $length / 2}] [expr {$y + $half}]]
                } else {
                    set rect [list [expr {$x - $half}] [expr {$y - $length / 2}] [expr {$x + $half}] [expr {$y + $length / 2}]]
                }
                # The patch covers both via pads, since a layer may allow rectangles only.
                foreach place [dict get $places $key_point] {
                    lassign $place via vx vy
                    if {$via ne $below && $via ne $above} {
                        continue
                    }
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] eq $layer} {
                            lassign $rect r0 s0 r1 s1
                            set rect [list [expr {min($r0, $vx + [$box xMin])}] [expr {min($s0, $vy + [$box yMin])}] \
                                [expr {max($r1, $vx + [$box xMax])}] [expr {max($s1, $vy + [$box yMax])}]]
                        }
                    }
                }
                lappend shapes [list $name rect [$layer getName] {*}$rect]
            }
        }
    }
    return $shapes
}

# Largest extent of a via's shapes on a layer from its centre
proc dome_cts::via_reach {via layer} {
    set reach 0
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            set reach [expr {max($reach, abs([$box xMin]), abs([$box xMax]), abs([$box yMin]), abs([$box yMax]))}]
        }
    }
    return $reach
}

proc dome_cts::trunk_swire {record_name net_name} {
    upvar 1 $record_name record
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        fail "wiring for net $net_name, which the solution does not declare"
    }
    if {[dict exists $record swires $net_name]} {
        return [dict get $record swires $net_name]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    dict set record swires $net_name $swire
    return $swire
}

proc dome_cts::move_iterm {record_name pin net} {
    upvar 1 $record_name record
    set block [ord::get_db_block]
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
        fail "the solution names pin $pin of an unknown instance"
    }
    set iterm [$inst findITerm [file tail $pin]]
    if {$iterm eq "NULL"} {
        fail "the solution names unknown pin $pin"
    }
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {![dict exists $record moved $pin]} {
        dict set record moved $pin [expr {$old eq "NULL" ? "" : [$old getName]}]
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc dome_cts::connect_supplies {inst} {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] eq $type && [$net isSpecial]} {
                $iterm connect $net
                break
            }
        }
    }
}

proc dome_cts::undo_solution {} {
    variable applied
    if {$applied eq ""} {
        return
    }
    set block [ord::get_db_block]
    dict for {name swire} [dict get $applied swires] {
        odb::dbSWire_destroy $swire
    }
    dict for {pin old} [dict get $applied moved] {
        set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
        $iterm disconnect
        if {$old ne ""} {
            $iterm connect [$block findNet $old]
        }
    }
    foreach name [dict get $applied insts] {
        odb::dbInst_destroy [$block findInst $name]
    }
    foreach name [dict get $applied nets] {
        odb::dbNet_destroy [$block findNet $name]
    }
    dict for {name spot} [dict get $applied placed] {
        lassign $spot x y orient status
        set inst [$block findInst $name]
        $inst setPlacementStatus $status
        $inst setOrient $orient
        $inst setLocation $x $y
    }
    set applied {}
}

# Change list
# Plain odb commands that rebuild the applied trunk on the start database.
# They run after the checks of dome_replay, and each cell, net, connection and
# pin stack is drawn only if the checks keep it.
proc dome_cts::write_changes {path solution views} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set inputs [dict get $views inputs]
    set items [dict get $views items]

    # Every clock mux where this run left it, placed by the engine or not
    set muxes [dict create]
    foreach name [dict get $inputs muxes] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        dict set muxes $name [list $x $y [$inst getOrient] [$inst getMaster]]
    }

    # Trunk data for the checks: nets, cells with their sites, and shapes
    set nets [dict create]
    foreach entry [dict get $solution nets] {
        lassign $entry name driver
        dict set nets $name [dict create driver $driver loads {}]
    }
    foreach entry [dict get $solution loads] {
        lassign $entry name pin
        dict with nets $name {
            lappend loads $pin
        }
    }
    set cells [dict create]
    foreach cell [dict get $solution cells] {
        lassign $cell name master x y
        set master [$db findMaster $master]
        set x [dbu $x]
        set y [dbu $y]
        dict set cells $name [dict create kind buffer box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]]
    }
    dict for {name spot} $muxes {
        lassign $spot x y - master
        dict set cells $name [dict create kind mux box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]]
    }
    set shapes [lsort -index 0 [trunk_shapes $solution]]
    set guards [stack_guards $shapes $nets [dict get $inputs reserved]]
    set wires [dict create]
    set index 0
    foreach shape $shapes {
        dict lappend wires [lindex $shape 0] [list [lindex $guards $index] {*}[lrange $shape 1 end]]
        incr index
    }

    set f [open $path w]
    puts $f "# dome-cts [package present dome_cts] change list, round [dict get $solution round]"
    puts $f "# Replay in openroad on the database it was built on, with the corner Liberty files at their paths."
    puts $f ""
    puts $f "namespace eval dome_replay {}"
    foreach name [lsort [info procs ::dome_replay::*]] {
        puts $f [list proc $name [info args $name] [info body $name]]
    }

    puts $f "\n# Checksums of the trunk's own inputs and of each partition view"
    puts $f "set dome_replay::expected \{"
    dict for {key group} $items {
        puts $f "    [list $key [dome_replay::digest $group]]"
    }
    puts $f "\}"
    puts $f "set dome_replay::inputs [list $inputs]"
    puts $f "set dome_replay::items \{"
    dict for {key group} $items {
        puts $f "    $key \{"
        dict for {item value} $group {
            puts $f "        [list $item $value]"
        }
        puts $f "    \}"
    }
    puts $f "\}"
    foreach {name value} [list nets $nets cells $cells wires $wires] {
        puts $f "set dome_replay::$name \{"
        dict for {key entry} $value {
            puts $f "    [list $key $entry]"
        }
        puts $f "\}"
    }
    puts $f "dome_replay::check"
    puts $f ""
    puts $f "set block \[ord::get_db_block\]"
    puts $f "set db \[ord::get_db\]"
    puts $f "set tech \[ord::get_db_tech\]"
    puts $f "set dbu \[\$block getDbUnitsPerMicron\]"

    puts $f "\n# Cells, FIRM being the odb name of the DEF status FIXED"
    foreach cell [dict get $solution cells] {
        lassign $cell name master x y orient
        puts $f "if {\[dome_replay::kept cell $name\]} \{"
        puts $f "    set inst \[odb::dbInst_create \$block \[\$db findMaster $master\] $name\]"
        puts $f "    \$inst setOrient $orient"
        puts $f "    \$inst setLocation [dbu $x] [dbu $y]"
        puts $f "    \$inst setPlacementStatus FIRM"
        foreach {type} {POWER GROUND} {
            puts $f "    foreach iterm \[\$inst getITerms\] { if {\[\[\$iterm getMTerm\] getSigType\] eq \"$type\"} { foreach net \[\$block getNets\] { if {\[\$net getSigType\] eq \"$type\" && \[\$net isSpecial\]} { \$iterm connect \$net; break } } } }"
        }
        puts $f "\}"
    }

    if {[dict size $muxes] > 0} {
        puts $f "\n# Clock muxes on the sites of this run, fixed like the trunk buffers"
    }
    dict for {name spot} $muxes {
        lassign $spot x y orient
        puts $f "if {\[dome_replay::kept cell $name\]} \{"
        puts $f "    set inst \[\$block findInst $name\]"
        puts $f "    \$inst setPlacementStatus PLACED"
        puts $f "    \$inst setOrient $orient"
        puts $f "    \$inst setLocation $x $y"
        puts $f "    \$inst setPlacementStatus FIRM"
        puts $f "\}"
    }

    puts $f "\n# Nets and connections"
    foreach entry [dict get $solution nets] {
        lassign $entry name driver
        puts $f "if {\[dome_replay::kept net $name\]} \{"
        puts $f "    set net \[\$block findNet $name\]"
        puts $f "    if {\$net eq \"NULL\"} { set net \[odb::dbNet_create \$block $name\]; \$net setSigType CLOCK }"
        if {[string first / $driver] >= 0} {
            puts $f "    set iterm \[\[\$block findInst [file dirname $driver]\] findITerm [file tail $driver]\]"
            puts $f "    if {\[\$iterm getNet\] ne \"NULL\"} { \$iterm disconnect }"
            puts $f "    \$iterm connect \$net"
        }
        puts $f "\}"
    }
    foreach entry [dict get $solution loads] {
        lassign $entry name pin
        puts $f "if {\[dome_replay::kept pins $pin\]} \{"
        puts $f "    set iterm \[\[\$block findInst [file dirname $pin]\] findITerm [file tail $pin]\]"
        puts $f "    if {\[\$iterm getNet\] ne \"NULL\"} { \$iterm disconnect }"
        puts $f "    \$iterm connect \[\$block findNet $name\]"
        puts $f "\}"
    }

    puts $f "\n# Wiring, as special wires so that the router keeps it"
    dict for {name entries} $wires {
        puts $f "if {\[dome_replay::kept net $name\]} \{"
        puts $f "    set swire \[odb::dbSWire_create \[\$block findNet $name\] ROUTED\]"
        set open ""
        foreach entry $entries {
            set pins [lindex $entry 0]
            if {$pins ne $open} {
                if {$open ne ""} {
                    puts $f "    \}"
                }
                if {$pins ne ""} {
                    puts $f "    if {\[dome_replay::kept pins [list $pins]\]} \{"
                }
                set open $pins
            }
            set indent [expr {$pins eq "" ? "    " : "        "}]
            if {[lindex $entry 1] eq "via"} {
                lassign $entry - - via_name x y
                puts $f "${indent}odb::dbSBox_create \$swire \[\$tech findVia $via_name\] $x $y NONE"
            } else {
                lassign $entry - - layer_name x0 y0 x1 y1
                puts $f "${indent}odb::dbSBox_create \$swire \[\$tech findLayer $layer_name\] $x0 $y0 $x1 $y1 NONE"
            }
        }
        if {$open ne ""} {
            puts $f "    \}"
        }
        puts $f "\}"
    }

    puts $f "\n# Trunk, for the flow steps that follow"
    set buffers [lmap cell [dict get $solution cells] { lindex $cell 0 }]
    puts $f "set dome_trunk_cells \[lmap name [list [concat $buffers [dict keys $muxes]]] { expr {\[dome_replay::kept cell \$name\] ? \$name : \[continue\]} }\]"
    puts $f "set dome_trunk_nets \[lmap name [list [dict keys $nets]] { expr {\[dome_replay::kept net \$name\] ? \$name : \[continue\]} }\]"
    puts $f "foreach name \$dome_trunk_nets { odb::dbBoolProperty_create \[\$block findNet \$name\] dome_trunk 1 }"
    puts $f "set dome_replay::count \[llength \[lmap name [list $buffers] { expr {\[dome_replay::kept cell \$name\] ? \$name : \[continue\]} }\]\]"
    puts $f "puts \"dome-cts change list: \$dome_replay::count cells, \[llength \$dome_trunk_nets\] nets replayed\""
    close $f
}

# Pins whose stack holds each shape, in the order of the shapes. A load's
# stack is every shape below the reserved layers that reaches its pin through
# other such shapes, less the driver's own stack. Shapes on the reserved
# layers belong to the whole net and get no pin.
proc dome_cts::stack_guards {shapes nets reserved} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set boxes {}
    set low {}
    foreach shape $shapes {
        set parts {}
        if {[lindex $shape 1] eq "via"} {
            lassign $shape - - via_name x y
            set via [$tech findVia $via_name]
            foreach box [$via getBoxes] {
                lappend parts [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            lappend low [expr {[[$via getBottomLayer] getName] ni $reserved}]
        } else {
            lassign $shape - - layer_name x0 y0 x1 y1
            lappend parts [list $layer_name $x0 $y0 $x1 $y1]
            lappend low [expr {$layer_name ni $reserved}]
        }
        lappend boxes $parts
    }

    set guards [lrepeat [llength $shapes] {}]
    dict for {name entry} $nets {
        set members {}
        for {set i 0} {$i < [llength $shapes]} {incr i} {
            if {[lindex $shapes $i 0] eq $name && [lindex $low $i]} {
                lappend members $i
            }
        }
        set driver [dict get $entry driver]
        set root [stack_of [pin_box $driver] $members $boxes]
        foreach pin [dict get $entry loads] {
            foreach i [stack_of [pin_box $pin] $members $boxes] {
                if {$i ni $root} {
                    lset guards $i [concat [lindex $guards $i] [list $pin]]
                }
            }
        }
    }
    return $guards
}

proc dome_cts::pin_box {pin} {
    set block [ord::get_db_block]
    if {[string first / $pin] < 0} {
        set box [[$block findBTerm $pin] getBBox]
    } else {
        set box [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getBBox]
    }
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Shapes of members that touch the pin's box, and every member touching
# those on a layer they share
proc dome_cts::stack_of {box members boxes} {
    lassign $box px0 py0 px1 py1
    set stack {}
    foreach i $members {
        foreach part [lindex $boxes $i] {
            lassign $part - x0 y0 x1 y1
            if {$x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
                lappend stack $i
                break
            }
        }
    }
    set queue $stack
    while {$queue ne ""} {
        set queue [lassign $queue i]
        foreach j $members {
            if {$j in $stack} {
                continue
            }
            set touch 0
            foreach a [lindex $boxes $i] {
                foreach b [lindex $boxes $j] {
                    lassign $a layer ax0 ay0 ax1 ay1
                    lassign $b other bx0 by0 bx1 by1
                    if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                        set touch 1
                    }
                }
            }
            if {$touch} {
                lappend stack $j
                lappend queue $j
            }
        }
    }
    return $stack
}

# Clock muxes and the loads that set the targets, appended to the report
proc dome_cts::write_mux_table {path solution facts} {
    set starts [dict get $facts mux_starts]
    set latest [dict get $solution latest]
    if {[dict size $starts] == 0 && $latest eq ""} {
        return
    }
    set f [open $path a]
    if {[dict size $starts] > 0} {
        puts $f "\nClock muxes, lower-left corner in um\n"
        puts $f [format "%-16s %-24s %s" mux start placed]
        dict for {name start} $starts {
            if {[dict exists $solution place $name]} {
                set placed [join [dict get $solution place $name]]
            } elseif {[dict exists $facts muxfree $name]} {
                set placed "not moved, the engine found no better site"
            } else {
                set placed "not moved, kept in place"
            }
            puts $f [format "%-16s %-24s %s" $name [join $start] $placed]
        }
    }
    if {$latest ne ""} {
        puts $f "\nLoad that sets each clock's target, with the latency behind its tap (ps, insertion included)\n"
        puts $f [format "%-10s %-8s %-24s %s" clock corner load latency]
        foreach record $latest {
            lassign $record clock load corner latency
            puts $f [format "%-10s %-8s %-24s %.2f" $clock $corner $load $latency]
        }
    }
    close $f
}
