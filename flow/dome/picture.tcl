# Placement picture with the trunk, from a routed dome database
# DOME_IN names the database and DOME_PICTURE the PNG. Run headless with
# QT_QPA_PLATFORM=offscreen.

source [file join [file dirname [info script]] trunk.tcl]

read_db $::env(DOME_IN)
set block [ord::get_db_block]

# Only the trunk keeps its wiring
# The display controls can't be set without the GUI, so every other net's
# wiring is removed from the session's copy instead. Nothing is written back.
set trunk [trunk_nets]
foreach net [$block getNets] {
    if {$net in $trunk} {
        continue
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# The offscreen platform gives the view no size, so the die is named as the
# area to draw.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 900 $::env(DOME_PICTURE)
