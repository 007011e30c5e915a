# Incremental runs: the base trunk's replay, its muxes and the report section

namespace eval dome_cts {}

# Output folder of the run that drew the base trunk, and its kept round
proc dome_cts::base_folder {dir} {
    set dir [file normalize $dir]
    foreach name {problem.txt runtime.txt changes.tcl report.txt} {
        if {![file readable $dir/$name]} {
            fail "-incremental $dir: cannot read $name"
        }
    }
    set f [open $dir/runtime.txt]
    set text [string trim [read $f]]
    close $f
    if {![regexp {, round ([0-9]+) kept$} $text -> kept]} {
        fail "-incremental $dir: runtime.txt names no kept round ('$text')"
    }
    set solution $dir/solution.$kept.txt
    if {![file readable $solution]} {
        fail "-incremental $dir: cannot read solution.$kept.txt of the kept round"
    }
    return [dict create dir $dir kept $kept problem $dir/problem.txt solution $solution \
        changes $dir/changes.tcl report $dir/report.txt]
}

# The base change list on a scratch copy of the database, in a process of
# its own. A replay error stops the run with the list's own message. Returns
# the released records and each kept mux's site as the list left it.
proc dome_cts::replay_base {base db_path scratch} {
    set script $scratch/replay.tcl
    set f [open $script w]
    puts $f [string map [list @DB@ [list $db_path] @CHANGES@ [list [dict get $base changes]] @SCRATCH@ [list $scratch]] {
read_db @DB@
source @CHANGES@
set block [ord::get_db_block]
set f [open [file join @SCRATCH@ released.txt] w]
foreach record [dome_replay::released_records] {
    puts $f $record
}
close $f
set f [open [file join @SCRATCH@ muxes.txt] w]
dict for {name entry} $dome_replay::cells {
    if {[dict get $entry kind] eq "mux" && [dome_replay::kept cell $name]} {
        set inst [$block findInst $name]
        puts $f "$name [$inst getLocation] [$inst getOrient]"
    }
}
close $f
}]
    close $f

    set log $scratch/replay.log
    if {[catch {exec openroad -no_init -no_splash -exit $script >& $log}] || ![file exists $scratch/muxes.txt]} {
        set f [open $log]
        set lines [split [read $f] "\n"]
        close $f
        set found [lsearch -inline -regexp $lines {dome-cts change list: .*nothing was replayed}]
        if {$found ne ""} {
            regsub {^.*(dome-cts change list: )} $found {\1} found
            fail "the base trunk does not replay: $found"
        }
        fail "the replay of [dict get $base changes] failed:\n[join [lrange $lines end-5 end] "\n"]"
    }

    set result [dict create released {} muxes {}]
    foreach {key file} {released released.txt muxes muxes.txt} {
        set f [open $scratch/$file]
        foreach line [split [read $f] "\n"] {
            if {$line ne ""} {
                dict lappend result $key $line
            }
        }
        close $f
    }
    return $result
}

# Each kept mux on the base trunk's site, its placement status as before.
# Returns the muxes that moved.
proc dome_cts::move_base_muxes {muxes} {
    set block [ord::get_db_block]
    set moved {}
    foreach line $muxes {
        lassign $line name x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "the base trunk's clock mux $name is not in the database"
        }
        lassign [$inst getLocation] old_x old_y
        if {$old_x == $x && $old_y == $y && [$inst getOrient] eq $orient} {
            continue
        }
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        lappend moved [list $name [um $old_x] [um $old_y] [um $x] [um $y] $orient]
    }
    return $moved
}

# Rows of a report's first table: pin mode corner -> latency
proc dome_cts::report_latencies {path} {
    set f [open $path]
    set lines [split [read $f] "\n"]
    close $f
    set latencies [dict create]
    set table 0
    foreach line $lines {
        if {!$table} {
            set table [regexp {^pin +mode +corner +clock +latency} $line]
            continue
        }
        if {[string trim $line] eq ""} {
            break
        }
        lassign $line pin mode corner clock latency
        if {![string is double -strict $latency]} {
            fail "$path: unreadable report row '$line'"
        }
        dict set latencies [list $pin $mode $corner] $latency
    }
    if {[dict size $latencies] == 0} {
        fail "$path has no latency rows"
    }
    return $latencies
}

