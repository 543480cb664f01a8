set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# drivers and loads
# views of the hardened block are written without the driver, which
# write_timing_model would otherwise fold into every arc
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 $outputs

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port budgets
# Every port meets a register inside the slice, so one budget serves all eight
# placements: of the 940 ps left after setup uncertainty, 600 ps go to the top's
# register and the spine wire to the farthest slice, and 340 ps to the slice's
# own port buffer and the wire to its register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs
