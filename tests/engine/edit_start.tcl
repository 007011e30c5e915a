# Edited copy of a front-end start database for the replay tests (openroad -exit)
read_db $::env(DOME_EDIT_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]

# Several edits are separated by semicolons
foreach edit [split $::env(DOME_EDIT) ";"] {
switch [lindex $edit 0] {
    move {
        lassign $edit - name dx
        set inst [$block findInst $name]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $dx}] $y
        $inst setPlacementStatus $status
    }
    buffer {
        set lib [[$db findMaster BUFx2_ASAP7_75t_R] getLib]
        set master [odb::dbMaster_create $lib [lindex $edit 1]]
        $master setWidth 540
        $master setHeight 270
        $master setFrozen
    }
    view {
        odb::dbBox_create [$db findMaster [lindex $edit 1]] [$tech findLayer M1] 0 0 1000 1000
    }
    plant {
        lassign $edit - x y
        set inst [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] dome_test_plant]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    obstruct {
        lassign $edit - layer x0 y0 x1 y1
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    orient {
        lassign $edit - name orient
        set inst [$block findInst $name]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocationOrient $orient
        $inst setPlacementStatus $status
    }
    default {
        error "unknown edit '$edit'"
    }
}
}
write_db $::env(DOME_EDIT_OUT)
