# one standard cell placed 4 um below the pll, inside its keep-out
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_INPUT)
set block [[$db getChip] getBlock]

set pll [$block findInst u_pll]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell $inst
        break
    }
}
set box [$pll getBBox]
$cell setPlacementStatus PLACED
$cell setLocation [$box xMin] [expr {[$box yMin] - 4 * $dbu - [[$cell getMaster] getHeight]}]
puts "[$cell getName] moved below [$pll getName]"

odb::write_db $db $::env(CASE_OUTPUT)
