# the slice's GDS from its last ECO round; its SRAMs stay black boxes
set macro_gds [list counter_slice build/counter_slice/9_eco.gds]
set macro_black_boxes {fakeram_256x128}
