# dome-cts front end, sourced in openroad

package provide dome_cts 2.0

namespace eval dome_cts {
    variable home [file dirname [file normalize [info script]]]
    variable usage {usage: dome_cts::run -tracks FILE -sdc MODE=FILE... -corner NAME=SCRIPT... -rc SCRIPT -out DIR [options]

  -db FILE           top database (default: the one already loaded)
  -sdc MODE=FILE     constraints of a mode, read with DOME_MODE=MODE; once per mode
  -corner NAME=FILE  script that reads the Liberty of a corner, run with
                     DOME_CORNER=NAME; once per corner
  -rc FILE           script that sets the layer RC (set_layer_rc)
  -rules FILE        OpenRCX extraction rules (default: the platform's
                     rcx_patterns.rules under FLOW_HOME)
  -context FILE      script sourced before each extraction of the trunk, to
                     add shapes beneath it to the database
  -tracks FILE       reserved-track file
  -out DIR           output folder
  -engine FILE       dome-engine executable (default build/engine/dome-engine)
  -buffers PATTERN   masters the trunk may use (default BUFx*_ASAP7_75t_R)
  -slew PS           slew limit on trunk nets (default 60)
  -cap FF            capacitance limit on trunk nets (default none)
  -spread PS         closed-loop stop spread per clock, mode and corner (default 4)
  -rounds N          closed-loop rounds at most (default 8)
  -jobs N            timer passes run side by side (default 4)
  -solution FILE     apply this solution (and the .spef beside it, if any)
                     in place of running the engine, for one round
  -keep_mux          leave every clock mux where it is (by default the
                     engine places it)
  -incremental DIR   keep the trunk of the run whose output folder is DIR and
                     rebuild only what the changed views release
  -problem-only      stop after writing the problem file
  -version           print the version and stop}
}

foreach part {database checksum solution timing incremental} {
    source [file join $dome_cts::home $part.tcl]
}

proc dome_cts::parse_options {arguments} {
    variable usage
    variable home
    set options [dict create db "" sdc {} corners {} rc "" tracks "" out "" \
        engine [file join [file dirname $home] build engine dome-engine] buffers BUFx*_ASAP7_75t_R \
        slew 60 cap "" spread 4 rounds 8 jobs 4 problem_only 0 keep_mux 0 solution "" context "" incremental "" \
        rules [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules" : ""}]]
    while {$arguments ne ""} {
        set arguments [lassign $arguments key]
        if {$key eq "-problem-only"} {
            dict set options problem_only 1
            continue
        }
        if {$key eq "-keep_mux"} {
            dict set options keep_mux 1
            continue
        }
        if {$key eq "-version"} {
            puts "dome-cts [package present dome_cts]"
            return ""
        }
        if {$key eq "-help"} {
            puts $usage
            return ""
        }
        if {$arguments eq ""} {
            fail "option $key needs a value\n$usage"
        }
        set arguments [lassign $arguments value]
        switch -- $key {
            -db - -rc - -tracks - -out - -engine - -buffers - -slew - -cap - -spread - -rounds - -jobs - -solution - -rules - -context - -incremental {
                dict set options [string range $key 1 end] $value
            }
            -sdc - -corner {
                if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $value -> name file]} {
                    fail "$key wants NAME=FILE, found '$value'"
                }
                set list [expr {$key eq "-sdc" ? "sdc" : "corners"}]
                if {[dict exists [dict get $options $list] $name]} {
                    fail "$key $name is given twice"
                }
                dict set options $list $name [file normalize $file]
            }
            default {
                fail "unknown option $key\n$usage"
            }
        }
    }
    foreach key {tracks rc out rules} {
        if {[dict get $options $key] eq ""} {
            fail "option -$key is required\n$usage"
        }
    }
    if {[dict size [dict get $options sdc]] == 0} {
        fail "at least one -sdc MODE=FILE is required"
    }
    if {[dict size [dict get $options corners]] == 0} {
        fail "at least one -corner NAME=SCRIPT is required"
    }
    foreach key {slew spread} {
        if {![string is double -strict [dict get $options $key]] || [dict get $options $key] <= 0} {
            fail "-$key must be a positive number"
        }
    }
    foreach key {rounds jobs} {
        if {![string is integer -strict [dict get $options $key]] || [dict get $options $key] < 1} {
            fail "-$key must be a positive whole number"
        }
    }
    set files [list [dict get $options rc] [dict get $options tracks] [dict get $options rules]]
    if {[dict get $options context] ne ""} {
        lappend files [dict get $options context]
    }
    if {[dict get $options db] ne ""} {
        lappend files [dict get $options db]
    }
    foreach file [concat $files [dict values [dict get $options sdc]] [dict values [dict get $options corners]]] {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }
    if {[dict get $options solution] ne ""} {
        lappend files [dict get $options solution]
        dict set options rounds 1
    }
    foreach key {db rc tracks out engine solution rules context} {
        if {[dict get $options $key] ne ""} {
            dict set options $key [file normalize [dict get $options $key]]
        }
    }
    if {[dict get $options incremental] ne ""} {
        dict set options incremental [base_folder [dict get $options incremental]]
    }
    return $options
}

