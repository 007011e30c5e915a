# Growth of the spread from the tool's last timer pass to the routed and
# extracted chip, per clock, mode and corner
#
#   tclsh flow/measure/growth.tcl TOOL_REPORT MEASURE_DIR [OUT]
#
# Growth is the largest per-pin change of latency less the smallest, so a
# uniform shift counts as none and opposite moves add.

lassign $argv report_path measure_dir out_path
if {$report_path eq "" || $measure_dir eq ""} {
    puts stderr "usage: growth.tcl TOOL_REPORT MEASURE_DIR \[OUT\]"
    exit 2
}

# Predicted latency per pin
set f [open $report_path]
set predicted [dict create]
while {[gets $f line] >= 0} {
    if {[regexp {^(\S+/\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)} $line -> pin mode corner clock latency]} {
        dict set predicted $clock,$mode,$corner,$pin $latency
    }
}
close $f
if {[dict size $predicted] == 0} {
    puts stderr "growth: no pin rows in $report_path"
    exit 1
}

# Routed latency per pin
set routed [dict create]
foreach key [dict keys $predicted] {
    lassign [split $key ,] clock mode corner pin
    set path [file join $measure_dir skew_${mode}_$corner.txt]
    if {![file readable $path]} {
        puts stderr "growth: $path is missing"
        exit 1
    }
    if {![info exists seen($path)]} {
        set seen($path) 1
        set f [open $path]
        while {[gets $f line] >= 0} {
            if {[regexp {^(\S+)\s+(\S+/\S+)\s+-?[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)$} $line -> routed_clock routed_pin latency]} {
                dict set routed $routed_clock,$mode,$corner,$routed_pin $latency
            }
        }
        close $f
    }
}

set lines [list "clock    mode  corner  pins  low growth  pin               high growth  pin               growth"]
set groups [dict create]
dict for {key latency} $predicted {
    lassign [split $key ,] clock mode corner pin
    if {![dict exists $routed $key]} {
        puts stderr "growth: no routed latency for $pin ($clock $mode $corner)"
        exit 1
    }
    dict lappend groups "$clock $mode $corner" [list [expr {[dict get $routed $key] - $latency}] $pin]
}
foreach group [lsort [dict keys $groups]] {
    set moves [lsort -real -index 0 [dict get $groups $group]]
    lassign [lindex $moves 0] low low_pin
    lassign [lindex $moves end] high high_pin
    lappend lines [format "%-8s %-5s %-7s %4d  %+9.2f  %-17s %+10.2f  %-17s %6.2f" {*}$group [llength $moves] \
        $low $low_pin $high $high_pin [expr {$high - $low}]]
}

# Every pin, latest change first within its clock, mode and corner
lappend lines "" [format "%-8s %-5s %-7s %-28s %9s %9s %7s" clock mode corner pin predicted routed change]
foreach group [lsort [dict keys $groups]] {
    foreach move [lsort -real -decreasing -index 0 [dict get $groups $group]] {
        lassign $move change pin
        set key [join [list {*}$group $pin] ,]
        lappend lines [format "%-8s %-5s %-7s %-28s %9.2f %9.2f %+7.2f" {*}$group $pin \
            [dict get $predicted $key] [dict get $routed $key] $change]
    }
}

if {$out_path ne ""} {
    set f [open $out_path w]
    puts $f [join $lines \n]
    close $f
}
puts [join $lines \n]
