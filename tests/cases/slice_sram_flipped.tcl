# one east SRAM turned to MY, as if its bank had been put in the west list
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_INPUT)
set block [[$db getChip] getBlock]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "R0"} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        puts "[$inst getName] turned to MY"
        break
    }
}

odb::write_db $db $::env(CASE_OUTPUT)
