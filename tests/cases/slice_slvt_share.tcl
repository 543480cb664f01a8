# every third standard cell swapped to its SLVT twin, about a third of the slice
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_INPUT)
set block [[$db getChip] getBlock]

set swapped 0
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)[LR]$} [$master getName] -> stem]} {
        continue
    }
    if {[incr index] % 3} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "$swapped cells swapped to SLVT"

odb::write_db $db $::env(CASE_OUTPUT)
