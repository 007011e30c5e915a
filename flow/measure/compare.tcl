# Baseline against dome, bar by bar, as a markdown table
#
#   tclsh compare.tcl [--expect-fail ID,...] BASELINE.json DOME.json OUT.md [RERUN.json...]
#
# Each RERUN is the baseline measured again after an unedited rerun of its
# flow. The largest change it shows in a figure is that figure's noise.
#
# Rows named by --expect-fail are known misses. They must fail, and every
# other row must pass, so a listed miss excuses its own row and nothing else.

source [file join [file dirname [info script]] measure.tcl]

set expected_failures {}
if {[lindex $argv 0] eq "--expect-fail"} {
    set expected_failures [lsearch -all -inline -not [split [lindex $argv 1] ", "] ""]
    set argv [lrange $argv 2 end]
}
if {[llength $argv] < 3} {
    fail "usage: compare.tcl \[--expect-fail ID,...\] BASELINE.json DOME.json OUT.md \[RERUN.json...\]"
}
lassign $argv baseline_path dome_path report
set baseline [read_json $baseline_path]
set dome [read_json $dome_path]
set reruns [lmap path [lrange $argv 3 end] { read_json $path }]

# Missing figures read as "" and fail their bar.
proc figure {figures args} {
    if {[catch {dict get $figures {*}$args} value] || $value eq "null"} {
        return ""
    }
    return $value
}

proc noise {args} {
    set largest 0.0
    set reference [figure $::baseline {*}$args]
    foreach rerun $::reruns {
        set value [figure $rerun {*}$args]
        if {$value eq "" || $reference eq ""} {
            fail "a rerun has no figure [join $args /]"
        }
        set largest [expr {max($largest, abs($value - $reference))}]
    }
    return $largest
}

set rows {}
set failures 0
set listed_failures {}
set bar_ids {}
proc row {id bar item before after limit pass} {
    if {$id in $::bar_ids || [dict exists $::info_rows $id]} {
        fail "row id $id is used twice"
    }
    if {$before eq "" && $after eq "" && $pass ne "info"} {
        set pass 0
    }
    set listed [expr {$id in $::expected_failures}]
    if {$pass eq "info"} {
        set result -
        dict set ::info_rows $id 1
    } elseif {$listed && ($before eq "" || $after eq "")} {
        set result "FAIL, listed but a figure is missing"
        incr ::failures
    } elseif {$pass && $listed} {
        set result "pass, listed as a miss"
        incr ::failures
    } elseif {$pass} {
        set result pass
    } elseif {$listed} {
        set result "FAIL, listed"
        lappend ::listed_failures $id
    } else {
        set result FAIL
        incr ::failures
    }
    if {$pass ne "info"} {
        lappend ::bar_ids $id
    }
    lappend ::rows [list $bar $item [expr {$before eq "" ? "missing" : $before}] \
        [expr {$after eq "" ? "missing" : $after}] $limit $result $id]
}
set info_rows {}

proc known {args} {
    foreach value $args {
        if {$value eq ""} {
            return 0
        }
    }
    return 1
}

# Completeness
set states [lmap figures [list $baseline $dome] {
    set failed [figure $figures failed]
    expr {$failed eq "" ? "complete" : "failed: [join $failed {, }]"}
}]
row sessions measurement sessions {*}$states "complete" [expr {$states eq "complete complete"}]

# Skew
set skew_limit 10.0
set worse {}
foreach mode {func sync} {
    foreach corner {slow fast} {
        foreach clock {clk_noc clk_spm} {
            set expected [figure $dome skew $mode $corner clocks $clock expected]
            if {$expected eq "0"} {
                continue
            }
            set before [figure $baseline skew $mode $corner clocks $clock spread_ps]
            set after [figure $dome skew $mode $corner clocks $clock spread_ps]
            row skew_${clock}_${mode}_$corner "skew (ps)" "$clock $mode $corner" $before $after "<= $skew_limit" \
                [expr {[known $after] && $after <= $skew_limit}]
            if {[known $before $after]} {
                lappend worse [expr {$after - $before}]
            } else {
                lappend worse missing
            }
        }
    }
}

# Trunk slew and capacitance
foreach {kind key} {"max slew" slew_violations "max capacitance" capacitance_violations} {
    foreach mode {func sync} {
        foreach corner {slow fast} {
            set before [figure $baseline trunk $mode $corner $key]
            set after [figure $dome trunk $mode $corner $key]
            row ${key}_${mode}_$corner "trunk $kind violations" "$mode $corner" $before $after 0 [expr {[known $after] && $after == 0}]
        }
    }
}

set before [figure $baseline capacitance total_ff]
set after [figure $dome capacitance total_ff]
set limit [expr {[known $before] ? [format %.3f [expr {0.9 * $before}]] : ""}]
row trunk_capacitance "trunk capacitance, slow (fF)" "wire and cell pins" $before $after "<= $limit" \
    [expr {[known $before $after] && $after <= $limit}]
