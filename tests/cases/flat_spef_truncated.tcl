# the slice's SPEF with the second half of its nets dropped
set input [open $::env(CASE_INPUT)]
set text [read $input]
close $input
set starts [regexp -all -indices -inline {\n\*D_NET } $text]
if {[llength $starts] < 2} {
    error "no nets in $::env(CASE_INPUT)"
}
set cut [lindex $starts [expr {[llength $starts] / 2}] 0]
set output [open $::env(CASE_OUTPUT) w]
puts $output [string range $text 0 $cut]
close $output
puts "[expr {[llength $starts] - [llength $starts] / 2}] of [llength $starts] nets dropped"