# Incremental section of the report
proc dome_cts::write_incremental {path base solution measured released moved} {
    set f [open $path a]
    puts $f "\nIncremental run on the trunk of round [dict get $base kept] of [dict get $base dir]"
    if {[dict get $solution base] ne ""} {
        puts $f "base trunk: round [lindex [dict get $solution base] 0], rule [lrange [dict get $solution base] 1 end]"
    }
    foreach entry $moved {
        lassign $entry name old_x old_y x y orient
        puts $f "clock mux $name moved from $old_x $old_y to the base trunk's site $x $y $orient"
    }
    set counts [dict create]
    foreach record $released {
        dict incr counts [lindex $record 0]
    }
    puts $f [format "released by the replay: %d sinks, %d nets, %d cells (released.txt)" \
        {*}[lmap kind {sink net cell} { expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0} }]]

    # Trunk against the base, by action
    set kept [dict create sink 0 cell 0 net 0]
    set rows {}
    foreach record [dict get $solution delta] {
        lassign $record object action name base_name
        if {$action eq "kept"} {
            dict incr kept $object
            continue
        }
        lappend rows [list $action $object $name $base_name [join [lrange $record 4 end]]]
    }
    puts $f "\nTrunk against the base, every object not kept\n"
    puts $f [format "%-9s %-5s %-24s %-24s %s" action kind name "base name" cause]
    if {$rows eq ""} {
        puts $f "(none)"
    }
    foreach action {added changed released removed} {
        foreach row [lsort -index 2 [lsearch -all -inline -index 0 $rows $action]] {
            lassign $row action object name base_name cause
            puts $f [format "%-9s %-5s %-24s %-24s %s" $action $object $name $base_name [expr {$cause eq "" ? "-" : $cause}]]
        }
    }
    puts $f "kept: [dict get $kept cell] cells, [dict get $kept net] nets, [dict get $kept sink] sinks"

    lassign [dict get $solution incremental] cells_kept base_cells wire_kept base_wire untouched sinks
    puts $f [format "\nKept of the base: %s of %s buffers, %.1f of %.1f um of wire, %s of %s sinks untouched" \
        $cells_kept $base_cells $wire_kept $base_wire $untouched $sinks]

    if {[dict get $solution shift] ne ""} {
        puts $f "\nMoved targets, the engine's shift of the kept sinks (ps)\n"
        puts $f [format "%-10s %-6s %-6s %8s  %s" clock mode corner shift cause]
        foreach record [dict get $solution shift] {
            lassign $record clock mode corner shift
            puts $f [format "%-10s %-6s %-6s %8.2f  %s" $clock $mode $corner $shift [join [lrange $record 4 end]]]
        }
    }

    # Kept sinks against the base report
    set before [report_latencies [dict get $base report]]
    set kept_sinks [lmap record [dict get $solution delta] {
        expr {[lindex $record 0] eq "sink" && [lindex $record 1] eq "kept" ? [lindex $record 2] : [continue]}
    }]
    puts $f "\nLatency of each kept sink against the base report (ps)\n"
    puts $f [format "%-28s %-6s %-6s %9s %9s %8s" pin mode corner base now shift]
    set extremes [dict create]
    dict for {mode by_corner} $measured {
        dict for {corner by_sink} $by_corner {
            foreach sink [lsort $kept_sinks] {
                if {![dict exists $by_sink $sink]} {
                    continue
                }
                set now [dict get $by_sink $sink latency]
                if {![dict exists $before [list $sink $mode $corner]]} {
                    puts $f [format "%-28s %-6s %-6s %9s %9.1f %8s" $sink $mode $corner - $now "not in base"]
                    continue
                }
                set was [dict get $before [list $sink $mode $corner]]
                set shift [expr {$now - $was}]
                puts $f [format "%-28s %-6s %-6s %9.1f %9.1f %8.1f" $sink $mode $corner $was $now $shift]
                set key "$mode $corner"
                if {![dict exists $extremes $key]} {
                    dict set extremes $key [list $shift $shift]
                }
                lassign [dict get $extremes $key] low high
                dict set extremes $key [list [expr {min($low, $shift)}] [expr {max($high, $shift)}]]
            }
        }
    }
    dict for {key range} $extremes {
        puts $f [format "  %-12s shift %.1f to %.1f ps" $key {*}$range]
    }
    close $f
}
