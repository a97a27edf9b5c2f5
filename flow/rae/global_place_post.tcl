# AFTER GLOBAL PLACEMENT
# Scan chains are stitched by location, and the clock gates are split here rather than at the
# tree, so that placement sees every copy: each copy's enable is one more load of its enable
# net, and the resizer of the next step buffers those nets while the placement still holds.
# Split at the tree, the enables of the feeders' gates reached some 55 copies each along the
# band, which the placer never saw, and led the slack after the tree (runs/top-second-clock-tree).
# The copies stand at the centres of their groups, and the detailed placement of the flow
# legalizes them with every other cell.
source $::env(RAE_FLOW)/scan_stitch.tcl
set ::rae_gate_split_legalize 0
source $::env(RAE_FLOW)/rae/gate_split.tcl
