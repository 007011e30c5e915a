# Checksums of the views a trunk is built on, and the checks of its replay

namespace eval dome_cts {}

# Every procedure of dome_replay is copied into each change list, so it uses
# nothing but odb and the shell's sha256sum.
namespace eval dome_replay {
    variable inputs {}
    variable expected {}
    variable items {}
    variable nets {}
    variable cells {}
    variable wires {}
    variable released {}
}

# Inputs of the checksums
# The clock ports and muxes are the ones the traced clock network passes.
proc dome_cts::change_inputs {options facts} {
    set liberty [dict create]
    set models [dict create]
    dict for {corner info} [dict get $facts corners] {
        dict set liberty $corner [dict get $info liberty]
        dict for {master file} [dict get $info models] {
            dict set models $master $corner $file
        }
    }
    set block [ord::get_db_block]
    set ports {}
    foreach name [dict get $facts network nets] {
        foreach bterm [[$block findNet $name] getBTerms] {
            lappend ports [$bterm getName]
        }
    }
    return [dict create tracks [dict get $options tracks] reserved [dict keys [dict get $facts tracks]] \
        buffers [dict get $options buffers] liberty $liberty models $models ports [lsort -unique $ports] \
        muxes [lsort [dict keys [dict get $facts network muxes]]]]
}

proc dome_cts::view_checksums {inputs} {
    return [dict create inputs $inputs items [dome_replay::checksums $inputs]]
}

proc dome_replay::file_sum {path} {
    if {![file readable $path]} {
        return missing
    }
    return [lindex [exec sha256sum $path] 0]
}

proc dome_replay::text_sum {lines} {
    return [lindex [exec sha256sum << [join $lines "\n"]] 0]
}

# Size, pin shapes and obstructions of a master
proc dome_replay::master_text {master} {
    set lines [list "size [$master getWidth] [$master getHeight]"]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                lappend lines "pin [$mterm getName] [$mterm getIoType] [expr {$layer eq "NULL" ? "-" : [$layer getName]}] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
    }
    foreach shape [$master getObstructions] {
        set layer [$shape getTechLayer]
        lappend lines "obs [expr {$layer eq "NULL" ? "-" : [$layer getName]}] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
    return $lines
}

# The checksum of a group of items does not depend on their order, since a
# rebuilt database may list its rows or grids in another one.
proc dome_replay::digest {items} {
    return [text_sum [lsort [lmap {key value} $items { list $key $value }]]]
}

# Items of the trunk's own inputs, and the parts of each partition view
proc dome_replay::checksums {inputs} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set trunk [dict create]

    # Die, rows and track grid
    set die [$block getDieArea]
    dict set trunk die "[$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    foreach row [$block getRows] {
        dict set trunk "row [$row getName]" "[[$row getSite] getName] [$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing]"
    }
    foreach grid [$block getTrackGrids] {
        set patterns {}
        for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
            lappend patterns "x [$grid getGridPatternX $i]"
        }
        for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
            lappend patterns "y [$grid getGridPatternY $i]"
        }
        dict set trunk "grid [[$grid getTechLayer] getName]" [join $patterns ", "]
    }

    # Partitions and other blocks, clock muxes and clock ports
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set trunk "inst [$inst getName]" "[$master getName] [$inst getLocation] [$inst getOrient]"
        }
    }
    foreach name [dict get $inputs muxes] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            dict set trunk "cell $name" missing
            continue
        }
        # The list puts every mux back on its own site, so only the master
        # counts here. A site taken by a placed cell releases the mux.
        dict set trunk "cell $name" [[$inst getMaster] getName]
    }
    foreach name [dict get $inputs ports] {
        set bterm [$block findBTerm $name]
        set shapes {}
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
        dict set trunk "port $name" [expr {$shapes eq "" ? "missing" : [join [lsort $shapes] ", "]}]
    }

    # Reserved tracks, buffer masters and corner libraries
    dict set trunk tracks [file_sum [dict get $inputs tracks]]
    set buffers {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[string match [dict get $inputs buffers] [$master getName]]} {
                lappend buffers [$master getName]
            }
        }
    }
    dict set trunk buffers [lsort $buffers]
    foreach name [lsort $buffers] {
        dict set trunk "buffer $name" [text_sum [master_text [$db findMaster $name]]]
    }
    dict for {corner files} [dict get $inputs liberty] {
        foreach path $files {
            dict set trunk "liberty $corner $path" [file_sum $path]
        }
    }
    set sums [dict create trunk $trunk]

    # Partition views: abstract and timing model at each corner
    dict for {name corners} [dict get $inputs models] {
        set master [$db findMaster $name]
        set view [dict create abstract [expr {$master eq "NULL" ? "missing" : [text_sum [master_text $master]]}]]
        dict for {corner path} $corners {
            dict set view "model $corner" [file_sum $path]
        }
        dict set sums view:$name $view
    }
    return $sums
}