proc dome_cts::run {args} {
    set options [parse_options $args]
    if {$options eq ""} {
        return
    }
    set start [clock milliseconds]

    if {[dict get $options db] ne ""} {
        read_db [dict get $options db]
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        fail "no database is loaded; give -db"
    }

    # Checks on the database
    set tracks [read_tracks [dict get $options tracks]]
    check_orientations
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ni $masters} {
            lappend masters [$master getName]
        }
    }
    if {$masters eq ""} {
        fail "the database has no hard block"
    }
    dict set options masters $masters
    set buffer_names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match [dict get $options buffers] [$master getName]]} {
                lappend buffer_names [$master getName]
            }
        }
    }
    if {$buffer_names eq ""} {
        fail "no master matches -buffers [dict get $options buffers]"
    }
    dict set options buffer_names $buffer_names

    # Trace pass
    # Scratch files stay outside the output folder until every check has passed.
    set scratch [exec mktemp -d /tmp/dome-cts.XXXXXX]
    set input_db [dict get $options db]
    if {$input_db eq ""} {
        set input_db $scratch/input.odb
        write_db $input_db
    }

    # Base trunk of an incremental run, replayed on a scratch copy. Its kept
    # muxes go back to their sites before the clocks are traced.
    set base [dict get $options incremental]
    set released {}
    set moved {}
    if {$base ne ""} {
        if {[catch {replay_base $base $input_db $scratch} replay]} {
            file delete -force $scratch
            return -code error -errorcode DOME_CTS $replay
        }
        set released [dict get $replay released]
        set moved [move_base_muxes [dict get $replay muxes]]
        if {$moved ne ""} {
            set input_db $scratch/moved.odb
            write_db $input_db
        }
        puts "dome-cts: base trunk of [dict get $base dir] replays, [llength $released] records released, [llength $moved] clock muxes moved to its sites"
    }
    # Candidate sinks: block pins on a net from a port, directly or through one cell.
    set candidates {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            set near [expr {[$net getBTerms] ne ""}]
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
                    foreach input [[$driver getInst] getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getBTerms] ne ""} {
                            set near 1
                        }
                    }
                }
            }
            if {$near} {
                lappend candidates [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    puts "dome-cts: tracing the clocks in [dict size [dict get $options sdc]] modes and [dict size [dict get $options corners]] corners"
    if {[catch {run_timers $options $input_db "" $candidates {} $scratch} trace]} {
        file delete -force $scratch
        return -code error $trace
    }
    if {[catch {collect_facts $options $tracks $trace} facts]} {
        file delete -force $scratch
        return -code error $facts
    }
    file delete -force $scratch

    # Outputs
    set out [dict get $options out]
    file mkdir $out $out/work
    set problem $out/problem.txt
    write_problem $problem $facts
    if {$base ne ""} {
        set f [open $out/released.txt w]
        foreach record $released {
            puts $f $record
        }
        close $f
    }
    set engine [dict get $options engine]
    if {[dict get $options solution] ne ""} {
        file copy -force [dict get $options solution] $out/solution.0.txt
        set hand_spef [file rootname [dict get $options solution]].spef
        if {[file exists $hand_spef]} {
            file copy -force $hand_spef $out/trunk.0.spef
        } else {
            close [open $out/trunk.0.spef w]
        }
    } elseif {[file executable $engine]} {
        if {[catch {exec $engine check --problem $problem 2>@1} message]} {
            fail "the engine refused the problem:\n$message"
        }
    } elseif {![dict get $options problem_only]} {
        fail "the engine $engine is missing; the problem file is $problem"
    }
    puts "dome-cts: problem written, [llength [dict get $facts network sinks]] sinks"
    if {[dict get $options problem_only]} {
        return
    }

    set views [view_checksums [change_inputs $options $facts]]

    # Closed loop
    set reach [dict get $facts reach]
    set pins [lsort -unique [lmap entry $reach { lindex $entry 0 }]]
    set history {}
    set stop "round limit"
    set best_spread ""
    set stalled 0
    set limit [dict get $options rounds]
    for {set round 0} {$round < $limit} {incr round} {
        set solution_path $out/solution.$round.txt
        set spef $out/trunk.$round.spef
        set command [list $engine solve --problem $problem --out $solution_path --spef $spef \
            --rounds-left [expr {$limit - $round - 1}] --log $out/work/engine.$round.log]
        if {$base ne ""} {
            lappend command --base-problem [dict get $base problem] --base [dict get $base solution] \
                --released $out/released.txt
        }
        if {$round > 0} {
            lappend command --correction $out/correction.$round.txt --previous $out/solution.[expr {$round - 1}].txt
        }
        # Exit status 4 is a usable round whose prediction misses a target.
        if {[dict get $options solution] eq "" && [catch {exec {*}$command 2>@1} message details]} {
            set code [dict get $details -errorcode]
            if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 4} {
                undo_solution
                fail "the engine failed in round $round:\n$message"
            }
            puts "dome-cts: round $round: the engine predicts missed targets, see the miss records of $solution_path"
        }
        set solution [read_solution $solution_path]
        if {$base ne "" && ([dict get $solution base] eq "" || [dict get $solution incremental] eq "")} {
            undo_solution
            fail "the engine's solution of round $round has no base or incremental record, so it did not keep the base trunk: $solution_path"
        }
        if {$round == 0 && [dict get $solution other] ne ""} {
            puts "dome-cts: engine records passed back unread: [join [dict get $solution other] {, }]"
        }
        undo_solution
        apply_solution $solution
        set nets [lmap entry [dict get $solution nets] { lindex $entry 0 }]

        write_db $out/work/trunk.odb
        set timer_spef [extract_trunk $options $out/work/trunk.odb $nets $out/rcx.$round.spef $out/work]
        set results [run_timers $options $out/work/trunk.odb $timer_spef $pins $nets $out/work]
        set measured [measure $results $reach [dict get $facts models]]
        set worst [worst_spread [spreads $measured]]
        lappend history [list $round $worst $solution $results $measured]
        puts [format "dome-cts: round %d, worst spread %.2f ps, trunk under rule '%s', %s" $round $worst \
            [dict get $solution rule] [round_change $solution]]
        if {$worst <= [dict get $options spread]} {
            set stop "spread met"
            break
        }

        # Stall count. A rebuilt trunk's first pass is rarely its best, so a
        # rebuild starts the count again.
        if {[dict get $solution rebuild] ne ""} {
            set stalled 0
        } elseif {$best_spread ne "" && $worst >= $best_spread} {
            incr stalled
        } else {
            set stalled 0
        }
        if {$best_spread eq "" || $worst < $best_spread} {
            set best_spread $worst
        }
        if {$stalled >= 2} {
            set stop "no better spread in two rounds"
            break
        }
        if {$round + 1 < $limit} {
            write_correction $out/correction.[expr {$round + 1}].txt [expr {$round + 1}] $measured
        }
    }

    # The best round stands; if it is not the last one, it is applied and
    # timed again so that the run ends on its own timer pass.
    set best [lindex [lsort -real -index 1 $history] 0]
    lassign $best best_round worst solution results measured
    set rounds [llength $history]
    if {$best_round != [lindex $history end 0]} {
        undo_solution
        apply_solution $solution
        write_db $out/work/trunk.odb
        set results [run_timers $options $out/work/trunk.odb $out/rcx.$best_round.spef $pins \
            [lmap entry [dict get $solution nets] { lindex $entry 0 }] $out/work]
        set measured [measure $results $reach [dict get $facts models]]
        set worst [worst_spread [spreads $measured]]
    }
    file copy -force $out/rcx.$best_round.spef $out/trunk.spef
    write_changes $out/changes.tcl $solution $views
    lassign [write_report $out/report.txt $measured $results $options $rounds "$stop, round $best_round kept" $solution] \
        misses over_slew
    write_trunk_table $out/report.txt $solution
    write_mux_table $out/report.txt $solution $facts
    write_round_table $out/report.txt $history
    if {$base ne ""} {
        write_incremental $out/report.txt $base $solution $measured $released $moved
    }
    file delete -force $out/work
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts [format "dome-cts: %s, round %d kept, worst spread %.2f ps, %d pin rows missing, %d trunk inputs over the slew limit, %.1f s" \
        $stop $best_round $worst $misses $over_slew $seconds]
    set f [open $out/runtime.txt w]
    puts $f [format "%.1f s, %d rounds, %s, round %d kept" $seconds $rounds $stop $best_round]
    close $f

    # Every output is written; status 4 says that a pin missed its target or
    # that a trunk input is over the slew limit.
    return [expr {$misses + $over_slew > 0 ? 4 : 0}]
}

