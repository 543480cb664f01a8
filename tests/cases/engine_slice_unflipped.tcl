# u_slice5 left upright in the lower row
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_INPUT)
set block [[$db getChip] getBlock]

set slice [$block findInst u_slice5]
set status [$slice getPlacementStatus]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setOrient R0
$slice setLocation $x $y
$slice setPlacementStatus $status
puts "u_slice5 turned to R0"

odb::write_db $db $::env(CASE_OUTPUT)
