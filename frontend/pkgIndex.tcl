package ifneeded dome_cts 2.0 [list source [file join $dir dome_cts.tcl]]