# What the engine did to the trunk in a round
proc dome_cts::round_change {solution} {
    if {[dict get $solution rebuild] ne ""} {
        return rebuild
    }
    if {[dict get $solution retune] ne ""} {
        return "retune [dict get $solution retune]"
    }
    return build
}

# Every round's rule, change and measured spread, appended to the report
proc dome_cts::write_round_table {path history} {
    set f [open $path a]
    puts $f "\nRounds, with the worst spread at the timer (ps)\n"
    puts $f [format "%5s  %-22s %-10s %7s" round rule change spread]
    foreach entry $history {
        lassign $entry round worst solution
        set rule [expr {[dict get $solution rule] eq "" ? "-" : [dict get $solution rule]}]
        puts $f [format "%5d  %-22s %-10s %7.2f" $round $rule [round_change $solution] $worst]
    }
    foreach entry $history {
        set solution [lindex $entry 2]
        if {[dict get $solution rebuild] ne ""} {
            puts $f "  round [lindex $entry 0] rebuilt at the merge at [join [dict get $solution rebuild]]"
        }
    }
    close $f
}

# Trunk figures of the kept round, one row per clock, appended to the report
proc dome_cts::write_trunk_table {path solution} {
    set rows [dict create]
    set layers {}
    foreach record [dict get $solution trunk] {
        set clock [lindex $record 0]
        switch [lindex $record 1] {
            length {
                dict set rows $clock length [lindex $record 2] [lindex $record 3]
                if {[lindex $record 2] ni $layers} {
                    lappend layers [lindex $record 2]
                }
            }
            buffers - cap { dict set rows $clock [lindex $record 1] [lindex $record 2] }
            latency { dict set rows $clock latency [lindex $record 2] [lindex $record 3] [lrange $record 4 5] }
        }
    }
    set f [open $path a]
    puts $f "\nTrunk per clock, as the engine drew it (um, fF, ps; latency is the trunk part, port to pin)\n"
    set layers [lsort $layers]
    set header [format "%-8s" clock]
    foreach layer $layers {
        append header [format " %8s" $layer]
    }
    puts $f "$header [format "%7s %8s  %s" buffers cap "latency min..max by mode and corner"]"
    foreach clock [lsort [dict keys $rows]] {
        set row [dict get $rows $clock]
        set line [format "%-8s" $clock]
        foreach layer $layers {
            set length 0
            if {[dict exists $row length $layer]} {
                set length [dict get $row length $layer]
            }
            append line [format " %8.1f" $length]
        }
        set buffers [expr {[dict exists $row buffers] ? [dict get $row buffers] : "-"}]
        set cap [expr {[dict exists $row cap] ? [dict get $row cap] : "-"}]
        append line [format " %7s %8s " $buffers $cap]
        if {[dict exists $row latency]} {
            dict for {mode by_corner} [dict get $row latency] {
                dict for {corner range} $by_corner {
                    append line [format " %s/%s %.1f..%.1f" $mode $corner {*}$range]
                }
            }
        }
        puts $f $line
    }
    set misses [dict get $solution miss]
    if {$misses ne ""} {
        puts $f "\nEngine's own misses in the kept round (predicted, before the timer pass)\n"
        foreach record $misses {
            puts $f "  [join $record]"
        }
    }
    close $f
}

