source flow/lib/common.tcl
source flow/lib/port_registers.tcl
load_stage 3_place

# timing, with the scan enable free as in placement
set ::building_tree 1
read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
free_scan_enable
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
source flow/$::env(BLOCK)/clock.tcl
set_dont_use $dont_use

# clock tree
estimate_parasitics -placement
set tree_net_option {}
if {[llength [info procs before_tree]]} {
    before_tree
}
if {[info exists ::tree_nets]} {
    set tree_net_option [list -clk_nets [join $::tree_nets]]
}
if {![info exists clock_tree_options]} {
    set clock_tree_options {-balance_levels -repair_clock_nets}
}
clock_tree_synthesis {*}$tree_net_option -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -macro_clustering_size $clock_macro_cluster_size \
    -macro_clustering_max_diameter $clock_macro_cluster_diameter {*}$clock_tree_options

# Each macro clock pin gets a buffer of its own beside it. The tree hangs
# SRAMs on one leaf across the core, and their heavy clock pins then saw
# 140 ps of slew at SS.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set macro_buffers 0
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    # the buffer is named here, since insert_buffer crashes naming it itself
    insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_macro_$macro_buffers -net_name clknet_macro_$macro_buffers
    incr macro_buffers
}
detailed_placement
if {![info exists scan_leaf_grouping] || $scan_leaf_grouping} {
    source flow/lib/scan_reorder.tcl
}

# The port budgets count from the mean arrival at the registers, which moves
# with the tree, so the constraints are read again once it stands.
unset ::building_tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
if {[llength [info procs after_tree]]} {
    after_tree
    read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
}
report_figures tree
report_clock_tree tree

# Electrical repair once the tree stands. Each output port that a register or
# a macro pin drives straight gets a buffer beside its pin, and each constant
# load a tie cell of its own. Placement left the scan outputs of the eastern
# slices crossing the top unbuffered (1,264 ps of slew at the port) and one
# tie cell driving 24 loads across the die (1,433 ps).
proc buffer_output_ports {} {
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} continue
        set master [[$driver getInst] getMaster]
        if {![$master isBlock] && ![string match *DF* [$master getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer_cell] port_buffer_$added]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        # The port's net keeps the port's name and the old net takes another:
        # two nets of one name made the netlist of the finished top drive
        # each such port twice.
        set port_name [$bterm getName]
        if {[$net getName] eq $port_name} {
            $net rename core_$port_name
        }
        set port_net [odb::dbNet_create $block $port_name]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        incr added
    }
    utl::info FLW 140 "$added output ports buffered"
}
if {![info exists port_buffer_cell]} {
    set port_buffer_cell BUFx4_ASAP7_75t_R
}
# The repair can put a buffer over a slice, up to 347 rows and 878 sites from
# the nearest row, which is beyond legalization's default reach.
set legal_reach {2000 800}
buffer_output_ports
global_connect
foreach tie {TIEHIx1 TIELOx1} pin {H L} {
    foreach vt $vt_order {
        set name ${tie}_ASAP7_75t_[vt_tag $vt]
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell ne ""} {
            repair_tie_fanout -separation 1 [get_name [get_property $cell library]]/$name/$pin
        }
    }
}
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement
report_figures tree_repaired

# Setup is repaired in functional mode, since a free scan enable reaches the
# clock gates as if it switched every cycle. Hold is repaired with the enable
# free, so that the shift paths are mended too, and every scan input needs a
# buffer or two, hence the larger share of buffers.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
free_scan_enable
repair_timing -hold -hold_margin $tree_hold_margin -max_buffer_percent 40
detailed_placement -max_displacement $legal_reach
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# reports, in functional mode
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
report_figures cts
report_clock_tree cts
report_paths cts
write_db $out/4_cts.odb
