# A placement trial, judged at global route: the power-grid database placed
# again with the density and padding given, with the block's placement
# regions (flow/<block>/regions.tcl) if TRIAL_REGIONS=1, legalized and
# globally routed against overflow for three rounds. It writes the router's
# congestion report and the congestion map under build/<block>/trial_<name>/
# and changes no stage of the flow.
#   BLOCK=... TRIAL=name TRIAL_DENSITY=0.60 TRIAL_PAD=1 TRIAL_REGIONS=1 \
#       openroad -no_init -exit flow/lib/placement_trial.tcl
source flow/lib/common.tcl
load_stage 2_pdn
set trial_out $out/trial_$::env(TRIAL)
file mkdir $trial_out

read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
free_scan_enable
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
set_dont_use $dont_use
global_connect

set regions [expr {[info exists ::env(TRIAL_REGIONS)] && $::env(TRIAL_REGIONS)}]
source flow/lib/regions.tcl
if {$regions} {
    source flow/$::env(BLOCK)/regions.tcl
}
global_placement -density $::env(TRIAL_DENSITY) -pad_left $::env(TRIAL_PAD) -pad_right $::env(TRIAL_PAD)
if {$regions} {
    remove_placement_regions
}
detailed_placement
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
source flow/lib/congestion_map.tcl
global_route -congestion_report_file $trial_out/congestion.rpt -allow_congestion -congestion_iterations 3 -verbose
regexp {M(\d+)-M(\d+)} $routing_layers -> lowest highest
set map_layers {}
for {set layer $lowest} {$layer <= $highest} {incr layer} {
    lappend map_layers M$layer
}
write_congestion_map $trial_out/congestion.png $trial_out/congestion_map.txt $map_layers $layer_adjustment
