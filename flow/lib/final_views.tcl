# The top's last round reads the slice's views from the slice's last round
# (build/counter_slice/final, make final-views). The top's setup names the
# views that its stages were built on, and flow/lib/common.tcl reads them as
# soon as the setup has set them, so the names are changed as it sets them.
# Sourced ahead of flow/lib/common.tcl.
set final_views build/counter_slice/final

proc use_final_views {name element operation} {
    if {![info exists ::slice_views]} {
        return
    }
    foreach macro [dict keys $::macro_views] {
        set lef [dict get $::macro_views $macro lef]
        if {[file dirname $lef] ne $::slice_views} {
            continue
        }
        set files [list lef $::final_views/[file tail $lef]]
        dict for {corner lib} [dict get $::macro_views $macro lib] {
            lappend files $corner $::final_views/[file tail $lib]
        }
        foreach {kind file} $files {
            if {![file exists $file]} {
                error "final views: no $file (make final-views)"
            }
            if {$kind eq "lef"} {
                dict set ::macro_views $macro lef $file
            } else {
                dict set ::macro_views $macro lib $kind $file
            }
        }
    }
}
trace add variable ::macro_views write use_final_views
