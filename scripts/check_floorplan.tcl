set scan_procs_only 1
source scripts/check_scan_chains.tcl

proc input {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set level $::env(BLOCK)
set database [input CHECK_DB build/$level/3_place.odb]

# Before global placement the standard cells have no place and the chains are
# not stitched, so the items that need them are skipped, and say so.
set stage [input CHECK_STAGE ""]
set early [expr {$stage in {1_floorplan 2_pdn}}]

# results, one line an item
set counts [dict create PASS 0 FAIL 0 OPEN 0 SKIP 0]

proc check {item body} {
    set code [catch {uplevel 1 $body} outcome]
    if {$code == 1} {
        set outcome [list FAIL "not measured: $outcome"]
    }
    lassign $outcome status figure
    puts "CHECK $status $::level $item: $figure"
    dict incr ::counts $status
}

proc verdict {ok} {
    expr {$ok ? "PASS" : "FAIL"}
}

# databases, each read once
set databases [dict create]

proc database {path} {
    if {![dict exists $::databases $path]} {
        dict set ::databases $path [read_block $path]
    }
    return [dict get $::databases $path]
}

proc microns {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

# flow settings, read in an interpreter of their own as the flow reads them
set setup_file [input CHECK_SETUP flow/$level/setup.tcl]
set settings [interp create]
set settings_error ""
if {[catch {$settings eval [list source flow/lib/kit.tcl]; $settings eval [list source $setup_file]} message]} {
    set settings_error "$setup_file unreadable: $message"
}

proc setting {name} {
    if {$::settings_error ne ""} {
        error $::settings_error
    }
    if {[catch {$::settings eval [list set $name]} value]} {
        error "$name is not set in $::setup_file"
    }
    return $value
}

proc highest_layer {layers} {
    if {![regexp {^M([0-9]+)-M([0-9]+)$} $layers -> lowest highest]} {
        error "routing_layers '$layers' not understood"
    }
    return $highest
}

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# what keeps a pin off its edge, or nothing
proc pin_fault {bterm edge layer die} {
    set boxes 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
            return unplaced
        }
        foreach box [$bpin getBoxes] {
            incr boxes
            if {$layer ne "" && [[$box getTechLayer] getName] ne $layer} {
                return "on [[$box getTechLayer] getName]"
            }
            if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
                return "outside the die"
            }
            set touches [dict get [dict create \
                south [expr {[$box yMin] == [$die yMin]}] \
                north [expr {[$box yMax] == [$die yMax]}] \
                west [expr {[$box xMin] == [$die xMin]}] \
                east [expr {[$box xMax] == [$die xMax]}]] $edge]
            if {!$touches} {
                return "off the $edge edge"
            }
        }
    }
    if {!$boxes} {
        return "no pin shape"
    }
    return ""
}

proc signal_bterms {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend found $bterm
        }
    }
    return $found
}

proc listed {names} {
    set shown [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} {
        append shown " and [expr {[llength $names] - 5}] more"
    }
    return $shown
}

