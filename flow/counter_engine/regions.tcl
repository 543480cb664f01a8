# The response FIFOs and the merge fill the bay below the spine, between
# slices 5 and 6, as the top floorplan places them. Left to wirelength alone,
# global placement drew them into the spine center beside the dispatcher,
# where the merge's select of all 64 FIFO entries and the spine's through
# wires overflowed global route by 67,705 gcell tracks. The registers are
# found by name: the FIFO storage and pointers, the merge's lanes and its
# credit count; their input cones follow them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [[[$block findInst u_slice5] getBBox] xMax]
set east [[[$block findInst u_slice6] getBBox] xMin]
set top [[[$block findInst u_slice5] getBBox] yMax]
set bottom [[$block getCoreArea] yMin]
set halo [expr {round([lindex $macro_halo 0] * $dbu)}]
create_placement_region response_bay \
    [lmap value [list [expr {$west + $halo}] $bottom [expr {$east - $halo}] $top] {expr {double($value) / $dbu}}] \
    {^fifo_entries ^fifo_read_selects ^response_fifo ^merge_lane ^u_response_merge}

# At the flow's density of 0.60 the members filled the north two thirds of
# the bay and global route ran at its tracks there even before the tree; at
# 0.45 they fill the bay (Top placement 4).
set place_density 0.45
