# u_slice3 taken out of the top's netlist
set input [open $::env(CASE_INPUT)]
set output [open $::env(CASE_OUTPUT) w]
set removed 0
set inside 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*counter_slice u_slice3 } $line]} {
        set inside 1
        set removed 1
    }
    if {!$inside} {
        puts $output $line
    } elseif {[string match {*);} $line]} {
        set inside 0
    }
}
close $input
close $output
if {!$removed} {
    error "no u_slice3 in $::env(CASE_INPUT)"
}
puts "u_slice3 removed"
