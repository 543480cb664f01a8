# A hardened block's own GDS goes into the level above in place of its
# abstract, so that the GDS holds what sign-off compares against the block's
# library. The block's setup may name them in flow/BLOCK/gds.tcl:
#   macro_gds        {MACRO GDS ...}   the blocks' own GDS
#   macro_black_boxes {NAME ...}       cells that stay empty inside them
# Macros without a GDS stay black boxes.
set macro_gds {}
set macro_black_boxes {}
if {[file exists flow/$::env(BLOCK)/gds.tcl]} {
    source flow/$::env(BLOCK)/gds.tcl
}

proc macro_gds_files {} {
    set files {}
    foreach {macro file} $::macro_gds {
        if {![file exists $file]} {
            utl::error FLW 244 "no GDS $file for $macro"
        }
        lappend files [file normalize $file]
    }
    return $files
}

proc gds_black_boxes {} {
    set names {}
    foreach macro $::macros {
        if {![dict exists $::macro_gds $macro]} {
            lappend names $macro
        }
    }
    return [concat $names $::macro_black_boxes]
}
