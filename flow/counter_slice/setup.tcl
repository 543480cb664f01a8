set design counter_slice
set rtl_files [list rtl/counter_slice.v {*}[lsort [glob -nocomplain rtl/slice_*.v]] rtl/counter_sram.v rtl/clock_gate.v]
set macros {fakeram_256x128}

# synthesis
set flatten 1
set vt_order {LVT RVT SLVT}
# abc maps to LVT alone, the fastest flavour without a share limit, and
# timing repair brings in SLVT where a path needs it
set map_vts {LVT}
set synth_period 969.697

# floorplan
set scan_enable_port scan_enable
set scan_in_port scan_in
set scan_out_port scan_out
set max_chain_length 300
set core_sizing utilization
set utilization 0.52
set aspect_ratio 2.0
set core_margin 1.08
set macro_halo {2.16 2.16}
set min_row_width 14.0
set tap_distance 25
set pin_layer M5
set pin_pitch_tracks 2
set bus_gap_tracks 6
set pin_size {0.024 0.144}
set pin_order {req_lane0 req_lane1 req_valid req_credit rsp_credit rsp_valid rsp_data ready clk reset_n scan_enable scan_in scan_out}

# timing
set corners {SS FF}
set main_mode func
set routing_layers M2-M6

# placement
set place_density 0.62
set setup_margin 0
set hold_margin 10

# clock tree
# Hold inside the slice reads 4 to 6 ps worse when the design is timed flat,
# so repair after the tree keeps 8 ps. At 15 ps nearly every shift link took
# one or two buffers (7,996 in all).
set tree_hold_margin 8

# routing
set layer_adjustment 0.25

# views
set abstract_stage 6_final
