# Timer pass for one mode and one corner, run in a fresh openroad by the front end.
# DOME_TIMER_JOB names a file that holds a Tcl dict with the job's settings.

set job_file $::env(DOME_TIMER_JOB)
set f [open $job_file]
set job [read $f]
close $f

set out_path [dict get $job out]
set out [open $out_path.tmp w]

proc to_ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

read_db [dict get $job db]

# Liberty of the corner
# Every read_liberty of the corner script goes through this wrapper, so that
# the files can be listed whatever the script looks like.
set corner [dict get $job corner]
set ::env(DOME_CORNER) $corner
set liberty_files {}
rename ::read_liberty ::dome_read_liberty
proc ::read_liberty {args} {
    lappend ::liberty_files [file normalize [lindex $args end]]
    uplevel 1 [list ::dome_read_liberty {*}$args]
}
source [dict get $job corner_script]
rename ::read_liberty {}
rename ::dome_read_liberty ::read_liberty
if {$liberty_files eq ""} {
    error "corner $corner: its script read no Liberty file"
}
source [dict get $job rc_script]

set ::env(DOME_MODE) [dict get $job mode]
read_sdc [dict get $job sdc]

# Static inputs of trunk cells
# OpenSTA 26Q2 merges the slew of an arc from a pin held by case analysis
# into the cell's output, so the clock mux's select pins, several hundred ps
# slow on their long nets, set the clock slew behind the mux. Only trunk nets
# carry the clock, so every arc from another input of a trunk driver is
# disabled. The dome path buffers those inputs beside the cell before routing,
# which leaves the routed chip's timer with the clock arc's slew as well.
set trunk_nets [dict get $job nets]
foreach name $trunk_nets {
    set trunk_net [get_nets -quiet $name]
    if {$trunk_net eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $trunk_net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        foreach input [get_pins -of_objects $cell -filter "direction==input"] {
            set net [get_nets -quiet -of_objects $input]
            if {$net ne "" && [get_full_name $net] ni $trunk_nets} {
                set_disable_timing -from [get_property $input lib_pin_name] \
                    -to [get_property $driver lib_pin_name] $cell
            }
        }
    }
}

# Parasitics
# Placement estimates first, so that only the trunk nets take the extracted RC.
estimate_parasitics -placement
if {[dict get $job spef] ne ""} {
    read_spef [dict get $job spef]
}

# Corner facts
foreach file $liberty_files {
    puts $out "liberty $file"
}
set tech [ord::get_db_tech]
set scene [sta::cmd_scene]
foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "ROUTING" || $type eq "CUT"} {
        set resistance [est::layer_resistance $layer $scene]
        set capacitance [est::layer_capacitance $layer $scene]
        # Per metre for a routing layer, per cut for a via layer
        set scale [expr {$type eq "ROUTING" ? 1e-9 : 1e-3}]
        puts $out "layer [$layer getName] $type [format %.6g [expr {$resistance * $scale}]] [format %.6g [expr {$capacitance * 1e9}]]"
    }
}
foreach master [dict get $job masters] {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] != 1} {
        puts $out "model $master - [llength $cells]"
        continue
    }
    set library [lindex [split [get_full_name [lindex $cells 0]] /] 0]
    puts $out "model $master [file normalize [get_property [get_libs $library] filename]] 1"
}
foreach name [dict get $job buffers] {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] == 1 && [get_property [lindex $cells 0] is_buffer]} {
        puts $out "buffer $name"
    }
}

# Clocks and case values
foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] { get_full_name $source }]
    puts $out "clock [get_name $clock] [to_ps [$clock period]] $sources"
}

# Clock port transitions
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_ports -quiet [get_full_name $source]]
        if {$port ne ""} {
            set rise [get_property $port slew_max_rise]
            set fall [get_property $port slew_max_fall]
            if {[string is double -strict $rise] && [string is double -strict $fall]} {
                puts $out "portslew [get_full_name $port] [format %.3f [expr {max($rise, $fall)}]]"
            }
        }
    }
}
foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin_error pin [get_full_name $port]]]
    if {$value eq "0" || $value eq "1"} {
        puts $out "case [get_full_name $port] $value"
    }
}

# Arrivals
# One line per pin, clock and edge, from the rising and falling paths the
# timer keeps at the pin.
foreach name [dict get $job pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts $out "missing $name"
        continue
    }
    set vertex [lindex [$pin vertices] 0]
    get_property $pin arrival_max_rise
    foreach edge {rise fall} {
        set slew [to_ps [$vertex slew $edge max]]
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            set clock [lindex $tag 3]
            if {$clock eq "unclocked" || [lsearch -exact $tag "(clock"] < 0} {
                continue
            }
            set edges [lmap time [[get_clocks $clock] waveform] { expr {$time * 1e12} }]
            set arrival [expr {[$path arrival] * 1e12 - [lindex $edges [expr {$edge eq "fall"}]]}]
            puts $out "arrival $name $clock $edge [format %.3f $arrival] $slew"
        }
        $paths finish
    }
}

# Trunk nets over their limits
foreach name [dict get $job nets] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {[string is double -strict $rise] && [string is double -strict $fall]} {
            puts $out "slew [get_full_name $pin] [format %.3f [expr {max($rise, $fall)}]]"
        }
    }
}

close $out
file rename -force $out_path.tmp $out_path
