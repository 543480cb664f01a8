set design counter_engine
set rtl_files [list rtl/counter_engine.v {*}[lsort [glob -nocomplain rtl/engine_*.v]] rtl/synchronizer.v rtl/clock_mux.v rtl/clock_gate.v]
set slice_master counter_slice
set pll_master core_pll
set macros [list $slice_master $pll_master]

# slice views, from the routed slice; the typical view is only read in a flat run
set slice_views build/counter_slice
set macro_views [dict create \
    $pll_master [dict create lef views/core_pll/core_pll.lef verilog views/core_pll/core_pll_stub.v \
        lib {SS views/core_pll/core_pll_ss.lib TT views/core_pll/core_pll_tt.lib FF views/core_pll/core_pll_ff.lib}] \
    $slice_master [dict create lef $slice_views/$slice_master.lef verilog rtl/counter_slice.v \
        lib [list SS $slice_views/${slice_master}_SS.lib FF $slice_views/${slice_master}_FF.lib]]]

# synthesis
set flatten 1
set vt_order {LVT RVT SLVT}
set map_vts {LVT RVT}
set synth_period 969.697

# scan
set scan_enable_port scan_enable
set scan_in_port scan_in
set scan_out_port scan_out
set max_chain_length 300
# The top's chains are cut into tiles of 4 columns by 10 rows, so that each
# chain meets few clock leaves and the tree stage's grouping by leaf joins
# them. On the tree of tree 7, 40 tiles grouped by leaf left 3,232 links
# between leaves against 9,937 in stripes, for 99.7 mm of shift wire against
# 35.7 mm (Top clock tree 7 and route); the stripes' links between FIFO
# entries took 7,770 of the 9,426 hold buffers.
set scan_tiles {4 10}
# every scan output behind an AND with the scan enable and a port buffer
# (flow/lib/scan_stitch.tcl)
set scan_out_gate_cell AND2x2_ASAP7_75t_R
set scan_out_buffer_cell BUFx4_ASAP7_75t_R

# floorplan
set core_sizing macros
set core_margin 1.08
set west_channel 10.0
set pair_channel 10.0
set edge_channel 4.0
set track_slack 0.1
set spine_height 48.0
set pll_keepout 8.0
# Each bay is the pll with its keep-out and this slack on both sides. On trees
# 5 and 6 the lower bay, 78 um wide with 1 um of slack, held the response
# FIFOs and the merge at 30% of its area in cells and still left 6,075 of the
# detailed route's 6,777 markers, nine in ten of them on M2 and M3 where the
# cells' pins are reached (Top clock tree 6). 20 um of slack makes both bays
# 116 um wide, half as much area again for the same cells.
set bay_slack 20.0
set north_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set pin_pitch_tracks 1
set pin_margin 0.25

# taps
# Rows narrower than 14 um are removed, which leaves rows only in the spine
# and the two bays, the regions of the top's logic.
set macro_halo {1.08 1.08}
set min_row_width 14.0
set tap_distance 25

# power grid
set strap_pitch 10.8
set upper_pitch 10.8
set bump_pitch 54.0
set bump_pad 16.0

# placement
set global_timing_driven 0

# timing
set corners {SS FF}
set main_mode func
set routing_layers M2-M7

# placement
set place_density 0.60
set setup_margin 0
set hold_margin 10

# clock tree
# Hold at the top is timed flat later with the slices' own paths, which read
# a few ps worse than their views, so repair after the tree keeps 8 ps.
set tree_hold_margin 8

# routing
set layer_adjustment 0.25
