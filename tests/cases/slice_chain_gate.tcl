# chain 5 ends through a scan output gate, a two-input AND before the port,
# whose other input is the scan enable (CASE_KIND good) or reset_n (bad)
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_INPUT)
set block [[$db getChip] getBlock]

set enable_port [dict get {good scan_enable bad reset_n} $::env(CASE_KIND)]
set port [$block findBTerm {scan_out[5]}]
set chain_net [$port getNet]
set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] scan_out_gate_5]
set gate_net [odb::dbNet_create $block scan_out_gated_5]
$port disconnect
[$gate findITerm A] connect $chain_net
[$gate findITerm B] connect [[$block findBTerm $enable_port] getNet]
[$gate findITerm Y] connect $gate_net
$port connect $gate_net
puts "scan_out\[5\] gated by $enable_port"

odb::write_db $db $::env(CASE_OUTPUT)