foreach part {wire_ff pin_ff} {
    row trunk_capacitance_$part "trunk capacitance, slow (fF)" [string map {_ff ""} $part] \
        [figure $baseline capacitance $part] [figure $dome capacitance $part] "" info
}
set flavours [lmap figures [list $baseline $dome] {
    set cells [figure $figures capacitance cells]
    set other [lsearch -all -inline -not -regexp [dict keys $cells] {_ASAP7_75t_R$}]
    expr {$cells eq "" ? "" : $other eq "" ? "RVT" : [join $other ", "]}
}]
row trunk_cells "trunk capacitance, slow (fF)" "trunk cells" {*}$flavours "RVT" [expr {$flavours eq "RVT RVT"}]
set unknown [expr {"missing" in $worse}]
set increase [expr {$unknown || $worse eq "" ? "" : [format %.3f [tcl::mathfunc::max {*}$worse]]}]
row skew_increase "trunk capacitance, slow (fF)" "largest skew increase over baseline (ps)" - $increase "<= 0" \
    [expr {[known $increase] && $increase <= 0}]

# Setup and hold, partition to partition
# The bar is judged on flat timing. The figures on the partition models
# follow each flat row for information.
foreach check {setup hold} {
    foreach mode {func sync} {
        foreach corner {slow fast} {
            set before [figure $baseline flat $mode $corner $check worst_slack_ps]
            set after [figure $dome flat $mode $corner $check worst_slack_ps]
            set margin [noise flat $mode $corner $check worst_slack_ps]
            row flat_${check}_slack_${mode}_$corner "$check worst slack, flat (ps)" "$mode $corner" $before $after ">= baseline - [format %.1f $margin]" \
                [expr {[known $before $after] && $after >= $before - $margin}]
            row model_${check}_slack_${mode}_$corner "$check worst slack, models (ps)" "$mode $corner" \
                [figure $baseline timing $mode $corner $check classes "partition to partition" worst_slack_ps] \
                [figure $dome timing $mode $corner $check classes "partition to partition" worst_slack_ps] "" info

            set before [figure $baseline flat $mode $corner $check violations]
            set after [figure $dome flat $mode $corner $check violations]
            set margin [noise flat $mode $corner $check violations]
            row flat_${check}_violations_${mode}_$corner "$check violating endpoints, flat" "$mode $corner" $before $after "<= baseline + [format %.0f $margin]" \
                [expr {[known $before $after] && $after <= $before + $margin}]
            row model_${check}_violations_${mode}_$corner "$check violating endpoints, models" "$mode $corner" \
                [figure $baseline timing $mode $corner $check classes "partition to partition" violations] \
                [figure $dome timing $mode $corner $check classes "partition to partition" violations] "" info
        }
    }
}

# Routing and placement
foreach item {rules opens shorts} {
    set before [figure $baseline layout $item]
    set after [figure $dome layout $item]
    set margin [noise layout $item]
    row routing_$item "routing check" $item $before $after "<= baseline + [format %.0f $margin]" \
        [expr {[known $before $after] && $after <= $before + $margin}]
}
set before [figure $baseline layout placement]
set after [figure $dome layout placement]
row placement "placement check" legal $before $after pass [expr {$after eq "pass"}]

# Congestion
foreach {item key} {"overflow" overflow "usage (%)" usage_pct} {
    set before [figure $baseline congestion $key]
    set after [figure $dome congestion $key]
    set margin [noise congestion $key]
    row congestion_$key "global route" $item $before $after "<= baseline + [format %.2f $margin]" \
        [expr {[known $before $after] && $after <= $before + $margin}]
}

foreach {item key} {"overflow" overflow "usage (%)" usage_pct} {
    row route_step_$key "global route, route step" $item [figure $baseline congestion_route_step $key] \
        [figure $dome congestion_route_step $key] "" info
}

# Logic
set proofs [lmap figures [list $baseline $dome] {
    set proved [figure $figures equivalence proved]
    expr {$proved eq "" ? "" : $proved ? "proved" : "not proved"}
}]
row logic "logic" "equal to the start netlist" {*}$proofs proved [expr {[lindex $proofs 1] eq "proved"}]

# Listed rows that are no bar at all
foreach id $expected_failures {
    if {[dict exists $info_rows $id]} {
        fail "row $id is listed as a miss but carries no bar"
    }
    if {$id ni $bar_ids} {
        fail "row $id is listed as a miss but no row has that id"
    }
}

# Table
set text "| bar | item | baseline | dome | limit | result | id |\n|---|---|---|---|---|---|---|\n"
foreach row $rows {
    append text "| [join $row { | }] |\n"
}
if {$reruns eq ""} {
    append text "\nNo rerun of the baseline was measured, so the noise is taken as zero.\n"
}
append text "\nBars met: [llength [lsearch -all -index 5 $rows pass]] rows, missed: [expr {$failures + [llength $listed_failures]}] rows"
if {$expected_failures ne ""} {
    append text ", of which [llength $listed_failures] listed as known misses ([join $expected_failures {, }])"
}
append text ".\n"
write_text $report $text
puts -nonewline $text
foreach id $listed_failures {
    puts "listed row $id fails as expected"
}
exit [expr {$failures > 0}]
