#!/usr/bin/env tclsh
# Writes the synthetic problems, partition models and front-end DEF and LEF files

# Liberty paths are written as @FLOW_HOME@/... and @CASES@/..., which the
# runner fills in, so the committed problems hold no machine path.
set cases_dir [file normalize [file join [file dirname [info script]] .. cases]]

# Technology figures

set site_width 0.054
set row_height 0.270

# name direction pitch width r(kohm/um) c(fF/um)
set layers {
    {M1 vertical   0.036 0.018 0.0704 0.160}
    {M2 horizontal 0.036 0.018 0.0462 0.185}
    {M3 vertical   0.036 0.018 0.0363 0.154}
    {M4 horizontal 0.048 0.024 0.0203 0.189}
    {M5 vertical   0.048 0.024 0.0193 0.172}
    {M6 horizontal 0.064 0.032 0.0119 0.176}
    {M7 vertical   0.064 0.032 0.0125 0.147}
    {M8 horizontal 0.080 0.040 0.0084 0.160}
    {M9 vertical   0.080 0.040 0.0084 0.160}
}
set vias {
    {M1 M2 VIA12 0.0172} {M2 M3 VIA23 0.0172} {M3 M4 VIA34 0.0172}
    {M4 M5 VIA45 0.0118} {M5 M6 VIA56 0.0118} {M6 M7 VIA67 0.0082}
    {M7 M8 VIA78 0.0082} {M8 M9 VIA89 0.0063}
}

# Reserved tracks: one in 32, as in the reserved-track file of the flow
set reserve {
    M7 {vertical 0.016 0.064 32 0}
    M8 {horizontal 0.116 0.080 32 0}
}

# cell width {pin layer x0 y0 x1 y1}... (one bar of each pin, from the cell LEF)
set buffers {
    BUFx4_ASAP7_75t_R   0.378 {A M1 0.018 0.063 0.036 0.207} {Y M1 0.339 0.027 0.357 0.243}
    BUFx8_ASAP7_75t_R   0.648 {A M1 0.018 0.027 0.036 0.243} {Y M1 0.612 0.027 0.630 0.243}
    BUFx12f_ASAP7_75t_R 0.972 {A M1 0.018 0.034 0.036 0.236} {Y M1 0.936 0.027 0.954 0.243}
    BUFx16f_ASAP7_75t_R 1.188 {A M1 0.018 0.027 0.036 0.243} {Y M1 1.152 0.027 1.170 0.243}
}
set mux_cell AO22x2_ASAP7_75t_R
set mux_width 0.540
set mux_pins {
    {A1 M1 0.018 0.027 0.036 0.207} {A2 M1 0.126 0.063 0.144 0.207}
    {B1 M1 0.234 0.063 0.252 0.164} {B2 M1 0.180 0.070 0.198 0.164}
    {Y M1 0.504 0.027 0.522 0.243}
}

set corners {
    slow {SS}
    fast {FF}
}

proc fmt {value} {
    set text [format %.3f $value]
    if {$text eq "-0.000"} { set text 0.000 }
    return $text
}

# Partition models

# pins: {pin capacitance slow_insertion fast_insertion} with insertion at 40 ps
# input transition. options: unequal (min arc 5 ps early), noarc PIN,
# corners LIST, file NAME (another view of the master, for uses_models).
proc model {master pins args} {
    global cases_dir model_files
    array set option [list unequal 0 noarc {} corners {slow fast} file $master]
    array set option $args
    foreach corner $option(corners) {
        set slope [expr {$corner eq "slow" ? 0.25 : 0.12}]
        set path [file join $cases_dir models $option(file)_$corner.lib]
        set out [open $path w]
        puts $out "library (${master}_$corner) {"
        puts $out "  delay_model : table_lookup;"
        puts $out "  time_unit : \"1ps\";"
        puts $out "  capacitive_load_unit (1, ff);"
        puts $out "  voltage_unit : \"1V\";"
        puts $out "  current_unit : \"1mA\";"
        puts $out "  pulling_resistance_unit : \"1kohm\";"
        puts $out "  leakage_power_unit : \"1pW\";"
        puts $out "  nom_process : 1;"
        puts $out "  nom_voltage : [expr {$corner eq "slow" ? 0.63 : 0.77}];"
        puts $out "  nom_temperature : [expr {$corner eq "slow" ? 100 : 0}];"
        foreach item {input_threshold_pct output_threshold_pct} {
            puts $out "  ${item}_rise : 50;"
            puts $out "  ${item}_fall : 50;"
        }
        puts $out "  slew_lower_threshold_pct_rise : 10;"
        puts $out "  slew_lower_threshold_pct_fall : 10;"
        puts $out "  slew_upper_threshold_pct_rise : 90;"
        puts $out "  slew_upper_threshold_pct_fall : 90;"
        puts $out "  lu_table_template (insertion_by_slew) {"
        puts $out "    variable_1 : input_net_transition;"
        puts $out "    index_1 (\"10, 20, 40, 60, 80\");"
        puts $out "  }"
        puts $out "  cell ($master) {"
        puts $out "    is_macro_cell : true;"
        puts $out "    dont_touch : true;"
        puts $out "    dont_use : true;"
        foreach pin $pins {
            lassign $pin name capacitance slow fast
            set at40 [expr {$corner eq "slow" ? $slow : $fast}]
            puts $out "    pin ($name) {"
            puts $out "      direction : input;"
            puts $out "      clock : true;"
            puts $out "      capacitance : $capacitance;"
            if {$name ni $option(noarc)} {
                foreach type {min_clock_tree_path max_clock_tree_path} {
                    set shift [expr {$option(unequal) && $type eq "min_clock_tree_path" ? -5.0 : 0.0}]
                    puts $out "      timing () {"
                    puts $out "        timing_type : $type;"
                    puts $out "        timing_sense : positive_unate;"
                    foreach {edge offset} {cell_rise 0.0 cell_fall 3.0} {
                        set values {}
                        foreach slew {10 20 40 60 80} {
                            lappend values [format %.2f [expr {$at40 + $shift + $offset + $slope * ($slew - 40)}]]
                        }
                        puts $out "        $edge (insertion_by_slew) {"
                        puts $out "          index_1 (\"10, 20, 40, 60, 80\");"
                        puts $out "          values (\"[join $values {, }]\");"
                        puts $out "        }"
                    }
                    puts $out "      }"
                }
            }
            puts $out "    }"
        }
        puts $out "  }"
        puts $out "}"
        close $out
        dict set model_files $option(file) $corner "@CASES@/models/$option(file)_$corner.lib"
    }
}

