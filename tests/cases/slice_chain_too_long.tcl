# chain 1 appended to chain 0, which then ends on scan_out[0] with about 590 flops
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_INPUT)
set block [[$db getChip] getBlock]

set first_out [$block findBTerm {scan_out[0]}]
set second_in [$block findBTerm {scan_in[1]}]
set second_out [$block findBTerm {scan_out[1]}]
set first_end [$first_out getNet]
set second_end [$second_out getNet]

foreach iterm [[$second_in getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $first_end
    }
}
$first_out disconnect
$second_out disconnect
$first_out connect $second_end
puts "chain 1 appended to chain 0"

odb::write_db $db $::env(CASE_OUTPUT)