switch $level {
    counter_slice {
        check "routing layers" {
            set layers [setting routing_layers]
            set highest [highest_layer $layers]
            list [verdict [expr {$highest <= 6}]] "$layers in the settings (at most M6)"
        }

        # Starting utilization is a floorplan figure, so it is measured on the
        # floorplan database, before repair adds buffers.
        check utilization {
            set floorplan_database [input FLOORPLAN_DB build/$level/1_floorplan.odb]
            set block [database $floorplan_database]
            set area 0
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
                    continue
                }
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
            set core [$block getCoreArea]
            set percent [expr {100 * $area / ([$core dx] * double([$core dy]))}]
            list [verdict [expr {abs($percent - 52) <= 1}]] \
                [format "%.1f%% of a %.1f um2 core (52%% +/- 1 point) in %s" $percent \
                    [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}] $floorplan_database]
        }

        check outline {
            set block [database $database]
            set die [$block getDieArea]
            set ratio [expr {double([$die dy]) / [$die dx]}]
            list [verdict [expr {abs($ratio / 2 - 1) <= 0.02}]] \
                [format "%.3f x %.3f um, height %.3f times the width (2 within 2%%)" \
                    [microns $block [$die dx]] [microns $block [$die dy]] $ratio]
        }

        check "SRAM placement" {
            set block [database $database]
            set core [$block getCoreArea]
            set tolerance [$block getDbUnitsPerMicron]
            set west 0
            set east 0
            set misplaced {}
            foreach master [setting macros] {
                foreach inst [instances_of $block $master] {
                    set box [$inst getBBox]
                    set orient [$inst getOrient]
                    if {$orient eq "MY" && [$box xMin] - [$core xMin] <= $tolerance} {
                        incr west
                    } elseif {$orient eq "R0" && [$core xMax] - [$box xMax] <= $tolerance} {
                        incr east
                    } else {
                        lappend misplaced [format "%s %s at x %.3f" [$inst getName] $orient [microns $block [$box xMin]]]
                    }
                }
            }
            set figure "$west MY on the west edge, $east R0 on the east edge (two of each)"
            if {[llength $misplaced]} {
                append figure ", misplaced [listed $misplaced]"
            }
            list [verdict [expr {$west == 2 && $east == 2 && ![llength $misplaced]}]] $figure
        }

        check "signal pins" {
            set block [database $database]
            set die [$block getDieArea]
            set pins [signal_bterms $block]
            set wrong {}
            foreach bterm $pins {
                set fault [pin_fault $bterm south M5 $die]
                if {$fault ne ""} {
                    lappend wrong "[$bterm getName] ($fault)"
                }
            }
            set figure "[expr {[llength $pins] - [llength $wrong]}] of [llength $pins] on the south edge on M5"
            if {[llength $wrong]} {
                append figure ", but [listed $wrong]"
            }
            list [verdict [expr {[llength $pins] && ![llength $wrong]}]] $figure
        }

        check "scan chains" {
            if {$early} {
                return [list SKIP "not judged on $stage, the chains are stitched in global placement"]
            }
            set block [database $database]
            chain_verdict $block [trace_chains $block {}] 300
        }
    }

    counter_engine {
        check "routing layers" {
            set layers [setting routing_layers]
            set highest [highest_layer $layers]
            list [verdict [expr {$highest <= 7}]] "$layers in the settings (at most M7)"
        }

        check "slice rows" {
            set block [database $database]
            set slice_master [setting slice_master]
            set slices [instances_of $block $slice_master]
            if {[llength $slices] != 8} {
                return [list FAIL "[llength $slices] instances of $slice_master, eight expected"]
            }
            set faults {}
            for {set index 0} {$index < 8} {incr index} {
                set inst [$block findInst u_slice$index]
                if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
                    return [list FAIL "u_slice$index is not an instance of $slice_master"]
                }
                set expected [expr {$index < 4 ? "R0" : "MX"}]
                if {[$inst getOrient] ne $expected} {
                    lappend faults "u_slice$index is [$inst getOrient]"
                }
                set slice_box($index) [$inst getBBox]
            }
            foreach first {0 1 2 4 5 6} {
                set next [expr {$first + 1}]
                if {[$slice_box($first) xMax] > [$slice_box($next) xMin]} {
                    lappend faults "u_slice$next is not east of u_slice$first"
                }
            }
            set upper_bottom [tcl::mathfunc::min {*}[lmap index {0 1 2 3} {$slice_box($index) yMin}]]
            set lower_top [tcl::mathfunc::max {*}[lmap index {4 5 6 7} {$slice_box($index) yMax}]]
            if {$upper_bottom <= $lower_top} {
                lappend faults "the rows overlap"
            }
            set figure [format "u_slice0 to 3 R0 above, u_slice4 to 7 MX below a spine of %.1f um" \
                [microns $block [expr {$upper_bottom - $lower_top}]]]
            if {[llength $faults]} {
                set figure [format "%s, spine %.1f um" [listed $faults] [microns $block [expr {$upper_bottom - $lower_top}]]]
            }
            list [verdict [expr {![llength $faults]}]] $figure
        }

        # The bay of the pll between slices 1 and 2, the bay between slices 5 and 6
        # and the spine are logic regions of the top, not channels.
        check channels {
            set block [database $database]
            set die [$block getDieArea]
            for {set index 0} {$index < 8} {incr index} {
                set inst [$block findInst u_slice$index]
                if {$inst eq "NULL"} {
                    error "u_slice$index not found"
                }
                set slice_box($index) [$inst getBBox]
            }
            set channels {}
            foreach row {upper lower} first {0 4} {
                set second [expr {$first + 1}]
                set third [expr {$first + 2}]
                set fourth [expr {$first + 3}]
                lappend channels "$row west" 10 [expr {[$slice_box($first) xMin] - [$die xMin]}]
                lappend channels "u_slice$first-$second" 10 [expr {[$slice_box($second) xMin] - [$slice_box($first) xMax]}]
                lappend channels "u_slice$third-$fourth" 10 [expr {[$slice_box($fourth) xMin] - [$slice_box($third) xMax]}]
                lappend channels "$row east" 4 [expr {[$die xMax] - [$slice_box($fourth) xMax]}]
            }
            set north [tcl::mathfunc::max {*}[lmap index {0 1 2 3} {expr {[$die yMax] - [$slice_box($index) yMax]}}]]
            set south [tcl::mathfunc::max {*}[lmap index {4 5 6 7} {expr {[$slice_box($index) yMin] - [$die yMin]}}]]
            lappend channels north 4 $north south 4 $south
            set widest 0
            set faults {}
            set shown {}
            foreach {name planned width} $channels {
                set width [microns $block $width]
                set widest [expr {max($widest, $width)}]
                lappend shown [format "%s %.2f" $name $width]
                if {$width > 12 || abs($width - $planned) > 0.5} {
                    lappend faults [format "%s %.2f um against %g" $name $width $planned]
                }
            }
            set figure [format "widest %.2f um (at most 12, planned 10 and 4 within 0.5): %s" $widest [join $shown ", "]]
            if {[llength $faults]} {
                set figure "[listed $faults]; $figure"
            }
            list [verdict [expr {![llength $faults]}]] $figure
        }

        check "PLL keep-out" {
            set block [database $database]
            set pll_master [setting pll_master]
            set plls [instances_of $block $pll_master]
            if {[llength $plls] != 1} {
                return [list FAIL "[llength $plls] instances of $pll_master, one expected"]
            }
            set pll [lindex $plls 0]
            set pll_box [$pll getBBox]
            set margin [expr {8 * [$block getDbUnitsPerMicron]}]
            set x_min [expr {[$pll_box xMin] - $margin}]
            set y_min [expr {[$pll_box yMin] - $margin}]
            set x_max [expr {[$pll_box xMax] + $margin}]
            set y_max [expr {[$pll_box yMax] + $margin}]

            # the blockage stops at the core edge
            set core [$block getCoreArea]
            set covered 0
            foreach blockage [$block getBlockages] {
                set area [$blockage getBBox]
                if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
                    continue
                }
                if {[$area xMin] <= max($x_min, [$core xMin]) && [$area yMin] <= max($y_min, [$core yMin]) &&
                    [$area xMax] >= min($x_max, [$core xMax]) && [$area yMax] >= min($y_max, [$core yMax])} {
                    set covered 1
                }
            }

            set intruders {}
            set unplaced 0
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                if {![$inst isPlaced]} {
                    incr unplaced
                    continue
                }
                set cell [$inst getBBox]
                if {[$cell xMax] > $x_min && [$cell xMin] < $x_max && [$cell yMax] > $y_min && [$cell yMin] < $y_max} {
                    lappend intruders [$inst getName]
                }
            }
            set figure "no [expr {$unplaced ? "placed " : ""}]standard cell within 8 um of [$pll getName]"
            if {[llength $intruders]} {
                set figure "[llength $intruders] standard cells within 8 um of [$pll getName] ([listed $intruders])"
            }
            append figure [expr {$covered ? ", hard placement blockage over the keep-out" : ", no hard placement blockage covers the keep-out"}]
            set status [verdict [expr {$covered && ![llength $intruders]}]]

            # unplaced cells are a skip only before global placement
            if {$unplaced} {
                append figure ", $unplaced not placed and not judged"
                if {$status eq "PASS"} {
                    set status [expr {$early ? "SKIP" : "FAIL"}]
                }
            }
            list $status $figure
        }

        check "pin edges" {
            set block [database $database]
            set die [$block getDieArea]
            set sides {
                north {pcs_* pll_ref_clk clk_out}
                west {s_axi_* axi_clk_out pll_reset_n core_reset_n axi_reset_n test_clk test_mode scan_*}
            }
            set placed [dict create north 0 west 0]
            set wrong {}
            foreach bterm [signal_bterms $block] {
                set name [$bterm getName]
                set side ""
                dict for {edge patterns} $sides {
                    foreach pattern $patterns {
                        if {[string match $pattern $name]} {
                            set side $edge
                        }
                    }
                }
                if {$side eq ""} {
                    lappend wrong "$name (no edge planned)"
                    continue
                }
                set fault [pin_fault $bterm $side "" $die]
                if {$fault ne ""} {
                    lappend wrong "$name ($fault)"
                } else {
                    dict incr placed $side
                }
            }
            set figure "[dict get $placed north] on the north edge, [dict get $placed west] on the west edge"
            if {[llength $wrong]} {
                append figure ", but [listed $wrong]"
            }
            list [verdict [expr {![llength $wrong]}]] $figure
        }

        check "scan chains" {
            if {$early} {
                return [list SKIP "not judged on $stage, the top's chains are stitched in global placement"]
            }
            set block [database $database]
            set slice_database [input SLICE_DB build/counter_slice/3_place.odb]
            chain_verdict $block [trace_chains $block [block_chains $slice_database]] 300
        }
    }

    default {
        check level {
            list FAIL "no floorplan targets for $level"
        }
    }
}

# verdict
set status PASS
if {[dict get $counts SKIP]} {
    set status PARTIAL
}
if {[dict get $counts OPEN]} {
    set status OPEN
}
if {[dict get $counts FAIL]} {
    set status FAIL
}
set summary "[dict get $counts FAIL] failed, [dict get $counts OPEN] open, [dict get $counts PASS] passed"
if {[dict get $counts SKIP]} {
    append summary ", [dict get $counts SKIP] skipped on $stage"
}
puts "CHECK $status $level floorplan: $summary"
if {$status eq "FAIL"} {
    exit 1
}
