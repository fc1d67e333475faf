# Cells that repair and the clock tree add belong to no group, and the
# legalizer would move them out of every fence. Each one that was put inside
# a fence joins that fence's group instead.
proc join_fences {} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        foreach region [$block getRegions] {
            set box [lindex [$region getBoundaries] 0]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $region addInst $inst
                [lindex [$region getGroups] 0] addInst $inst
                incr joined
                break
            }
        }
    }
    puts "Fences: $joined new cells joined"
}