# Problem facts
# Everything the problem file needs, from the database and the trace pass.
proc dome_cts::collect_facts {options tracks trace} {
    set block [ord::get_db_block]
    set facts [dict create tracks $tracks slew [dict get $options slew] cap [dict get $options cap] rules [dict get $options rules]]
    set modes [dict keys [dict get $options sdc]]
    set corners [dict keys [dict get $options corners]]
    set first [dict get $trace [lindex $modes 0] [lindex $corners 0]]

    # Clocks, the same in every mode
    set clocks [dict create]
    dict for {mode by_corner} $trace {
        dict for {corner result} $by_corner {
            dict for {clock info} [dict get $result clocks] {
                lassign $info period source
                if {[llength $info] != 2} {
                    fail "clock $clock must have exactly one source port"
                }
                if {[dict exists $clocks $clock] && [dict get $clocks $clock] ne [dict create period $period source $source]} {
                    fail "clock $clock differs between modes"
                }
                dict set clocks $clock [dict create period $period source $source]
            }
        }
    }
    if {[dict size $clocks] == 0} {
        fail "the constraints define no clock"
    }
    dict set facts clocks $clocks

    # Clock port transitions, the largest of every mode and corner
    set port_slews [dict create]
    dict for {mode by_corner} $trace {
        dict for {corner result} $by_corner {
            dict for {port slew} [dict get $result portslews] {
                if {![dict exists $port_slews $port] || $slew > [dict get $port_slews $port]} {
                    dict set port_slews $port $slew
                }
            }
        }
    }
    dict for {clock info} $clocks {
        if {![dict exists $port_slews [dict get $info source]]} {
            fail "the timer gave no input transition for clock port [dict get $info source]"
        }
    }
    dict set facts port_slews $port_slews
    set sources {}
    dict for {clock info} $clocks {
        lappend sources $clock [dict get $info source]
    }
    set network [trace_network $sources]
    dict set facts network $network

    # Corners and models
    set corner_facts [dict create]
    set models [dict create]
    foreach corner $corners {
        set result [dict get $trace [lindex $modes 0] $corner]
        set liberty {}
        set model_files {}
        foreach master [dict get $options masters] {
            lassign [dict get $result models $master] file count
            if {$file eq "-"} {
                fail "corner $corner has [expr {$count == 0 ? "no" : $count}] timing models for block $master"
            }
            dict set model_files $master $file
            dict set models $corner $master $file
        }
        foreach file [dict get $result liberty] {
            if {$file ni [dict values $model_files]} {
                lappend liberty $file
            }
        }
        dict set corner_facts $corner [dict create liberty $liberty models $model_files]
    }
    dict set facts corners $corner_facts
    dict set facts models $models

    # Buffers usable at every corner
    set buffers [dict get $options buffer_names]
    foreach corner $corners {
        set usable [dict get $trace [lindex $modes 0] $corner buffers]
        set buffers [lmap name $buffers { expr {$name in $usable ? $name : [continue]} }]
    }
    if {$buffers eq ""} {
        fail "no buffer master has a Liberty cell at every corner"
    }
    dict set facts buffers $buffers

    # Layer RC from the rc script, as the timer sees it, for the reserved
    # layers and the two layers of the pin-access stubs above the buffer pins
    set tech [ord::get_db_tech]
    set pin_level 99
    foreach name $buffers {
        foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {[$mterm getSigType] eq "SIGNAL" && $layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                        set pin_level [expr {min($pin_level, [$layer getRoutingLevel])}]
                    }
                }
            }
        }
    }
    set stub_layers {}
    foreach level [list [expr {$pin_level + 1}] [expr {$pin_level + 2}]] {
        set layer [$tech findRoutingLayer $level]
        if {$layer eq "NULL" || [dict exists $tracks [$layer getName]]} {
            fail "the buffer pins leave no two stub layers below the reserved layers"
        }
        lappend stub_layers [$layer getName]
    }
    dict set facts stub_layers $stub_layers
    set layer_rc [dict create]
    foreach name [concat [dict keys $tracks] $stub_layers] {
        set values {}
        foreach corner $corners {
            lassign [dict get $trace [lindex $modes 0] $corner layers $name] type resistance capacitance
            lappend values [list $resistance $capacitance]
        }
        if {[llength [lsort -unique $values]] != 1} {
            fail "layer $name has different RC at different corners"
        }
        lassign [lindex $values 0] resistance capacitance
        if {$resistance <= 0 || $capacitance <= 0} {
            fail "the rc script gives layer $name no resistance or capacitance"
        }
        dict set layer_rc $name [list $resistance $capacitance]
    }
    dict set facts layer_rc $layer_rc
    set vias {}
    set layers [lmap layer [$tech getLayers] { expr {[$layer getType] eq "ROUTING" ? $layer : [continue]} }]
    for {set i 0} {$i + 1 < [llength $layers]} {incr i} {
        set lower [lindex $layers $i]
        set upper [lindex $layers [expr {$i + 1}]]
        if {[$upper getName] eq "Pad"} {
            break
        }
        set cut [$lower getUpperLayer]
        set chosen ""
        foreach via [$tech getVias] {
            if {[$via getBottomLayer] eq $lower && [$via getTopLayer] eq $upper && [$via isDefault]} {
                set chosen $via
                break
            }
        }
        if {$chosen eq ""} {
            fail "no default via between [$lower getName] and [$upper getName]"
        }
        lassign [dict get $first layers [$cut getName]] type resistance
        lappend vias [list [$lower getName] [$upper getName] [$chosen getName] $resistance]
    }
    dict set facts vias $vias

    # Modes and reach
    set mode_facts [dict create]
    set reach {}
    set mux_outputs [dict create]
    dict for {name inputs} [dict get $network muxes] {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set mux_outputs [[$iterm getNet] getName] $name
            }
        }
    }
    foreach mode $modes {
        set cases {}
        foreach corner $corners {
            lappend cases [dict get $trace $mode $corner cases]
        }
        dict set mode_facts $mode [lindex $cases 0]
        set result [dict get $trace $mode [lindex $corners 0]]
        foreach sink [dict get $network sinks] {
            if {[lsearch -exact [dict get $result missing] $sink] >= 0 || ![dict exists $result arrivals $sink]} {
                continue
            }
            set reaching [dict keys [dict get $result arrivals $sink]]
            if {[llength $reaching] > 1} {
                fail "$sink is reached by clocks [join $reaching {, }] in mode $mode; the mux select must be constant in every mode"
            }
            set net [[[$block findInst [file dirname $sink]] findITerm [file tail $sink]] getNet]
            set mux [expr {[dict exists $mux_outputs [$net getName]] ? [dict get $mux_outputs [$net getName]] : "-"}]
            lappend reach [list $sink $mode [lindex $reaching 0] $mux]
        }
    }
    if {$reach eq ""} {
        fail "no clock reaches a block pin in any mode"
    }
    dict set facts modes $mode_facts
    dict set facts reach $reach

    # Sinks: insertion arcs, shapes and reach by a reserved track
    set shapes [dict create]
    foreach sink [dict get $network sinks] {
        set inst [$block findInst [file dirname $sink]]
        set mterm [[$inst getMaster] findMTerm [file tail $sink]]
        foreach corner $corners {
            insertion_table [dict get $models $corner [[$inst getMaster] getName]] [[$inst getMaster] getName] [file tail $sink]
        }
        dict set shapes $sink [sink_shape $inst $mterm]
    }
    dict set facts shapes $shapes
    set clock_ports [lmap {clock info} $clocks { dict get $info source }]
    set blockages [reserved_blockages [dict keys $tracks] $clock_ports]
    dict set facts blockages $blockages
    check_reach [dict get $network sinks] $shapes $tracks $blockages

    # Clock muxes the engine may place, with their sites counted as free
    set movable [dict create]
    set starts [dict create]
    foreach name [dict keys [dict get $network muxes]] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        dict set starts $name [list [um $x] [um $y] [$inst getOrient]]
    }
    dict set facts mux_starts $starts
    if {![dict get $options keep_mux]} {
        foreach name [dict keys [dict get $network muxes]] {
            set inst [$block findInst $name]
            if {[$inst isFixed]} {
                puts "dome-cts: clock mux $name is FIXED in the database and stays where it is"
                continue
            }
            dict set movable $name [[$inst getMaster] getWidth]
        }
    }
    dict set facts muxfree $movable

    set min_width [lindex [lsort -integer [lmap name $buffers { [[ord::get_db] findMaster $name] getWidth }]] 0]
    dict set facts free [free_runs $min_width [dict keys $movable]]
    return $facts
}
