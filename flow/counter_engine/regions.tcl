# The response FIFOs and the merge fill the bay below the spine, between
# slices 5 and 6, as the top floorplan places them. Left to wirelength alone,
# global placement drew them into the spine center beside the dispatcher,
# where the merge's select of all 64 FIFO entries and the spine's through
# wires overflowed global route by 67,705 gcell tracks. The registers are
# found by name: the FIFO storage and pointers and the merge's lanes, whose
# input cones follow them, and the merge's entry select flops without
# theirs. With their cones, which reach back through the order queue's read
# and the merge's take logic, the region held 22,211 cells and a placement
# trial's global route kept 111 + 13 tiles at or over their tracks; without,
# 20,646 cells and 10 + 0, with no overflow (Top clock tree 9).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [[[$block findInst u_slice5] getBBox] xMax]
set east [[[$block findInst u_slice6] getBBox] xMin]
set top [[[$block findInst u_slice5] getBBox] yMax]
set bottom [[$block getCoreArea] yMin]
set halo [expr {round([lindex $macro_halo 0] * $dbu)}]
create_placement_region response_bay \
    [lmap value [list [expr {$west + $halo}] $bottom [expr {$east - $halo}] $top] {expr {double($value) / $dbu}}] \
    {^fifo_entries ^fifo_read_selects ^response_fifo ^merge_lane} {^u_response_merge\.select}

# At the flow's density of 0.60 the members filled the north two thirds of
# the bay and global route ran at its tracks there even before the tree; at
# 0.45 they filled the 78 um bay (Top placement 4), and the detailed route
# still failed there on M2 and M3. In the 116 um bay, at 0.45, they kept the
# same 76 um column and left the rest of the bay empty, since the density,
# not the region, sets their spread: 0.30 spreads them over the bay.
set place_density 0.30