# First item that differs between two groups, as a phrase
proc dome_replay::first_change {expected found} {
    dict for {key value} $expected {
        if {![dict exists $found $key]} {
            return "$key is gone"
        }
        set now [dict get $found $key]
        if {$now eq $value} {
            continue
        }
        if {$now eq "missing"} {
            return "$key is missing"
        }
        if {[regexp {^[0-9a-f]{64}$} $value]} {
            return "$key changed"
        }
        # Lists of names, such as the buffer masters
        if {[llength $value] > 4} {
            set gained [lmap name $now { expr {$name in $value ? [continue] : $name} }]
            set lost [lmap name $value { expr {$name in $now ? [continue] : $name} }]
            set parts {}
            if {$gained ne ""} {
                lappend parts "gained [join $gained {, }]"
            }
            if {$lost ne ""} {
                lappend parts "lost [join $lost {, }]"
            }
            return "$key [join $parts { and }]"
        }
        return "$key was '$value', now '$now'"
    }
    foreach key [dict keys $found] {
        if {![dict exists $expected $key]} {
            return "$key is new"
        }
    }
    return ""
}

proc dome_replay::overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Box of a master's shape on a placed instance (N, FS, FN and S)
proc dome_replay::placed_box {inst shape} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
    switch [$inst getOrient] {
        MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
        MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
        R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
        default { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    }
}

# Sinks below a net, through the trunk's cells and the muxes it passes
proc dome_replay::sinks_below {net} {
    variable nets
    variable below
    variable drivers
    if {[dict exists $below $net]} {
        return [dict get $below $net]
    }
    dict set below $net {}
    set sinks {}
    foreach pin [dict get $nets $net loads] {
        set inst [file dirname $pin]
        if {[dict exists $drivers $inst]} {
            foreach next [dict get $drivers $inst] {
                lappend sinks {*}[sinks_below $next]
            }
        } else {
            lappend sinks $pin
        }
    }
    set sinks [lsort -unique $sinks]
    dict set below $net $sinks
    return $sinks
}

proc dome_replay::cell_nets {cell} {
    variable drivers
    return [expr {[dict exists $drivers $cell] ? [dict get $drivers $cell] : ""}]
}

proc dome_replay::release_sinks {sinks cause} {
    variable released
    foreach sink $sinks {
        if {![dict exists $released "sink $sink"]} {
            dict set released "sink $sink" $cause
        }
    }
}

# A load pin is kept with its cell and its net
proc dome_replay::pin_kept {pin} {
    variable released
    variable load_nets
    if {[dict exists $released "sink $pin"] || [dict exists $released "cell [file dirname $pin]"]} {
        return 0
    }
    return [expr {![dict exists $load_nets $pin] || ![dict exists $released "net [dict get $load_nets $pin]"]}]
}

# Whether a cell, a net or any of a list of pins is replayed
proc dome_replay::kept {kind name} {
    variable released
    if {$kind eq "pins"} {
        foreach pin $name {
            if {[pin_kept $pin]} {
                return 1
            }
        }
        return 0
    }
    return [expr {![dict exists $released "$kind $name"]}]
}

# Nets and cells that serve only released sinks
proc dome_replay::settle {} {
    variable nets
    variable cells
    variable released
    dict for {name entry} $nets {
        set sinks [sinks_below $name]
        set gone [lmap sink $sinks { expr {[dict exists $released "sink $sink"] ? $sink : [continue]} }]
        if {$sinks ne "" && [llength $gone] == [llength $sinks] && ![dict exists $released "net $name"]} {
            dict set released "net $name" "serves only released sinks"
        }
    }
    dict for {name entry} $cells {
        set driven [cell_nets $name]
        set gone [lmap net $driven { expr {[dict exists $released "net $net"] ? $net : [continue]} }]
        if {$driven ne "" && [llength $gone] == [llength $driven] && ![dict exists $released "cell $name"]} {
            dict set released "cell $name" "serves only released sinks"
        }
    }
}

