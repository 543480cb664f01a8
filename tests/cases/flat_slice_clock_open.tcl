# the clock pin of u_slice6 left unconnected in the top's netlist
set input [open $::env(CASE_INPUT)]
set text [read $input]
close $input
if {![regsub {(\n\s*counter_slice u_slice6 \(\.clk\()[^)]*\)} $text {\1)} text]} {
    error "no clock connection of u_slice6 in $::env(CASE_INPUT)"
}
set output [open $::env(CASE_OUTPUT) w]
puts -nonewline $output $text
close $output
puts "u_slice6 clk left open"
