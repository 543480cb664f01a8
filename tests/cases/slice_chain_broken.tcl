# the scan input of one flop in the middle of chain 5 left open
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_INPUT)
set block [[$db getChip] getBlock]

set net [[$block findBTerm {scan_in[5]}] getNet]
for {set step 0} {$step < 100} {incr step} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set flop [$iterm getInst]
        }
    }
    set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
puts "[$flop getName] SI disconnected"

odb::write_db $db $::env(CASE_OUTPUT)
