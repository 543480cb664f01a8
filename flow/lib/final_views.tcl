# The top's last round reads the slice's timing views from the slice's last
# round (build/counter_slice/final, make final-views). The top's setup names
# the views that its stages were built on, and flow/lib/common.tcl reads them
# as soon as the setup has set them, so the names are changed as it sets
# them. The LEF stays the one that the layout was built with, which
# sign-off holds the layout to; the last round's differs from it only in
# the obstructions of the implant layers.
# Sourced ahead of flow/lib/common.tcl.
set final_views build/counter_slice/final

proc use_final_views {name element operation} {
    if {![info exists ::slice_views]} {
        return
    }
    foreach macro [dict keys $::macro_views] {
        if {[file dirname [dict get $::macro_views $macro lef]] ne $::slice_views} {
            continue
        }
        set libs {}
        dict for {corner lib} [dict get $::macro_views $macro lib] {
            set file $::final_views/[file tail $lib]
            if {![file exists $file]} {
                error "final views: no $file (make final-views)"
            }
            lappend libs $corner $file
        }
        dict set ::macro_views $macro lib $libs
    }
}
trace add variable ::macro_views write use_final_views