# Case description

proc begin_case {name design} {
    global case
    array unset case
    array set case [list name $name design $design die {} masters {} places {} \
        clocks {} ports {} mux {} modes {} reach {} blockages {} tracks {} \
        models {} header {} extra {} drop {} muxfree 0]
}

proc die {x0 y0 x1 y1} { set ::case(die) [list $x0 $y0 $x1 $y1] }

# pins: {pin x0 y0 x1 y1} on M6 in the master frame; obstructions on M7
# and M8 (keep-outs over memories): {x0 y0 x1 y1 ?layers?}
proc master {name width height pins obstructions} {
    dict set ::case(masters) $name [list $width $height $pins $obstructions]
}

proc place {inst master x y orient} { lappend ::case(places) [list $inst $master $x $y $orient] }

proc clock {name period side x} { lappend ::case(clocks) [list $name $period $side $x] }

proc mux {inst x row inputs} { set ::case(mux) [list $inst $x $row $inputs] }

# The engine may move the mux: its sites count as free, as the front end
# writes them without -keep_mux
proc mux_free {} { set ::case(muxfree) 1 }

proc mode {name port value} { lappend ::case(modes) [list $name $port $value] }

# sink pin, mode, clock, mux or -
proc reach {pin mode clock via} { lappend ::case(reach) [list $pin $mode $clock $via] }

proc blockage {layers x0 y0 x1 y1 kind owner} {
    foreach layer $layers { lappend ::case(blockages) [list $layer $x0 $y0 $x1 $y1 $kind $owner] }
}

# Masters whose models are read from another view: MASTER FILE ...
proc uses_models {args} { set ::case(models) $args }

# Raw records appended at the end, and record kinds left out
proc extra {text} { append ::case(extra) $text\n }
proc drop {pattern} { lappend ::case(drop) $pattern }
proc header {text} { set ::case(header) $text }

