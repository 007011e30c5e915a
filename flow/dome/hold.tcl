# Trunk nets made special, so that routing keeps their wires as drawn

source [file join [file dirname [info script]] trunk.tcl]

read_db $::env(DOME_IN)
hold_trunk
puts "dome: [llength [trunk_nets]] trunk nets held"

# Keep-outs around the trunk
# The tool's loop extracts the trunk without signal wiring, so signal routing
# is kept away from it where the coupling is largest. Along every drawn M7
# and M8 wire:
#
#   own layer        3 M7 or 4 M8 tracks either side, so that the nearest
#                    signal lies beyond the 0.24 um (M7) and 0.32 um (M8)
#                    over which the extraction rules couple two wires
#   two layers down  4 tracks either side, M5 only outside 2 um of a
#                    partition, whose data pins on M5 need the tracks there
#
# A band one layer down near partition edges cost the links between routers
# on the reduced arrangement most of 10 ps of setup (runs/growth_trace.md).
# The splice removes these obstructions with the keep-free ones.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set margin 2000
set grown {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend grown [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

# Pieces of the interval lo..hi along a band across cross_lo..cross_hi that
# lie outside every box
proc outside {boxes vertical cross_lo cross_hi lo hi} {
    set pieces [list [list $lo $hi]]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$vertical} {
            set a0 $x0; set a1 $x1; set b0 $y0; set b1 $y1
        } else {
            set a0 $y0; set a1 $y1; set b0 $x0; set b1 $x1
        }
        if {$a1 <= $cross_lo || $a0 >= $cross_hi} {
            continue
        }
        set next {}
        foreach piece $pieces {
            lassign $piece p0 p1
            if {$b1 <= $p0 || $b0 >= $p1} {
                lappend next $piece
                continue
            }
            if {$b0 > $p0} {
                lappend next [list $p0 $b0]
            }
            if {$b1 < $p1} {
                lappend next [list $b1 $p1]
            }
        }
        set pieces $next
    }
    return $pieces
}

# One band of half-width half on layer, along the wire's centre line
proc band {layer vertical centre half pieces} {
    foreach piece $pieces {
        lassign $piece lo hi
        if {$vertical} {
            odb::dbObstruction_create $::block $layer [expr {$centre - $half}] $lo [expr {$centre + $half}] $hi
        } else {
            odb::dbObstruction_create $::block $layer $lo [expr {$centre - $half}] $hi [expr {$centre + $half}]
        }
    }
    return [llength $pieces]
}

proc half_width {layer tracks} {
    return [expr {$tracks * [$layer getPitch] + [$layer getWidth] / 2}]
}

set beside {M7 3 M8 4}
set counts {same 0 below 0}
foreach net [trunk_nets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [$sbox getTechLayer]
            set name [$layer getName]
            if {$name ni {M7 M8}} {
                continue
            }
            set vertical [expr {$name eq "M7"}]
            if {$vertical} {
                set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set lo [$sbox yMin]; set hi [$sbox yMax]
            } else {
                set centre [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                set lo [$sbox xMin]; set hi [$sbox xMax]
            }

            # own layer, past the wire's ends as well
            set half [half_width $layer [dict get $beside $name]]
            dict incr counts same [band $layer $vertical $centre $half [list [list [expr {$lo - $half}] [expr {$hi + $half}]]]]

            # two layers down
            set below [$tech findLayer [expr {$vertical ? "M5" : "M6"}]]
            set half [half_width $below 4]
            set pieces [expr {$vertical ? [outside $grown 1 [expr {$centre - $half}] [expr {$centre + $half}] $lo $hi] : [list [list $lo $hi]]}]
            dict incr counts below [band $below $vertical $centre $half $pieces]

        }
    }
}
puts "dome: trunk wires kept clear on their own layer in [dict get $counts same] pieces and two layers down in [dict get $counts below]"
write_db $::env(DOME_OUT)
