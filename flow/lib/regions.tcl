# Placement regions for global placement only.
#
# A region holds a set of registers given by name and every combinational
# cell between registers that feeds one of them, found by tracing inputs
# back to the first register, port or macro. Global placement keeps the
# region's members inside it, as its own placement region. The regions are
# removed once global placement ends, so that legalization, repair and the
# clock tree move and add cells freely afterwards.

proc sequential_master {master} {
    return [regexp {DFF|SDF|ICG|DHL|DLL} [$master getName]]
}

# the registers whose names match one of the patterns, and the combinational
# cells of their input cones; registers that match one of the bare patterns
# join without their cones
proc region_members {block patterns {bare_patterns {}}} {
    set members [dict create]
    set frontier {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                dict set members $name 1
                lappend frontier $inst
                break
            }
        }
        # registers that join the region without their input cones
        foreach pattern $bare_patterns {
            if {![dict exists $members $name] && [regexp $pattern $name]} {
                dict set members $name 1
                break
            }
        }
    }
    set seeds [dict size $members]
    set traced [dict create]
    while {[llength $frontier] > 0} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $traced $net]} {
                    continue
                }
                dict set traced $net 1
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set source [$driver getInst]
                    set master [$source getMaster]
                    if {[$master getType] ne "CORE" || [sequential_master $master]} {
                        continue
                    }
                    if {[dict exists $members [$source getName]]} {
                        continue
                    }
                    dict set members [$source getName] 1
                    lappend next $source
                }
            }
        }
        set frontier $next
    }
    return [list $seeds [dict keys $members]]
}

# create_placement_region name {x1 y1 x2 y2} patterns ?bare_patterns?, box in microns
proc create_placement_region {name box patterns {bare_patterns {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [region_members $block $patterns $bare_patterns] seeds members
    if {$seeds == 0} {
        utl::error FLW 140 "placement region $name: no register matches $patterns"
    }
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach member $members {
        set inst [$block findInst $member]
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    # global placement places the group of a power domain as a region of its
    # own; the domain exists only while it runs
    set domain [odb::dbPowerDomain_create $block $name]
    $domain setGroup $group
    set box_area [expr {double($x2 - $x1) * ($y2 - $y1) / ($dbu * $dbu)}]
    utl::info FLW 141 [format "placement region %s: %d registers named, %d cells, %.0f um2 of cells in %.0f um2 (%.0f%%)" \
        $name $seeds [llength $members] $area $box_area [expr {100.0 * $area / $box_area}]]
}

proc remove_placement_regions {} {
    set block [ord::get_db_block]
    set removed 0
    foreach domain [$block getPowerDomains] {
        odb::dbPowerDomain_destroy $domain
    }
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
        incr removed
    }
    if {[llength [$block getRegions]] > 0 || [llength [$block getGroups]] > 0} {
        utl::error FLW 142 "placement regions left in the database after their removal"
    }
    utl::info FLW 143 "$removed placement regions removed after global placement"
}