proc transform {box master_size x y orient} {
    lassign $box x0 y0 x1 y1
    lassign $master_size width height
    switch $orient {
        N  { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
        MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
        default { error "orientation $orient" }
    }
}

proc boxfmt {box} {
    set out {}
    foreach value $box { lappend out [fmt $value] }
    return [join $out " "]
}

# Free sites: every row of the die outside the partitions and the mux
proc free_runs {} {
    global case site_width row_height mux_width
    lassign $case(die) dx0 dy0 dx1 dy1
    set obstacles {}
    foreach place $case(places) {
        lassign $place inst master x y orient
        lassign [dict get $case(masters) $master] width height
        lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    }
    if {$case(mux) ne "" && !$case(muxfree)} {
        lassign [mux_origin] mx my
        lappend obstacles [list $mx $my [expr {$mx + $mux_width}] [expr {$my + $row_height}]]
    }
    set rows [expr {int(floor(($dy1 - $dy0) / $row_height + 1e-9))}]
    set records {}
    for {set row 0} {$row < $rows} {incr row} {
        set y0 [expr {$dy0 + $row * $row_height}]
        set y1 [expr {$y0 + $row_height}]
        set cuts {}
        foreach box $obstacles {
            lassign $box bx0 by0 bx1 by1
            if {$by0 < $y1 - 1e-9 && $by1 > $y0 + 1e-9} { lappend cuts [list $bx0 $bx1] }
        }
        set cuts [lsort -real -index 0 $cuts]
        set start $dx0
        foreach cut [concat $cuts [list [list $dx1 $dx1]]] {
            lassign $cut cx0 cx1
            set left [expr {$site_width * ceil(($start - $dx0) / $site_width - 1e-9) + $dx0}]
            set right [expr {$site_width * floor(($cx0 - $dx0) / $site_width + 1e-9) + $dx0}]
            if {$right - $left >= 2.0} {
                lappend records "free [fmt $left] [fmt $y0] [fmt $right] [expr {$row % 2 ? "MX" : "R0"}]"
            }
            if {$cx1 > $start} { set start $cx1 }
        }
    }
    return $records
}

proc mux_origin {} {
    global case row_height
    lassign $case(mux) inst x row
    return [list $x [expr {[lindex $case(die) 1] + $row * $row_height}]]
}

proc track_coords {layer} {
    global reserve case
    lassign [dict get $reserve $layer] direction origin pitch every phase
    lassign $case(die) dx0 dy0 dx1 dy1
    set low [expr {$direction eq "vertical" ? $dx0 : $dy0}]
    set high [expr {$direction eq "vertical" ? $dx1 : $dy1}]
    set coords {}
    for {set k 0} {1} {incr k} {
        set coord [expr {$origin + $pitch * ($phase + $every * $k)}]
        if {$coord > $high} break
        if {$coord >= $low} { lappend coords $coord }
    }
    return $coords
}

# Reserved M7 track nearest to x
proc m7_track_near {x} {
    set best {}
    foreach coord [track_coords M7] {
        if {$best eq "" || abs($coord - $x) < abs($best - $x)} { set best $coord }
    }
    return $best
}

proc sink_box {pin} {
    global case
    lassign [split $pin /] inst master_pin
    foreach place $case(places) {
        lassign $place name master x y orient
        if {$name ne $inst} continue
        lassign [dict get $case(masters) $master] width height pins
        foreach entry $pins {
            if {[lindex $entry 0] eq $master_pin} {
                return [list $master $master_pin $orient [transform [lrange $entry 1 4] [list $width $height] $x $y $orient]]
            }
        }
    }
    error "no pin $pin"
}

proc write_problem {} {
    global case cases_dir layers vias reserve buffers mux_cell mux_pins model_files site_width row_height
    set lines {}
    lappend lines "dome-problem 1"
    lappend lines "units um ps fF kohm"
    lappend lines "design $case(design)"
    lappend lines "die [boxfmt $case(die)]"
    lappend lines "site asap7sc7p5t $site_width $row_height"
    foreach record [free_runs] { lappend lines $record }
    foreach layer $layers {
        lassign $layer name direction pitch width r c
        lappend lines "layer $name $direction $pitch $width $r $c"
    }
    foreach via $vias { lappend lines "via [join $via { }]" }
    lassign $case(die) dx0 dy0 dx1 dy1
    foreach coord [track_coords M7] { lappend lines "track M7 [fmt $coord] [fmt $dy0] [fmt $dy1]" }
    foreach coord [track_coords M8] { lappend lines "track M8 [fmt $coord] [fmt $dx0] [fmt $dx1]" }

    # Partition keep-outs on M7 and M8
    foreach place $case(places) {
        lassign $place inst master x y orient
        lassign [dict get $case(masters) $master] width height pins obstructions
        foreach obstruction $obstructions {
            set obs_layers [expr {[llength $obstruction] > 4 ? [lindex $obstruction 4] : {M7 M8}}]
            set box [transform [lrange $obstruction 0 3] [list $width $height] $x $y $orient]
            foreach layer $obs_layers { lappend lines "blockage $layer [boxfmt $box] macro $inst" }
        }
    }
    foreach item $case(blockages) {
        lassign $item layer x0 y0 x1 y1 kind owner
        lappend lines "blockage $layer [boxfmt [list $x0 $y0 $x1 $y1]] $kind $owner"
    }

    # Corners
    set masters_used {}
    foreach place $case(places) { dict set masters_used [lindex $place 1] 1 }
    foreach {corner process} {slow SS fast FF} {
        lappend lines "corner $corner"
        lappend lines "liberty $corner @FLOW_HOME@/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz"
        lappend lines "liberty $corner @FLOW_HOME@/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_${process}_nldm_211120.lib.gz"
        foreach master [dict keys $masters_used] {
            set view [expr {[dict exists $case(models) $master] ? [dict get $case(models) $master] : $master}]
            if {[dict exists $model_files $view $corner]} {
                lappend lines "model $master $corner [dict get $model_files $view $corner]"
            }
        }
    }

    # Trunk cells
    foreach {cell width pin_a pin_y} $buffers {
        lappend lines "buffer $cell $width A Y"
        foreach pin [list $pin_a $pin_y] { lappend lines "bufpin $cell [join $pin { }]" }
    }
    if {$case(mux) ne ""} {
        foreach pin $mux_pins { lappend lines "bufpin $mux_cell [join $pin { }]" }
    }
    lappend lines "limit slew 60"

    # Clocks and their existing nets
    foreach clock $case(clocks) {
        lassign $clock name period side x
        set coord [m7_track_near $x]
        lappend lines "clock $name $period $name"
        if {$side eq "south"} {
            set box [list [expr {$coord - 0.016}] $dy0 [expr {$coord + 0.016}] [expr {$dy0 + 0.5}]]
        } else {
            set box [list [expr {$coord - 0.016}] [expr {$dy1 - 0.5}] [expr {$coord + 0.016}] $dy1]
        }
        lappend lines "port $name M7 [boxfmt $box]"
    }
    set net_loads {}
    foreach item $case(reach) {
        lassign $item pin mode clock via
        if {$via eq "-"} {
            dict set net_loads $clock $pin 1
        } else {
            dict set net_loads ${via}_out $pin 1
        }
    }
    if {$case(mux) ne ""} {
        lassign $case(mux) inst x row inputs
        foreach {pin clock} $inputs { dict set net_loads $clock $inst/$pin 1 }
    }
    foreach clock $case(clocks) {
        set name [lindex $clock 0]
        lappend lines "net $name $name"
        if {[dict exists $net_loads $name]} {
            foreach load [dict keys [dict get $net_loads $name]] { lappend lines "load $name $load" }
        }
    }
    if {$case(mux) ne ""} {
        lassign $case(mux) inst x row inputs
        lassign [mux_origin] mx my
        lappend lines "net ${inst}_out $inst/Y"
        foreach load [dict keys [dict get $net_loads ${inst}_out]] { lappend lines "load ${inst}_out $load" }
        lappend lines "mux $inst $mux_cell [fmt $mx] [fmt $my] [expr {$row % 2 ? "MX" : "R0"}] Y"
        foreach {pin clock} $inputs { lappend lines "muxin $inst $clock $pin" }
        if {$case(muxfree)} { lappend lines "muxfree $inst [fmt $::mux_width]" }
    }
    foreach item $case(modes) { lappend lines "mode [join $item { }]" }

    # Sinks
    set sinks {}
    foreach item $case(reach) { dict set sinks [lindex $item 0] 1 }
    foreach pin [dict keys $sinks] {
        lassign [sink_box $pin] master master_pin orient box
        lappend lines "sink $pin $master $master_pin $orient M6 [boxfmt $box]"
    }
    foreach item $case(reach) { lappend lines "reach [join $item { }]" }

    foreach line [split [string trimright $case(extra) \n] \n] {
        if {$line ne ""} { lappend lines $line }
    }
    foreach pattern $case(drop) {
        set lines [lsearch -all -inline -not -regexp $lines $pattern]
    }

    set out [open [file join $cases_dir $case(name).problem] w]
    if {$case(header) ne ""} { puts $out "# $case(header)" }
    puts $out [join $lines \n]
    close $out
}

file mkdir [file join $cases_dir models]

# Models shared by the cases. The insertion figures are the mean latency at
# 40 ps input transition, SS then FF.
model blk_core {{ck 4.0 180.0 100.0}}
model blk_mem {{ck_net 3.0 150.0 85.0} {ck_loc 2.5 140.0 80.0}}
model blk_wide {{ck 5.0 210.0 118.0}}
model blk_small {{ck 1.5 95.0 55.0}}
model blk_far {{ck 4.0 163.4 103.2}}
model blk_late {{ck 4.0 223.0 113.4}}
model blk_heavy {{ck 24.0 180.0 100.0}}
model blk_skewed {{ck 4.0 180.0 100.0}} unequal 1
model blk_noarc {{ck 4.0 180.0 100.0}} noarc ck
model blk_slowonly {{ck 4.0 180.0 100.0}} corners slow
model blk_core_moved {{ck 4.0 180.0 100.0}}
model blk_buried {{ck 4.0 180.0 100.0}}
model blk_pocket {{ck 4.0 180.0 100.0}}
model blk_low {{ck 3.0 115.0 64.0}}
model blk_steep {{ck 4.0 700.0 160.0}}

# Floorplan of two partition rows over a row of memories, used by several cases
proc core_and_memory_floorplan {} {
    die 0 0 148 140
    master blk_core 60 36 {{ck 1.000 18.000 7.000 18.064}} {{30 8 54 28}}
    master blk_mem 60 30 {{ck_net 48.000 27.000 54.000 27.064} {ck_loc 6.000 27.000 12.000 27.064}} {{16 4 44 22}}
    place u_mem_0 blk_mem 8 6 N
    place u_mem_1 blk_mem 80 6 MY
    place u_core_0_0 blk_core 8 48 N
    place u_core_1_0 blk_core 80 48 MY
    place u_core_0_1 blk_core 8 96 MX
    place u_core_1_1 blk_core 80 96 MY
}

proc core_and_memory_reach {} {
    foreach mode {func sync} {
        foreach pin {u_core_0_0/ck u_core_1_0/ck u_core_0_1/ck u_core_1_1/ck u_mem_0/ck_net u_mem_1/ck_net} {
            reach $pin $mode clk_a -
        }
    }
    foreach pin {u_mem_0/ck_loc u_mem_1/ck_loc} {
        reach $pin func clk_b u_mux
        reach $pin sync clk_a u_mux
    }
}

# Two clocks, a mux and two modes over six partitions
begin_case two_clocks_mux soc_a
header "two clocks, a clock mux and two modes over six partitions in N, MX and MY"
core_and_memory_floorplan
clock clk_a 1000 south 74
clock clk_b 1000 north 72
mux u_mux 72.036 150 {A1 clk_b B1 clk_a}
mode func sel 0
mode sync sel 1
core_and_memory_reach
write_problem

# The floorplan of two_clocks_mux with its mux in the north-east corner,
# about 110 and 225 um from the pins behind it and 205 um from clk_a. The
# first problem lets the engine move the mux, the second keeps it.
foreach {name free} {far_mux 1 far_mux_kept 0} {
    begin_case $name soc_a
    header "the mux of two_clocks_mux far from its pins and ports[expr {$free ? ", free to move" : ", kept in place"}]"
    core_and_memory_floorplan
    clock clk_a 1000 south 74
    clock clk_b 1000 north 72
    mux u_mux 144.018 505 {A1 clk_b B1 clk_a}
    if {$free} { mux_free }
    mode func sel 0
    mode sync sel 1
    core_and_memory_reach
    write_problem
}

# The same floorplan with the mux in the north-east corner, above the last
# core, far from both the port of clk_a and the memories that it clocks
begin_case mux_free soc_a
header "two clocks and a clock mux in the far corner that the engine may place"
core_and_memory_floorplan
clock clk_a 1000 south 74
clock clk_b 1000 north 72
mux u_mux 140.022 510 {A1 clk_b B1 clk_a}
mux_free
mode func sel 0
mode sync sel 1
core_and_memory_reach
write_problem
set mux_free_case [array get case]

# A far sink against a sink behind the mux. An unbalanced three-buffer trunk
# on this floorplan gives about 163/99 ps (SS/FF) to the far pin and 120/74 ps
# to the pin behind the mux in sync mode, at 53 and 49 ps of slew at SS. The
# insertion figures are chosen to put the two pins at about 330/200 and
# 345/185 ps on that trunk, so the later pin at SS is the earlier one at FF.
begin_case far_and_mux soc_b
header "far sink at about 330/200 ps against a sink behind the mux at about 345/185 ps"
die 0 0 220 100
master blk_far 50 40 {{ck 1.000 20.000 7.000 20.064}} {{20 8 40 30}}
master blk_late 50 40 {{ck 1.000 20.000 7.000 20.064}} {{20 8 40 30}}
place u_far blk_far 162 30 MY
place u_behind blk_late 20 30 N
clock clk_a 1000 south 10
clock clk_b 1000 north 12
mux u_mux 12.042 80 {A1 clk_b B1 clk_a}
mode func sel 0
mode sync sel 1
reach u_far/ck func clk_a -
reach u_far/ck sync clk_a -
reach u_behind/ck func clk_b u_mux
reach u_behind/ck sync clk_a u_mux
write_problem

# Two siblings near each other and one far pin. The second problem moves the
# port of one sibling by 30 um, the third raises its pin capacitance to 24 fF.
foreach {name variant} {shared_driver_a base shared_driver_b moved shared_driver_c heavy} {
    begin_case $name soc_c
    header "two neighbouring sinks under a shared driver and one far sink ($variant)"
    die 0 0 160 100
    master blk_core 60 36 {{ck 1.000 18.000 7.000 18.064}} {{30 8 54 28}}
    master blk_core_moved 60 36 {{ck 31.000 18.000 37.000 18.064}} {{30 22 54 30} {38 8 54 22}}
    master blk_heavy 60 36 {{ck 1.000 18.000 7.000 18.064}} {{30 8 54 28}}
    place u_left blk_core 8 8 N
    switch $variant {
        base  { place u_next blk_core 8 56 MX }
        moved { place u_next blk_core_moved 8 56 MX }
        heavy { place u_next blk_heavy 8 56 MX }
    }
    place u_right blk_core 92 30 MY
    clock clk_a 1000 south 80
    mode func sel 0
    foreach pin {u_left/ck u_next/ck u_right/ck} { reach $pin func clk_a - }
    write_problem
}

# Three clocks, no mux, one mode
begin_case three_clocks soc_d
header "three clocks without a mux, one mode"
die 0 0 180 132
master blk_core 60 36 {{ck 1.000 18.000 7.000 18.064}} {{30 8 54 28}}
master blk_small 30 20 {{ck 2.000 10.000 8.000 10.064}} {{12 4 24 16}}
place u_a0 blk_core 8 8 N
place u_a1 blk_core 112 8 MY
place u_b0 blk_small 8 60 N
place u_b1 blk_small 60 60 MY
place u_b2 blk_small 112 60 N
place u_c0 blk_core 8 88 MX
place u_c1 blk_core 112 88 MY
clock clk_a 1000 south 90
clock clk_b 800 north 50
clock clk_c 1250 north 130
mode func scan_en 0
foreach pin {u_a0/ck u_a1/ck} { reach $pin func clk_a - }
foreach pin {u_b0/ck u_b1/ck u_b2/ck} { reach $pin func clk_b - }
foreach pin {u_c0/ck u_c1/ck} { reach $pin func clk_c - }
write_problem

# Partitions of three sizes on one clock
begin_case mixed_sizes soc_e
header "partitions of three sizes and insertion delays on one clock"
die 0 0 200 150
master blk_wide 90 50 {{ck 40.000 48.000 46.000 48.064}} {{10 10 80 40}}
master blk_core 60 36 {{ck 1.000 18.000 7.000 18.064}} {{30 8 54 28}}
master blk_small 30 20 {{ck 2.000 10.000 8.000 10.064}} {{12 4 24 16}}
place u_wide blk_wide 8 92 MX
place u_core_0 blk_core 110 100 N
place u_core_1 blk_core 110 8 MX
place u_small_0 blk_small 8 8 N
place u_small_1 blk_small 50 8 MY
place u_small_2 blk_small 8 50 MX
clock clk_a 1000 south 100
mode func sel 0
foreach pin {u_wide/ck u_core_0/ck u_core_1/ck u_small_0/ck u_small_1/ck u_small_2/ck} { reach $pin func clk_a - }
write_problem

# Blockages cutting tracks: a routing blockage across the vertical channel on
# both trunk layers and rows of power via stacks
begin_case cut_tracks soc_f
header "reserved tracks cut by a channel routing blockage and power via stacks"
core_and_memory_floorplan
clock clk_a 1000 south 74
clock clk_b 1000 north 72
mux u_mux 72.036 150 {A1 clk_b B1 clk_a}
mode func sel 0
mode sync sel 1
core_and_memory_reach
blockage {M7 M8} 66 60 82 70 routing -
for {set y 20} {$y < 140} {incr y 20} {
    foreach x {30.1 60.1 90.1 120.1} {
        blockage {M7 M8} $x $y [expr {$x + 1.0}] [expr {$y + 1.0}] power -
    }
}
write_problem

# A sink whose M7 tracks are cut above the pin and whose M8 tracks are cut
# over the pin's row, so it can only be reached from below along M7
begin_case one_direction soc_g
header "a sink that can only be reached from below along M7"
die 0 0 150 110
master blk_core 60 36 {{ck 1.000 18.000 7.000 18.064}} {{30 8 54 28}}
master blk_pocket 60 36 {{ck 20.000 18.000 26.000 18.064}} {{16 19 60 36} {16 10 60 30 M8} {0 10 16 30 M8} {16 0 18 19 M7} {28 0 60 19 M7}}
place u_left blk_core 8 8 N
place u_pocket blk_pocket 8 62 N
place u_right blk_core 82 34 MY
clock clk_a 1000 south 75
mode func sel 0
foreach pin {u_left/ck u_pocket/ck u_right/ck} { reach $pin func clk_a - }
write_problem

# Sixteen small partitions in a 4 x 4 grid with 10 um channels. Neighbouring
# branches want their detours on the same few free tracks, so two of them
# can pick the same track in one balancing round.
begin_case crowded_grid soc_i
header "sixteen small partitions in a 4 x 4 grid with 10 um channels"
die 0 0 170 130
master blk_small 30 20 {{ck 2.000 10.000 8.000 10.064}} {{12 4 24 16}}
master blk_far 30 20 {{ck 2.000 10.000 8.000 10.064}} {{12 4 24 16}}
for {set column 0} {$column < 4} {incr column} {
    for {set row 0} {$row < 4} {incr row} {
        set master [expr {($column + $row) % 3 == 0 ? "blk_far" : "blk_small"}]
        place u_${column}_$row $master [expr {10 + 40 * $column}] [expr {10 + 30 * $row}] [lindex {N MX} [expr {$row % 2}]]
        reach u_${column}_$row/ck func clk_a -
    }
}
clock clk_a 1000 south 81
mode func sel 0
write_problem

# Six partitions of one insertion over a row of three with 65 ps less at SS
# and 36 ps less at FF, the stage ratio. The three low sinks should share one
# chain of delay stages instead of one chain each.
begin_case low_group soc_j
header "six partitions of one insertion over a row of three with 65 ps less"
die 0 0 228 150
master blk_core 60 36 {{ck 1.000 18.000 7.000 18.064}} {{30 8 54 28}}
master blk_low 60 30 {{ck 48.000 27.000 54.000 27.064}} {{16 4 44 22}}
foreach column {0 1 2} x {12 84 156} {
    set orient [expr {$column == 1 ? "MY" : "N"}]
    place u_low_$column blk_low $x 12 $orient
    place u_core_${column}_0 blk_core $x 54 $orient
    place u_core_${column}_1 blk_core $x 102 MX
}
clock clk_a 1000 south 78
mode func sel 0
foreach column {0 1 2} {
    foreach pin [list u_low_$column/ck u_core_${column}_0/ck u_core_${column}_1/ck] { reach $pin func clk_a - }
}
write_problem

# Two sinks whose insertion differs by 520 ps at SS and 60 ps at FF. With
# knob ratios between 1.35 and 1.9, balancing them would take more than a
# clock period of added delay, so the engine must report the miss.
begin_case out_of_reach soc_k
header "a sink 520 ps later at SS and 60 ps later at FF than its sibling"
die 0 0 150 60
master blk_core 60 36 {{ck 1.000 18.000 7.000 18.064}} {{30 8 54 28}}
master blk_steep 60 36 {{ck 1.000 18.000 7.000 18.064}} {{30 8 54 28}}
place u_left blk_core 8 12 N
place u_steep blk_steep 82 12 MY
clock clk_a 1000 south 75
mode func sel 0
reach u_left/ck func clk_a -
reach u_steep/ck func clk_a -
write_problem

# Error cases built on a one-clock problem

proc edit_case {name pattern replacement} {
    set path [file join $::cases_dir $name.problem]
    set in [open $path]
    set text [read $in]
    close $in
    if {![regsub -line $pattern $text $replacement text]} { error "$name: no line matches $pattern" }
    set out [open $path w]
    puts -nonewline $out $text
    close $out
}

proc small_case {name header_text} {
    begin_case $name soc_h
    header $header_text
    die 0 0 150 60
    master blk_core 60 36 {{ck 1.000 18.000 7.000 18.064}} {{30 8 54 28}}
    place u_left blk_core 8 12 N
    place u_right blk_core 82 12 MY
    clock clk_a 1000 south 75
    mode func sel 0
}

small_case small_good "one clock and two partitions, the base of the error cases"
reach u_left/ck func clk_a -
reach u_right/ck func clk_a -
write_problem

small_case err_unequal_arcs "a partition model whose min and max clock-tree-path arcs differ"
master blk_skewed 60 36 {{ck 1.000 18.000 7.000 18.064}} {{30 8 54 28}}
place u_odd blk_skewed 8 12 N
set case(places) [lrange $case(places) 1 end]
reach u_odd/ck func clk_a -
reach u_right/ck func clk_a -
write_problem

small_case err_no_arc "a sink whose model has no insertion arc"
master blk_noarc 60 36 {{ck 1.000 18.000 7.000 18.064}} {{30 8 54 28}}
place u_odd blk_noarc 8 12 N
set case(places) [lrange $case(places) 1 end]
reach u_odd/ck func clk_a -
reach u_right/ck func clk_a -
write_problem

small_case err_missing_corner "a sink whose master has no model at the fast corner"
master blk_slowonly 60 36 {{ck 1.000 18.000 7.000 18.064}} {{30 8 54 28}}
place u_odd blk_slowonly 8 12 N
set case(places) [lrange $case(places) 1 end]
reach u_odd/ck func clk_a -
reach u_right/ck func clk_a -
write_problem

small_case err_unreachable_pin "a clock pin under an M7 and M8 keep-out that extends 3 um past it"
master blk_buried 60 36 {{ck 10.000 18.000 16.000 18.064}} {{7 15 19 21} {30 8 54 28}}
place u_odd blk_buried 8 12 N
set case(places) [lrange $case(places) 1 end]
reach u_odd/ck func clk_a -
reach u_right/ck func clk_a -
write_problem

small_case err_version "a problem file of another format version"
reach u_left/ck func clk_a -
reach u_right/ck func clk_a -
write_problem
edit_case err_version {^dome-problem 1$} {dome-problem 2}

array set case $mux_free_case
set case(name) err_muxfree_width
set case(header) "a movable mux whose width is not a whole number of sites"
write_problem
edit_case err_muxfree_width {^muxfree u_mux 0.540$} {muxfree u_mux 0.500}

small_case err_units "a problem file in nanoseconds"
reach u_left/ck func clk_a -
reach u_right/ck func clk_a -
write_problem
edit_case err_units {^units um ps fF kohm$} {units um ns fF kohm}

small_case err_short_record "a sink record with a missing coordinate"
reach u_left/ck func clk_a -
reach u_right/ck func clk_a -
write_problem
edit_case err_short_record {^(sink u_right/ck blk_core ck MY M6 \S+ \S+ \S+) \S+$} {\1}

small_case err_unknown_record "a record kind that the format does not have"
reach u_left/ck func clk_a -
reach u_right/ck func clk_a -
extra "shield M7 24.592 0 60"
write_problem

small_case err_bad_number "a coordinate that is not a number"
reach u_left/ck func clk_a -
reach u_right/ck func clk_a -
write_problem
edit_case err_bad_number {^die 0.000 0.000 150.000 60.000$} {die 0.000 0.000 150.000 6O.000}

small_case err_unknown_layer "a reserved track on a layer with no layer record"
reach u_left/ck func clk_a -
reach u_right/ck func clk_a -
extra "track M10 30.000 0.000 150.000"
write_problem

# Front-end design: two stand-in partitions on one clock, as DEF over the
# ASAP7 rows. The second file places one copy R90, which the tool refuses.
# The third uses a copy of the stand-in whose insertion is 520 ps later at SS
# and 60 ps later at FF, which no trunk can balance. Its LEF is blk_stub.lef
# under the other name.

model blk_stub {{ck 3.0 120.0 70.0}}
model blk_stub_steep {{ck 3.0 640.0 130.0}}

set in [open [file join $cases_dir frontend blk_stub.lef]]
set lef [read $in]
close $in
set out [open [file join $cases_dir frontend blk_stub_steep.lef] w]
puts -nonewline $out [string map {blk_stub blk_stub_steep} $lef]
close $out

# With `mux`, clk_a also reaches u_mux/B1, a second port clk_b reaches
# u_mux/A1, and the mux in the north-east corner clocks u_b.
proc write_def {name orient_b {master_b blk_stub} {mux 0}} {
    global cases_dir
    set out [open [file join $cases_dir frontend $name.def] w]
    puts $out "VERSION 5.8 ;"
    puts $out "DIVIDERCHAR \"/\" ;"
    puts $out "BUSBITCHARS \"\[\]\" ;"
    puts $out "DESIGN soc_fe ;"
    puts $out "UNITS DISTANCE MICRONS 1000 ;"
    puts $out "DIEAREA ( 0 0 ) ( 120000 70000 ) ;"
    for {set row 0} {$row < 259} {incr row} {
        puts $out "ROW ROW_$row asap7sc7p5t 0 [expr {$row * 270}] [expr {$row % 2 ? "FS" : "N"}] DO 2222 BY 1 STEP 54 0 ;"
    }
    puts $out "COMPONENTS [expr {$mux ? 3 : 2}] ;"
    puts $out "- u_a blk_stub + FIXED ( 10000 20000 ) N ;"
    puts $out "- u_b $master_b + FIXED ( 70000 20000 ) $orient_b ;"
    if {$mux} {
        puts $out "- u_mux AO22x2_ASAP7_75t_R + PLACED ( 115020 64800 ) N ;"
    }
    puts $out "END COMPONENTS"
    puts $out "PINS [expr {$mux ? 4 : 1}] ;"
    puts $out "- clk_a + NET clk_a + DIRECTION INPUT + USE CLOCK"
    puts $out "  + LAYER M7 ( -16 0 ) ( 16 500 ) + FIXED ( 59408 0 ) N ;"
    if {$mux} {
        puts $out "- clk_b + NET clk_b + DIRECTION INPUT + USE CLOCK"
        puts $out "  + LAYER M7 ( -16 0 ) ( 16 500 ) + FIXED ( 61456 0 ) N ;"
        foreach {port x} {sel 2000 sel_n 4000} {
            puts $out "- $port + NET $port + DIRECTION INPUT + USE SIGNAL"
            puts $out "  + LAYER M5 ( -12 0 ) ( 12 500 ) + FIXED ( $x 0 ) N ;"
        }
    }
    puts $out "END PINS"
    if {$mux} {
        puts $out "NETS 5 ;"
        puts $out "- clk_a ( PIN clk_a ) ( u_a ck ) ( u_mux B1 ) + USE CLOCK ;"
        puts $out "- clk_b ( PIN clk_b ) ( u_mux A1 ) + USE CLOCK ;"
        puts $out "- clk_mux ( u_mux Y ) ( u_b ck ) + USE CLOCK ;"
        puts $out "- sel ( PIN sel ) ( u_mux B2 ) + USE SIGNAL ;"
        puts $out "- sel_n ( PIN sel_n ) ( u_mux A2 ) + USE SIGNAL ;"
    } else {
        puts $out "NETS 1 ;"
        puts $out "- clk_a ( PIN clk_a ) ( u_a ck ) ( u_b ck ) + USE CLOCK ;"
    }
    puts $out "END NETS"
    puts $out "END DESIGN"
    close $out
}

write_def soc_fe FN
write_def soc_fe_r90 W
write_def soc_fe_steep FN blk_stub_steep
write_def soc_fe_mux FN blk_stub 1

# Incremental runs

# Each changed problem is solved against the base problem and the engine's
# own solution of it, so only the base and the changed views are written.
# Raised views add 18 ps at SS and 10 ps at FF, the ratio of a delay stage,
# so that a trunk that moves its targets can still meet both corners.
file mkdir [file join $cases_dir incremental]

model blk_tile {{ck 4.0 60.0 33.4}}
model blk_tile {{ck 4.0 78.0 43.4}} file blk_tile_slower
model blk_core {{ck 4.0 198.0 110.0}} file blk_core_slower
model blk_mem {{ck_net 3.0 140.0 79.4} {ck_loc 2.5 130.0 74.4}} file blk_mem_faster

# Four tiles 120 ps (SS) earlier than two cores beside them. The tiles share
# their padding above the point where they part.
proc padded_group_floorplan {} {
    die 0 0 230 130
    master blk_tile 60 30 {{ck 48.000 27.000 54.000 27.064}} {{16 4 44 22}}
    master blk_core 60 36 {{ck 1.000 18.000 7.000 18.064}} {{30 8 54 28}}
    place u_tile_0 blk_tile 10 14 N
    place u_tile_1 blk_tile 82 14 MY
    place u_tile_2 blk_tile 10 86 MX
    place u_tile_3 blk_tile 82 86 MY
    place u_core_0 blk_core 160 14 N
    place u_core_1 blk_core 160 82 MX
    clock clk_a 1000 south 150
    mode func sel 0
    foreach pin {u_tile_0/ck u_tile_1/ck u_tile_2/ck u_tile_3/ck u_core_0/ck u_core_1/ck} { reach $pin func clk_a - }
}

foreach {name views text} {
    padded_group {} "four tiles that share their padding, beside two cores"
    padded_group_slow_core {blk_core blk_core_slower} "the cores 18/10 ps slower, their paths without padding"
    padded_group_slow_tile {blk_tile blk_tile_slower} "all four tiles 18/10 ps slower, behind their shared padding"
} {
    begin_case incremental/$name soc_l
    header $text
    padded_group_floorplan
    uses_models {*}$views
    write_problem
}

begin_case incremental/two_clocks_mux_fast_mem soc_a
header "two_clocks_mux with both memory pins 10/5.6 ps earlier in a new view of blk_mem"
core_and_memory_floorplan
clock clk_a 1000 south 74
clock clk_b 1000 north 72
mux u_mux 72.036 150 {A1 clk_b B1 clk_a}
mode func sel 0
mode sync sel 1
core_and_memory_reach
uses_models blk_mem blk_mem_faster
write_problem
