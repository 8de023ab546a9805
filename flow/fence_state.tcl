# Taking the fences of lyssa_lpd down and putting them up again
#
# Timing repair on global routes legalizes the cells that it adds by itself, within 500 sites, and fails where a new
# cell stands in a fence that it does not belong to (DPL-0036 in the global-routing stage). The stages that repair
# on routes take the fences down first and put them up again, with the same members, before their own legalization.

# Removes every fence and returns what put_up_fences needs to make it again, with its members by name
proc take_down_fences {} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set group [lindex [$region getGroups] 0]
        lappend fences [list [$region getName] [$region getRegionType] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [lmap inst [$group getInsts] {$inst getName}]]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    if {![llength $fences]} {
        error "the database has no fences"
    }
    return $fences
}

# Makes the fences from take_down_fences again. A member that repair removed is gone from the database and is left out.
proc put_up_fences {fences} {
    set block [ord::get_db_block]
    foreach fence $fences {
        lassign $fence name type x0 y0 x1 y1 names
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $type
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region $name]
        foreach member $names {
            set inst [$block findInst $member]
            if {$inst ne "NULL"} {
                $group addInst $inst
            }
        }
    }
}