# Checks before the replay
# A changed trunk input stops it. A changed partition view releases the
# view's sinks, and a kept cell whose site is taken or a kept wire that
# crosses an obstruction releases its branch. Nets and cells that serve only
# released sinks are released with them.
proc dome_replay::check {} {
    variable inputs
    variable expected
    variable items
    variable nets
    variable cells
    variable wires
    variable released
    variable below
    variable drivers
    variable load_nets
    set released [dict create]
    set below [dict create]
    set drivers [dict create]
    set load_nets [dict create]
    dict for {name entry} $nets {
        dict lappend drivers [file dirname [dict get $entry driver]] $name
        foreach pin [dict get $entry loads] {
            dict set load_nets $pin $name
        }
    }
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set found [checksums $inputs]

    if {[digest [dict get $found trunk]] ne [dict get $expected trunk]} {
        set change [first_change [dict get $items trunk] [dict get $found trunk]]
        error "dome-cts change list: a trunk input changed since it was built: [expr {$change eq "" ? "trunk" : $change}]; nothing was replayed"
    }
    dict for {name entry} $cells {
        if {[dict get $entry kind] eq "buffer" && [$block findInst $name] ne "NULL"} {
            error "dome-cts change list: the database already holds trunk cell $name; nothing was replayed"
        }
    }

    # Changed partition views
    set changed [dict create]
    dict for {key sum} $expected {
        if {$key ne "trunk" && [digest [dict get $found $key]] ne $sum} {
            dict set changed [string range $key 5 end] [first_change [dict get $items $key] [dict get $found $key]]
        }
    }
    dict for {name entry} $nets {
        foreach pin [dict get $entry loads] {
            set inst [$block findInst [file dirname $pin]]
            if {$inst ne "NULL" && [dict exists $changed [[$inst getMaster] getName]]} {
                set master [[$inst getMaster] getName]
                release_sinks [list $pin] "view $master changed: [dict get $changed $master]"
            }
        }
    }

    # Kept sites taken by placed cells or placement blockages
    set bin [expr {20 * [$block getDbUnitsPerMicron]}]
    set bins [dict create]
    set blocked [dict create]
    dict for {name entry} $cells {
        lassign [dict get $entry box] x0 y0 x1 y1
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
            for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
                dict lappend bins "$i $j" $name
            }
        }
    }
    set takers {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![dict exists $cells [$inst getName]]} {
            set box [$inst getBBox]
            lappend takers [list "placed cell [$inst getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend takers [list "placement blockage" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    foreach taker $takers {
        lassign $taker what box
        lassign $box x0 y0 x1 y1
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
            for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
                if {![dict exists $bins "$i $j"]} {
                    continue
                }
                foreach name [dict get $bins "$i $j"] {
                    if {![dict exists $blocked "cell $name"] && [overlap $box [dict get $cells $name box]]} {
                        dict set blocked "cell $name" "site taken by $what"
                    }
                }
            }
        }
    }
    dict for {key cause} $blocked {
        set name [lindex $key 1]
        dict set released $key $cause
        foreach net [cell_nets $name] {
            release_sinks [sinks_below $net] "below cell $name, $cause"
        }

        # A mux off its site leaves every net on its pins without a landing
        if {[dict get $cells $name kind] eq "mux"} {
            dict for {net entry} $nets {
                set pins [concat [list [dict get $entry driver]] [dict get $entry loads]]
                if {[lsearch -glob $pins $name/*] >= 0 && ![dict exists $released "net $net"]} {
                    dict set released "net $net" "on mux $name, $cause"
                    release_sinks [sinks_below $net] "below mux $name, $cause"
                }
            }
        }
    }
    settle

    # Kept wires across routing obstructions and the changed views' shapes
    set obstacles [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict lappend obstacles [[$box getTechLayer] getName] \
            [list "routing obstruction" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![dict exists $changed [$master getName]]} {
            continue
        }
        foreach shape [$master getObstructions] {
            if {[$shape getTechLayer] ne "NULL"} {
                dict lappend obstacles [[$shape getTechLayer] getName] \
                    [list "obstruction of [$inst getName]" [placed_box $inst $shape]]
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] ne "NULL"} {
                        dict lappend obstacles [[$shape getTechLayer] getName] \
                            [list "pin [$inst getName]/[$mterm getName]" [placed_box $inst $shape]]
                    }
                }
            }
        }
    }
    dict for {net shapes} $wires {
        set own [dict get $nets $net loads]
        foreach shape $shapes {
            lassign $shape pins kind
            if {[dict exists $released "net $net"] || ($pins ne "" && ![kept pins $pins])} {
                continue
            }
            set boxes {}
            if {$kind eq "rect"} {
                lassign $shape - - layer x0 y0 x1 y1
                lappend boxes [list $layer $x0 $y0 $x1 $y1]
            } else {
                lassign $shape - - via x y
                foreach box [[$tech findVia $via] getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            }
            foreach box $boxes {
                set layer [lindex $box 0]
                if {![dict exists $obstacles $layer]} {
                    continue
                }
                foreach obstacle [dict get $obstacles $layer] {
                    lassign $obstacle what area
                    if {[string match "pin *" $what] && [string range $what 4 end] in $own} {
                        continue
                    }
                    if {[overlap [lrange $box 1 4] $area]} {
                        dict set released "net $net" "wire on $layer crosses $what"
                        release_sinks [sinks_below $net] "below net $net, wire on $layer crosses $what"
                        break
                    }
                }
                if {[dict exists $released "net $net"]} {
                    break
                }
            }
        }
    }
    settle

    if {[dict size $released] > 0} {
        set counts [lmap kind {sink net cell} { llength [lsearch -all [dict keys $released] "$kind *"] }]
        puts "dome-cts change list: released [lindex $counts 0] sinks, [lindex $counts 1] nets and [lindex $counts 2] cells"
    }
}

# Released sinks, nets and cells, one record a line with its cause
proc dome_replay::released_records {} {
    variable released
    set records {}
    foreach kind {sink net cell} {
        dict for {key cause} $released {
            if {[lindex $key 0] eq $kind} {
                lappend records "$key $cause"
            }
        }
    }
    return $records
}
