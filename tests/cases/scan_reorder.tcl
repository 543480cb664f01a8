# The chain restitch of the tree stage (flow/lib/scan_reorder.tcl) on a placed
# top, outside the flow: with SCAN_REORDER_FIRST_TAIL=1 it moves each chain's
# last link from its first pin, as the flow did up to tree 9, and its own
# check must stop it (FLW-0174); without, it must pass.
source flow/lib/common.tcl
read_db $::env(CASE_INPUT)
source flow/lib/scan_reorder.tcl
