yosys -import

set block $::env(BLOCK)
source flow/lib/kit.tcl
source flow/$block/setup.tcl
set out build/$block
file mkdir $out/lib $out/reports

# liberty copies, since abc reads no gzip
set kit_libs {}
foreach lib [cell_libs SS $vt_order] {
    set copy $out/lib/[file rootname [file tail $lib]]
    if {[file extension $lib] eq ".gz"} {
        exec gzip -dc $lib > $copy
    } else {
        file copy -force $lib $copy
    }
    lappend kit_libs $copy
}
set map_libs {}
foreach vt $map_vts {
    lappend map_libs {*}[lsearch -all -inline $kit_libs *_${vt}_SS_*]
}
set seq_lib [lsearch -inline $kit_libs *SEQ_[lindex $vt_order 0]_*]
set tag [vt_tag [lindex $vt_order 0]]

# read, every flavour known so that cells instantiated in the RTL resolve
foreach lib $kit_libs {
    read_liberty -lib -ignore_miss_dir $lib
}
foreach macro $macros {
    if {[macro_verilog $macro] ne ""} {
        read_verilog -lib -sv [macro_verilog $macro]
    } else {
        read_liberty -lib [macro_lib $macro SS]
    }
}
foreach file $rtl_files {
    read_verilog -defer -sv $file
}
hierarchy -check -top $design

# generic synthesis
set flags [list -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$flatten} {
    lappend flags -flatten
}
synth {*}$flags
opt_clean -purge

# flops take the names of their registers
splitnets
yosys rename -wire t:\$_*DFF*

# flops
set dont_use_flags {}
foreach pattern $dont_use {
    lappend dont_use_flags -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_flags
opt

# logic
set constraints $out/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_$tag"
# four BUFx2 inputs on every gate
puts $stream "set_load 3.898"
close $stream
set liberty_flags {}
foreach lib $map_libs {
    lappend liberty_flags -liberty $lib
}
set stat_flags {}
foreach lib $kit_libs {
    lappend stat_flags -liberty $lib
}
set macro_flags {}
foreach macro $macros {
    if {[file exists [macro_lib $macro SS]]} {
        lappend macro_flags -liberty [macro_lib $macro SS]
    }
}
abc -D $synth_period -constr $constraints {*}$liberty_flags {*}$dont_use_flags
setundef -zero
splitnets
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y

# checks and counts
tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$stat_flags {*}$macro_flags
set cells [lindex [tee -q -s result.string select -count t:*] 0]
set flops [lindex [tee -q -s result.string select -count t:DFF* t:SDF* t:DHL* t:DLL*] 0]
set gates [lindex [tee -q -s result.string select -count t:ICG*] 0]
set rams [lindex [tee -q -s result.string select -count t:fakeram*] 0]
set counts "$design: $cells cells, $flops flops, $gates clock gates, $rams SRAMs"
log $counts
set stream [open $out/reports/synth_counts.txt w]
puts $stream $counts
close $stream

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
